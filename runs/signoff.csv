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
cancan_sde_1200,bench_latency_cycles,15
cancan_sde_1200,bench_ready_low_pct,58.6
cancan_sde_1200,bench_throughput_gcells,3.5997
cancan_sde_1200,cell_area_um2,6549.95
cancan_sde_1200,core_area_um2,31720.6
cancan_sde_1200,die_area_um2,32757.5
cancan_sde_1200,excepted_endpoints,2888
cancan_sde_1200,exceptions,11
cancan_sde_1200,hold_slack_ns,0.004961
cancan_sde_1200,max_delays_ns,7.833
cancan_sde_1200,period_ns,0.833
cancan_sde_1200,power_mw,47.5438
cancan_sde_1200,setup_slack_ns,0.02928
cancan_sde_1200,synth_cells,38950
cancan_sde_1200,timed_endpoints,38906
cancan_sde_1200,wire_length_um,352729
cancan_sde_1200_compact,bench_latency_cycles,15
cancan_sde_1200_compact,bench_ready_low_pct,58.6
cancan_sde_1200_compact,bench_throughput_gcells,3.5997
cancan_sde_1200_compact,cell_area_um2,6850.62
cancan_sde_1200_compact,core_area_um2,27096.9
cancan_sde_1200_compact,die_area_um2,28108.8
cancan_sde_1200_compact,excepted_endpoints,2480
cancan_sde_1200_compact,exceptions,11
cancan_sde_1200_compact,hold_slack_ns,0.01206
cancan_sde_1200_compact,max_delays_ns,7.833
cancan_sde_1200_compact,period_ns,0.833
cancan_sde_1200_compact,power_mw,48.3542
cancan_sde_1200_compact,setup_slack_ns,0.025569
cancan_sde_1200_compact,synth_cells,39510
cancan_sde_1200_compact,timed_endpoints,39286
cancan_sde_1200_compact,wire_length_um,396785
cancan_sde_1200_eco2,bench_latency_cycles,15
cancan_sde_1200_eco2,bench_ready_low_pct,58.6
cancan_sde_1200_eco2,bench_throughput_gcells,3.5997
cancan_sde_1200_eco2,cell_area_um2,6750.09
cancan_sde_1200_eco2,core_area_um2,31720.6
cancan_sde_1200_eco2,die_area_um2,32757.5
cancan_sde_1200_eco2,excepted_endpoints,2892
cancan_sde_1200_eco2,exceptions,11
cancan_sde_1200_eco2,hold_slack_ns,0.011898
cancan_sde_1200_eco2,max_delays_ns,7.833
cancan_sde_1200_eco2,period_ns,0.833
cancan_sde_1200_eco2,power_mw,47.6433
cancan_sde_1200_eco2,setup_slack_ns,0.020396
cancan_sde_1200_eco2,synth_cells,39324
cancan_sde_1200_eco2,timed_endpoints,39260
cancan_sde_1200_eco2,wire_length_um,358025
cancan_sde_1200_spares,bench_latency_cycles,15
cancan_sde_1200_spares,bench_ready_low_pct,58.6
cancan_sde_1200_spares,bench_throughput_gcells,3.5997
cancan_sde_1200_spares,cell_area_um2,6750.09
cancan_sde_1200_spares,core_area_um2,31720.6
cancan_sde_1200_spares,die_area_um2,32757.5
cancan_sde_1200_spares,excepted_endpoints,2888
cancan_sde_1200_spares,exceptions,11
cancan_sde_1200_spares,hold_slack_ns,0.011898
cancan_sde_1200_spares,max_delays_ns,7.833
cancan_sde_1200_spares,period_ns,0.833
cancan_sde_1200_spares,power_mw,47.6534
cancan_sde_1200_spares,setup_slack_ns,0.020436
cancan_sde_1200_spares,synth_cells,38950
cancan_sde_1200_spares,timed_endpoints,39258
cancan_sde_1200_spares,wire_length_um,357802
cancan_sde_eco1,bench_latency_cycles,15
cancan_sde_eco1,bench_ready_low_pct,58.6
cancan_sde_eco1,bench_throughput_gcells,3.1865
cancan_sde_eco1,cell_area_um2,6601.24
cancan_sde_eco1,core_area_um2,31720.6
cancan_sde_eco1,die_area_um2,32757.5
cancan_sde_eco1,excepted_endpoints,2888
cancan_sde_eco1,exceptions,11
cancan_sde_eco1,hold_slack_ns,0.010442
cancan_sde_eco1,max_delays_ns,7.941
cancan_sde_eco1,period_ns,0.941
cancan_sde_eco1,power_mw,42.3483
cancan_sde_eco1,setup_slack_ns,0.046328
cancan_sde_eco1,synth_cells,39762
cancan_sde_eco1,timed_endpoints,38906
cancan_sde_eco1,wire_length_um,361772
