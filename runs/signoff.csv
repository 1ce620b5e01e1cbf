name,figure,value
rex_slice,bench_cycles,13882
rex_slice,bench_hold_bytes_per_cycle,62.5
rex_slice,bench_hold_short_bytes_per_cycle,15.38
rex_slice,bench_payload_bytes_per_cycle,44.84
rex_slice,bench_repeat_bytes_per_cycle,7.07
rex_slice,cell_area_um2,12939
rex_slice,core_area_um2,42863.3
rex_slice,die_area_um2,43087.7
rex_slice,excepted_endpoints,0
rex_slice,exceptions,4
rex_slice,hold_slack_ns,-0.006024
rex_slice,period_ns,0.8889
rex_slice,power_mw,109.537
rex_slice,setup_slack_ns,-0.060597
rex_slice,synth_cells,77429
rex_slice,timed_endpoints,59534
rex_slice,wire_length_um,845615
