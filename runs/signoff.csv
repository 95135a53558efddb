name,figure,value
suva_link,bench_accepted_blocks_per_cycle,4
suva_link,bench_drain_latency_cycles,9
suva_link,bench_drain_latency_spread_cycles,0
suva_link,bench_idle_end_ns,2387
suva_link,bench_idle_start_ns,467
suva_link,bench_retry_latency_cycles,14
suva_link,bench_workload_end_ns,16974
suva_link,bench_workload_start_ns,11827
suva_link,cell_area_um2,28814.7
suva_link,core_area_um2,60319.2
suva_link,die_area_um2,61385.3
suva_link,excepted_endpoints,16
suva_link,exceptions,6
suva_link,hold_slack_ns,0.012099
suva_link,period_ns,0.64
suva_link,power_mw,251.199
suva_link,setup_slack_ns,0.016666
suva_link,synth_cells,156268
suva_link,timed_endpoints,141574
suva_link,wire_length_um,1.68199e+06
suva_tdf,bench_accepted_blocks_per_cycle,4
suva_tdf,bench_drain_latency_cycles,9
suva_tdf,bench_drain_latency_spread_cycles,0
suva_tdf,bench_idle_end_ns,2387
suva_tdf,bench_idle_start_ns,467
suva_tdf,bench_retry_latency_cycles,14
suva_tdf,bench_workload_end_ns,16974
suva_tdf,bench_workload_start_ns,11827
suva_tdf,cell_area_um2,14123.7
suva_tdf,core_area_um2,267397
suva_tdf,die_area_um2,267397
suva_tdf,excepted_endpoints,6626
suva_tdf,exceptions,12
suva_tdf,hold_slack_ns,0.009696
suva_tdf,max_delays_ns,0.64
suva_tdf,period_ns,0.64
suva_tdf,power_mw,947.099
suva_tdf,setup_slack_ns,0.003783
suva_tdf,synth_cells,59588
suva_tdf,timed_endpoints,92188
suva_tdf,wire_length_um,981995
