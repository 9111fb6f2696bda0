name,figure,value
cae_slice,bench_cpl_in_per_kcycle,2000
cae_slice,bench_cycles,8221
cae_slice,bench_deadline_load_cycles,1207
cae_slice,bench_full_end_ns,4231
cae_slice,bench_full_start_ns,2183
cae_slice,bench_idle_end_ns,8221
cae_slice,bench_idle_start_ns,6021
cae_slice,bench_latency_max_cycles,13
cae_slice,bench_merge_wait_max_cycles,27
cae_slice,bench_post_bytes_per_kcycle,32000
cae_slice,cell_area_um2,4481.37
cae_slice,core_area_um2,11721.4
cae_slice,die_area_um2,14082.6
cae_slice,excepted_endpoints,16
cae_slice,exceptions,4
cae_slice,hold_slack_ns,0.009485
cae_slice,period_ns,1
cae_slice,power_mw,45.7752
cae_slice,setup_slack_ns,0.026895
cae_slice,synth_cells,25062
cae_slice,timed_endpoints,22258
cae_slice,wire_length_um,255718
cae_top,bench_cpl_in_per_kcycle,2000
cae_top,bench_cycles,8221
cae_top,bench_deadline_load_cycles,1207
cae_top,bench_full_end_ns,4231
cae_top,bench_full_start_ns,2183
cae_top,bench_idle_end_ns,8221
cae_top,bench_idle_start_ns,6021
cae_top,bench_latency_max_cycles,13
cae_top,bench_merge_wait_max_cycles,27
cae_top,bench_post_bytes_per_kcycle,32000
cae_top,cell_area_um2,4109.1
cae_top,core_area_um2,15334.9
cae_top,die_area_um2,76702.5
cae_top,excepted_endpoints,44
cae_top,exceptions,6
cae_top,hold_slack_ns,0.009211
cae_top,max_delays_ns,1
cae_top,period_ns,1
cae_top,power_mw,186.466
cae_top,setup_slack_ns,0.038606
cae_top,synth_cells,13095
cae_top,timed_endpoints,17382
cae_top,wire_length_um,573157
