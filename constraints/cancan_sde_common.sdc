# Drivers, loads, derates and asynchronous bounds shared by every mode

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs get twice the derate
# of the cells, and so do their setup checks. Their hold checks keep the
# library's value, since an early derate would shorten them.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Asynchronous paths
set core_period [get_property [get_clocks clk] period]
set fabric_period [get_property [get_clocks hclk] period]

# hclk comes from the same PLL as clk, but its phase at the flops is unbounded,
# so the two clocks are asynchronous. The crossings (the AHB handshake, the
# data it holds stable and the reset-state synchronizers) keep a bound of one
# clk period from the launching flop, without clock latency, instead of a clock
# group, which would leave them unbounded. Hold has no meaning across them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Both resets assert asynchronously and are released through a synchronizer
# in their own domain, so their ports have no clock. Every path from them,
# to the handshake outputs too, keeps a bound of one period of the clock that
# times its end.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to [get_clocks clk]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to [get_clocks hclk]
set_false_path -hold -from [get_ports {rst_n hresetn}]
