name,figure,value
check_cache,bench_error_hold_cycles,1
check_cache,bench_random_read_beats_per_cycle,0.372
check_cache,bench_read_beat_latency,3
check_cache,bench_read_beats_per_cycle,1
check_cache,bench_read_flag_latency,5
check_cache,bench_read_then_write_beats_per_cycle,0.285
check_cache,bench_write_beats_per_cycle,1
check_cache,cell_area_um2,1285.36
check_cache,core_area_um2,9413.72
check_cache,die_area_um2,9941.75
check_cache,excepted_endpoints,0
check_cache,exceptions,2
check_cache,hold_slack_ns,0.001159
check_cache,period_ns,1.111
check_cache,power_mw,51.2343
check_cache,setup_slack_ns,0.000869
check_cache,synth_cells,7248
check_cache,timed_endpoints,6894
check_cache,wire_length_um,106566
iecc,bench_error_hold_cycles,1
iecc,bench_random_read_beats_per_cycle,0.372
iecc,bench_read_beat_latency,3
iecc,bench_read_beats_per_cycle,1
iecc,bench_read_flag_latency,5
iecc,bench_read_then_write_beats_per_cycle,0.285
iecc,bench_write_beats_per_cycle,1
iecc,cell_area_um2,13813.8
iecc,core_area_um2,38370
iecc,die_area_um2,39272.3
iecc,excepted_endpoints,4108
iecc,exceptions,15
iecc,hold_slack_ns,-0.021982
iecc,max_delays_ns,13.333
iecc,period_ns,1.111
iecc,power_mw,110.151
iecc,random_read_rate,0.372
iecc,setup_slack_ns,-0.0832
iecc,synth_cells,68604
iecc,timed_endpoints,99514
iecc,wire_length_um,880021
