name,figure,value
mfib,bench_cycles,1874
mfib,bench_latency_cycles,14
mfib,bench_lookup_rate_pct,100
mfib,bench_lookup_window_end_ns,1438.36
mfib,bench_lookup_window_start_ns,515.13
mfib,cell_area_um2,4907.07
mfib,core_area_um2,254350
mfib,die_area_um2,256666
mfib,excepted_endpoints,4
mfib,exceptions,10
mfib,hold_slack_ns,0.001378
mfib,max_delays_ns,10.7692
mfib,period_ns,0.76923
mfib,power_mw,37.8947
mfib,setup_slack_ns,0.01196
mfib,synth_cells,17804
mfib,timed_endpoints,30614
mfib,wire_length_um,545296
mfib_part,bench_cycles,1874
mfib_part,bench_latency_cycles,14
mfib_part,bench_lookup_rate_pct,100
mfib_part,bench_lookup_window_end_ns,1438.36
mfib_part,bench_lookup_window_start_ns,515.13
mfib_part,cell_area_um2,7673.64
mfib_part,core_area_um2,28759.7
mfib_part,die_area_um2,29579.9
mfib_part,excepted_endpoints,0
mfib_part,exceptions,2
mfib_part,hold_slack_ns,0.018069
mfib_part,period_ns,0.76923
mfib_part,power_mw,95.202
mfib_part,setup_slack_ns,0.003804
mfib_part,synth_cells,28301
mfib_part,timed_endpoints,43302
mfib_part,wire_length_um,694768
