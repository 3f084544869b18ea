# Functional mode of the 1.2 GHz grade of cancan_sde, in ps and fF
# The same as release 1.x's, with clk at 833 ps. The port budgets stay as the
# specification gives them: the neighbours' delays do not shrink with our clock.

# Clocks
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)} {
    # The flow leaves both scan controls free, so that this file also times
    # the shift paths and repair fixes their hold. Both controls are held
    # constant in every sign-off mode (scan_en at 0 in func and at 1 in
    # shift, scan_mode likewise), so their own paths are timed in none and
    # are left out here too, to keep the flow from repairing paths that no
    # mode has.
    set_false_path -from [get_ports {scan_en scan_mode}]
} else {
    # scan_en low selects the functional data input of every scan flop and
    # leaves each clock gate to its own enable
    set_case_analysis 0 [get_ports scan_en]
    # scan_mode low selects the synchronized resets
    set_case_analysis 0 [get_ports scan_mode]
}

source [file join [file dirname [info script]] cancan_sde_common.sdc]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Flash read path (north)
set stream_in [get_ports {in_tdata* in_tuser* in_tlast in_tvalid}]
set_input_delay {*}$core -max 380 $stream_in
set_input_delay {*}$core -min 0 $stream_in

# LDPC decoder (south)
set_input_delay {*}$core -max 425 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set stream_out [get_ports {in_tready out_tdata* out_tuser* out_tlast out_tvalid}]
set_output_delay {*}$core -max 425 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# AHB-Lite slave (west)
set bus_in [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$fabric -max 1000 $bus_in
set_input_delay {*}$fabric -min 0 $bus_in
set bus_out [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric -max 1000 $bus_out
set_output_delay {*}$fabric -min 0 $bus_out

# Scan ports (west)
# They carry nothing in this mode, but the chains are live in the layout, so
# each port gets the default budget on the clock of its chain. Chain 7 holds
# the hclk flops.
set scan_core_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 380 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_input_delay {*}$fabric -max 380 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 425 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_output_delay {*}$fabric -max 425 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
