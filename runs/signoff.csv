name,figure,value
mfib,bench_cycles,1874
mfib,bench_latency_cycles,14
mfib,bench_lookup_rate_pct,100
mfib,bench_lookup_window_end_ns,1438.36
mfib,bench_lookup_window_start_ns,515.13
mfib,cell_area_um2,5102.75
mfib,core_area_um2,254350
mfib,die_area_um2,256666
mfib,excepted_endpoints,7126
mfib,exceptions,13
mfib,hold_slack_ns,0.00261
mfib,max_delays_ns,10.7692
mfib,period_ns,0.76923
mfib,power_mw,418.862
mfib,setup_slack_ns,0.056426
mfib,synth_cells,17827
mfib,timed_endpoints,23500
mfib,wire_length_um,547987
mfib_b,bench_cycles,1874
mfib_b,bench_latency_cycles,14
mfib_b,bench_lookup_rate_pct,100
mfib_b,bench_lookup_window_end_ns,1438.36
mfib_b,bench_lookup_window_start_ns,515.13
mfib_b,cell_area_um2,5102.75
mfib_b,core_area_um2,254350
mfib_b,die_area_um2,256666
mfib_b,excepted_endpoints,7126
mfib_b,exceptions,13
mfib_b,hold_slack_ns,0.00261
mfib_b,max_delays_ns,10.7407
mfib_b,period_ns,0.7407
mfib_b,power_mw,428.646
mfib_b,setup_slack_ns,0.027896
mfib_b,synth_cells,17827
mfib_b,timed_endpoints,23500
mfib_b,wire_length_um,547987
mfib_part,bench_cycles,1874
mfib_part,bench_latency_cycles,14
mfib_part,bench_lookup_rate_pct,100
mfib_part,bench_lookup_window_end_ns,1438.36
mfib_part,bench_lookup_window_start_ns,515.13
mfib_part,cell_area_um2,6818.31
mfib_part,core_area_um2,28172.8
mfib_part,die_area_um2,28988.3
mfib_part,excepted_endpoints,9381
mfib_part,exceptions,5
mfib_part,hold_slack_ns,0.004374
mfib_part,period_ns,0.76923
mfib_part,power_mw,95.0633
mfib_part,setup_slack_ns,0.011081
mfib_part,synth_cells,28276
mfib_part,timed_endpoints,33923
mfib_part,wire_length_um,689426
mfib_part_b,bench_cycles,1874
mfib_part_b,bench_latency_cycles,14
mfib_part_b,bench_lookup_rate_pct,100
mfib_part_b,bench_lookup_window_end_ns,1438.36
mfib_part_b,bench_lookup_window_start_ns,515.13
mfib_part_b,cell_area_um2,6818.19
mfib_part_b,core_area_um2,28172.8
mfib_part_b,die_area_um2,28988.3
mfib_part_b,excepted_endpoints,9381
mfib_part_b,exceptions,5
mfib_part_b,hold_slack_ns,0.004381
mfib_part_b,period_ns,0.7407
mfib_part_b,power_mw,97.246
mfib_part_b,setup_slack_ns,0.003236
mfib_part_b,synth_cells,28276
mfib_part_b,timed_endpoints,33923
mfib_part_b,wire_length_um,689444
