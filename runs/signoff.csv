name,figure,value
binner,bench_append_rate_pct,100
binner,bench_flush_accept_to_beat_cycles,21
binner,bench_flush_latency_cycles,9
binner,bench_flush_rate_pct,98.2
binner,bench_prim_rate_pct,100
binner,cell_area_um2,4933.03
binner,core_area_um2,249257
binner,die_area_um2,251583
binner,excepted_endpoints,374
binner,exceptions,9
binner,hold_slack_ns,0.010012
binner,max_delays_ns,1.25
binner,period_ns,1.25
binner,power_mw,612.246
binner,setup_slack_ns,0.027243
binner,synth_cells,24163
binner,timed_endpoints,34484
binner,wire_length_um,543336
binner_slice,bench_append_rate_pct,100
binner_slice,bench_flush_accept_to_beat_cycles,21
binner_slice,bench_flush_latency_cycles,9
binner_slice,bench_flush_rate_pct,98.2
binner_slice,bench_prim_rate_pct,100
binner_slice,cell_area_um2,6301.4
binner_slice,core_area_um2,25523.6
binner_slice,die_area_um2,26220.9
binner_slice,excepted_endpoints,0
binner_slice,exceptions,1
binner_slice,hold_slack_ns,0.009477
binner_slice,period_ns,1.25
binner_slice,power_mw,75.2703
binner_slice,setup_slack_ns,0.007529
binner_slice,synth_cells,39574
binner_slice,timed_endpoints,34018
binner_slice,wire_length_um,335165
