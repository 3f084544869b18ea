# Cancan-SDE, the specification's limits for the low-power compact derivative (release 2.2's function in the lower strip, at 5% less workload power)
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

# port budgets: the neighbors' delays, which the faster clock does not shorten
[[timing.port]]
name = "out_tready"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# static drop, each SRAM's power scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x64 = 2.3
macro_mw.fakeram7_64x256 = 2.3

# layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput, latency and backpressure
[[goal]]
figure = "bench_throughput_gcells"
min = 3.598

[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "bench_ready_low_pct"
min = 30

# outline: the lower strip's slot, 400.41 x 70.20 um
[[goal]]
figure = "die_area_um2"
max = 28110

# workload power at TT, SRAMs as above: 5% below the compact derivative's 48.10 mW
[[goal]]
figure = "power_mw"
max = 45.69
