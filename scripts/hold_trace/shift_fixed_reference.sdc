# Scan shift mode of cancan_sde, in ps and fF

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 60 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan on
# scan_en high selects the scan input of every scan flop and opens every
# clock gate
set_case_analysis 1 [get_ports scan_en]
# scan_mode high bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] .. .. constraints cancan_sde_common.sdc]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [list -clock clk -reference_pin [get_pins {g_lane[0].u_lane.u_lo.base[20][4]$_DFF_P_/CLK}]]
set fabric [list -clock hclk -reference_pin [get_pins {u_host.u_ahb.req_wdata[1]$_DFFE_PP_/CLK}]]

# Tester ports on clk
set core_in [get_ports {in_tdata* in_tuser* in_tlast in_tvalid out_tready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {in_tready out_tdata* out_tuser* out_tlast out_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Tester ports on hclk
set fabric_in [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[7]}]
set_input_delay {*}$fabric -max 2000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set fabric_out [get_ports {hreadyout hresp hrdata* scan_out[7]}]
set_output_delay {*}$fabric -max 2000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out
