name,figure,value
binner,bench_append_rate_pct,100
binner,bench_flush_accept_to_beat_cycles,21
binner,bench_flush_latency_cycles,9
binner,bench_flush_rate_pct,98.2
binner,bench_prim_rate_pct,100
binner,cell_area_um2,4919.67
binner,core_area_um2,249257
binner,die_area_um2,251583
binner,excepted_endpoints,22652
binner,exceptions,11
binner,hold_slack_ns,0.010017
binner,max_delays_ns,11.25
binner,period_ns,1.25
binner,power_mw,616.216
binner,setup_slack_ns,0.044637
binner,synth_cells,23828
binner,timed_endpoints,41910
binner,wire_length_um,540199
binner_slice,bench_append_rate_pct,100
binner_slice,bench_flush_accept_to_beat_cycles,21
binner_slice,bench_flush_latency_cycles,9
binner_slice,bench_flush_rate_pct,98.2
binner_slice,bench_prim_rate_pct,100
binner_slice,cell_area_um2,6371.98
binner_slice,core_area_um2,25523.6
binner_slice,die_area_um2,26220.9
binner_slice,excepted_endpoints,0
binner_slice,exceptions,1
binner_slice,hold_slack_ns,0.009368
binner_slice,period_ns,1.25
binner_slice,power_mw,75.7694
binner_slice,setup_slack_ns,0.003112
binner_slice,synth_cells,39521
binner_slice,timed_endpoints,42484
binner_slice,wire_length_um,337554
