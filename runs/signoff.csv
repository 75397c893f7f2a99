name,figure,value
rau,bench_age255_beats_per_kcycle,1000
rau,bench_beats_per_kcycle,1000
rau,bench_bound_round_trip_beats_per_kcycle,1000
rau,bench_bound_round_trip_combining_beats_per_kcycle,1000
rau,bench_combining_ops_per_kcycle,250
rau,bench_cycles,23718
rau,bench_first_result_cycles,5
rau,bench_hot_three_sectors_beats_per_kcycle,1000
rau,bench_hot_two_sectors_beats_per_kcycle,1000
rau,bench_hot_word_beats_per_kcycle,1000
rau,bench_ops_per_kcycle,1000
rau,bench_repeat_pattern_beats_per_kcycle,1000
rau,bench_responses_per_kcycle,1000
rau,bench_warp24_beats_per_kcycle,1000
rau,bench_warp8_beats_per_kcycle,1000
rau,cell_area_um2,15940.2
rau,core_area_um2,54729.4
rau,die_area_um2,56787.8
rau,excepted_endpoints,532
rau,exceptions,8
rau,hold_slack_ns,0.002096
rau,max_delays_ns,11.111
rau,period_ns,1.111
rau,power_mw,126.204
rau,setup_slack_ns,0.012715
rau,synth_cells,106732
rau,timed_endpoints,98955
rau,wire_length_um,1.1117e+06
