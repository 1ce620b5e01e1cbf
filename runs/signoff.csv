name,figure,value
rex_slice,bench_cycles,13872
rex_slice,bench_hold_bytes_per_cycle,62.5
rex_slice,bench_hold_short_bytes_per_cycle,15.38
rex_slice,bench_payload_bytes_per_cycle,44.75
rex_slice,bench_repeat_bytes_per_cycle,7.07
rex_slice,cell_area_um2,13001.9
rex_slice,core_area_um2,42150.4
rex_slice,die_area_um2,42371.1
rex_slice,excepted_endpoints,0
rex_slice,exceptions,4
rex_slice,hold_slack_ns,-0.007998
rex_slice,period_ns,0.8889
rex_slice,power_mw,109.735
rex_slice,setup_slack_ns,-0.047522
rex_slice,synth_cells,77429
rex_slice,timed_endpoints,59566
rex_slice,wire_length_um,870197
