name,figure,value
cancan_sde,bench_latency_cycles,15
cancan_sde,bench_ready_low_pct,58.6
cancan_sde,bench_throughput_gcells,3.1865
cancan_sde,cell_area_um2,6561.8
cancan_sde,core_area_um2,31720.6
cancan_sde,die_area_um2,32757.5
cancan_sde,excepted_endpoints,2880
cancan_sde,exceptions,11
cancan_sde,hold_slack_ns,0.010442
cancan_sde,max_delays_ns,7.941
cancan_sde,period_ns,0.941
cancan_sde,power_mw,42.2756
cancan_sde,setup_slack_ns,0.052858
cancan_sde,synth_cells,39907
cancan_sde,timed_endpoints,38874
cancan_sde,wire_length_um,355236
