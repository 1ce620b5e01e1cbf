name,figure,value
chemung_rex,bench_cycles,78332
chemung_rex,bench_hold_bytes_per_cycle,62.5
chemung_rex,bench_hold_short_bytes_per_cycle,28.4
chemung_rex,bench_long16383_bytes_per_cycle,50.63
chemung_rex,bench_long4096_bytes_per_cycle,56.79
chemung_rex,bench_match_bytes_per_cycle,46.9
chemung_rex,bench_match_sequence1_bytes_per_cycle,46.9
chemung_rex,bench_match_sequence2_bytes_per_cycle,52.15
chemung_rex,bench_match_sequence3_bytes_per_cycle,47.38
chemung_rex,bench_payload_bytes_per_cycle,60.97
chemung_rex,bench_repeat_bytes_per_cycle,7.4
chemung_rex,bench_scan_burst_bytes_per_cycle,8
chemung_rex,bench_scan_bytes_per_cycle,7.98
chemung_rex,bench_scan_window_beat_edges,255
chemung_rex,bench_scan_window_edges,2318
chemung_rex,cell_area_um2,6329.6
chemung_rex,core_area_um2,456557
chemung_rex,die_area_um2,457595
chemung_rex,excepted_endpoints,1705
chemung_rex,exceptions,12
chemung_rex,hold_slack_ns,-0.088753
chemung_rex,max_delays_ns,0.8889
chemung_rex,period_ns,0.8889
chemung_rex,power_mw,17.3322
chemung_rex,setup_slack_ns,-0.1598
chemung_rex,synth_cells,26936
chemung_rex,timed_endpoints,42472
chemung_rex,wire_length_um,1.19896e+06
rex_slice,bench_cycles,109006
rex_slice,bench_hold_bytes_per_cycle,62.5
rex_slice,bench_hold_short_bytes_per_cycle,28.4
rex_slice,bench_long16383_bytes_per_cycle,56.28
rex_slice,bench_long4096_bytes_per_cycle,56.79
rex_slice,bench_long_mixed_bytes_per_cycle,47.01
rex_slice,bench_match_bytes_per_cycle,46.9
rex_slice,bench_match_sequence1_bytes_per_cycle,46.9
rex_slice,bench_match_sequence2_bytes_per_cycle,52.15
rex_slice,bench_match_sequence3_bytes_per_cycle,47.38
rex_slice,bench_payload_bytes_per_cycle,60.97
rex_slice,bench_repeat_bytes_per_cycle,7.4
rex_slice,bench_scan_burst_bytes_per_cycle,8
rex_slice,bench_scan_bytes_per_cycle,7.98
rex_slice,bench_scan_window_beat_edges,255
rex_slice,bench_scan_window_edges,2318
rex_slice,cell_area_um2,18193
rex_slice,core_area_um2,50993.1
rex_slice,die_area_um2,51239.5
rex_slice,excepted_endpoints,0
rex_slice,exceptions,4
rex_slice,hold_slack_ns,0.000576
rex_slice,period_ns,0.8889
rex_slice,power_mw,123.656
rex_slice,setup_slack_ns,-0.085097
rex_slice,synth_cells,105208
rex_slice,timed_endpoints,87602
rex_slice,wire_length_um,1.09213e+06
