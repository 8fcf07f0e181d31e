name,figure,value
apiary_mce,bench_compare_bytes_per_cycle,32
apiary_mce,bench_cycles,9898
apiary_mce,bench_move_bytes_per_cycle,31.94
apiary_mce,bench_move_first_store_cycles,10
apiary_mce,bench_translate_bytes_per_cycle,11.68
apiary_mce,bench_translate_lanes,12
apiary_mce,cell_area_um2,8473.28
apiary_mce,core_area_um2,42232.3
apiary_mce,die_area_um2,42232.3
apiary_mce,excepted_endpoints,324
apiary_mce,exceptions,15
apiary_mce,hold_slack_ns,0.008994
apiary_mce,max_delays_ns,15
apiary_mce,period_ns,1
apiary_mce,power_mw,127.761
apiary_mce,setup_slack_ns,0.029922
apiary_mce,synth_cells,41694
apiary_mce,timed_endpoints,56054
apiary_mce,translate_bytes_per_lane,0.973333
apiary_mce,wire_length_um,594833
apiary_mce_compact,bench_compare_bytes_per_cycle,32
apiary_mce_compact,bench_cycles,10018
apiary_mce_compact,bench_move_bytes_per_cycle,31.94
apiary_mce_compact,bench_move_first_store_cycles,10
apiary_mce_compact,bench_translate_bytes_per_cycle,11.68
apiary_mce_compact,bench_translate_lanes,12
apiary_mce_compact,cell_area_um2,8657.06
apiary_mce_compact,core_area_um2,33746.5
apiary_mce_compact,die_area_um2,33746.5
apiary_mce_compact,excepted_endpoints,324
apiary_mce_compact,exceptions,15
apiary_mce_compact,hold_slack_ns,0.006435
apiary_mce_compact,max_delays_ns,15
apiary_mce_compact,period_ns,1
apiary_mce_compact,power_mw,127.914
apiary_mce_compact,setup_slack_ns,0.046566
apiary_mce_compact,synth_cells,42366
apiary_mce_compact,timed_endpoints,56190
apiary_mce_compact,translate_bytes_per_lane,0.973333
apiary_mce_compact,wire_length_um,601098
apiary_mce_eco1,bench_compare_bytes_per_cycle,32
apiary_mce_eco1,bench_cycles,10018
apiary_mce_eco1,bench_move_bytes_per_cycle,31.94
apiary_mce_eco1,bench_move_first_store_cycles,10
apiary_mce_eco1,bench_translate_bytes_per_cycle,11.68
apiary_mce_eco1,bench_translate_lanes,12
apiary_mce_eco1,cell_area_um2,8508.84
apiary_mce_eco1,core_area_um2,42232.3
apiary_mce_eco1,die_area_um2,42232.3
apiary_mce_eco1,excepted_endpoints,324
apiary_mce_eco1,exceptions,15
apiary_mce_eco1,hold_slack_ns,0.00858
apiary_mce_eco1,max_delays_ns,15
apiary_mce_eco1,period_ns,1
apiary_mce_eco1,power_mw,127.758
apiary_mce_eco1,setup_slack_ns,0.030993
apiary_mce_eco1,synth_cells,42366
apiary_mce_eco1,timed_endpoints,56086
apiary_mce_eco1,translate_bytes_per_lane,0.973333
apiary_mce_eco1,wire_length_um,606863
apiary_mce_eco2,bench_compare_bytes_per_cycle,32
apiary_mce_eco2,bench_cycles,10046
apiary_mce_eco2,bench_move_bytes_per_cycle,31.94
apiary_mce_eco2,bench_move_first_store_cycles,10
apiary_mce_eco2,bench_translate_bytes_per_cycle,11.68
apiary_mce_eco2,bench_translate_lanes,12
apiary_mce_eco2,cell_area_um2,8657.06
apiary_mce_eco2,core_area_um2,33746.5
apiary_mce_eco2,die_area_um2,33746.5
apiary_mce_eco2,excepted_endpoints,324
apiary_mce_eco2,exceptions,15
apiary_mce_eco2,hold_slack_ns,0.006435
apiary_mce_eco2,max_delays_ns,15
apiary_mce_eco2,period_ns,1
apiary_mce_eco2,power_mw,127.91
apiary_mce_eco2,setup_slack_ns,0.046566
apiary_mce_eco2,synth_cells,42073
apiary_mce_eco2,timed_endpoints,56192
apiary_mce_eco2,translate_bytes_per_lane,0.973333
apiary_mce_eco2,wire_length_um,601476
apiary_mce_fast,bench_compare_bytes_per_cycle,32
apiary_mce_fast,bench_cycles,10853
apiary_mce_fast,bench_move_bytes_per_cycle,31.94
apiary_mce_fast,bench_move_first_store_cycles,10
apiary_mce_fast,bench_translate_bytes_per_cycle,11.68
apiary_mce_fast,bench_translate_lanes,12
apiary_mce_fast,cell_area_um2,8822.85
apiary_mce_fast,core_area_um2,33746.5
apiary_mce_fast,die_area_um2,33746.5
apiary_mce_fast,excepted_endpoints,332
apiary_mce_fast,exceptions,15
apiary_mce_fast,hold_slack_ns,0.007245
apiary_mce_fast,max_delays_ns,14.909
apiary_mce_fast,period_ns,0.909
apiary_mce_fast,power_mw,134.781
apiary_mce_fast,setup_slack_ns,0.047059
apiary_mce_fast,synth_cells,42396
apiary_mce_fast,timed_endpoints,57780
apiary_mce_fast,translate_bytes_per_lane,0.973333
apiary_mce_fast,wire_length_um,647347
apiary_mce_lanes8,bench_compare_bytes_per_cycle,32
apiary_mce_lanes8,bench_cycles,10897
apiary_mce_lanes8,bench_move_bytes_per_cycle,31.94
apiary_mce_lanes8,bench_move_first_store_cycles,10
apiary_mce_lanes8,bench_translate_bytes_per_cycle,8.02
apiary_mce_lanes8,bench_translate_lanes,8
apiary_mce_lanes8,cell_area_um2,8814.95
apiary_mce_lanes8,core_area_um2,31824.6
apiary_mce_lanes8,die_area_um2,31824.6
apiary_mce_lanes8,excepted_endpoints,332
apiary_mce_lanes8,exceptions,15
apiary_mce_lanes8,hold_slack_ns,0.007401
apiary_mce_lanes8,max_delays_ns,14.909
apiary_mce_lanes8,period_ns,0.909
apiary_mce_lanes8,power_mw,113.874
apiary_mce_lanes8,setup_slack_ns,0.033537
apiary_mce_lanes8,synth_cells,42865
apiary_mce_lanes8,timed_endpoints,57254
apiary_mce_lanes8,translate_bytes_per_lane,1.0025
apiary_mce_lanes8,wire_length_um,641946
apiary_mce_lowpower,bench_compare_bytes_per_cycle,32
apiary_mce_lowpower,bench_cycles,10897
apiary_mce_lowpower,bench_move_bytes_per_cycle,31.94
apiary_mce_lowpower,bench_move_first_store_cycles,10
apiary_mce_lowpower,bench_translate_bytes_per_cycle,8.02
apiary_mce_lowpower,bench_translate_lanes,8
apiary_mce_lowpower,cell_area_um2,8606.21
apiary_mce_lowpower,core_area_um2,31824.6
apiary_mce_lowpower,die_area_um2,31824.6
apiary_mce_lowpower,excepted_endpoints,332
apiary_mce_lowpower,exceptions,15
apiary_mce_lowpower,hold_slack_ns,0.007971
apiary_mce_lowpower,max_delays_ns,14.909
apiary_mce_lowpower,period_ns,0.909
apiary_mce_lowpower,power_mw,70.8691
apiary_mce_lowpower,setup_slack_ns,0.043404
apiary_mce_lowpower,synth_cells,42098
apiary_mce_lowpower,timed_endpoints,57410
apiary_mce_lowpower,translate_bytes_per_lane,1.0025
apiary_mce_lowpower,wire_length_um,616736
apiary_mce_mend,bench_compare_bytes_per_cycle,32
apiary_mce_mend,bench_cycles,10897
apiary_mce_mend,bench_move_bytes_per_cycle,31.94
apiary_mce_mend,bench_move_first_store_cycles,10
apiary_mce_mend,bench_translate_bytes_per_cycle,8.02
apiary_mce_mend,bench_translate_lanes,8
apiary_mce_mend,cell_area_um2,8623.36
apiary_mce_mend,core_area_um2,31824.6
apiary_mce_mend,die_area_um2,31824.6
apiary_mce_mend,excepted_endpoints,348
apiary_mce_mend,exceptions,15
apiary_mce_mend,hold_slack_ns,0.008177
apiary_mce_mend,max_delays_ns,14.909
apiary_mce_mend,period_ns,0.909
apiary_mce_mend,power_mw,71.0168
apiary_mce_mend,setup_slack_ns,0.047648
apiary_mce_mend,synth_cells,42407
apiary_mce_mend,timed_endpoints,57424
apiary_mce_mend,translate_bytes_per_lane,1.0025
apiary_mce_mend,wire_length_um,616132
