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
cae_slice,cell_area_um2,4516.88
cae_slice,core_area_um2,11721.4
cae_slice,die_area_um2,14082.6
cae_slice,excepted_endpoints,16
cae_slice,exceptions,4
cae_slice,hold_slack_ns,0.005824
cae_slice,period_ns,1
cae_slice,power_mw,45.787
cae_slice,setup_slack_ns,0.03399
cae_slice,synth_cells,25054
cae_slice,timed_endpoints,22258
cae_slice,wire_length_um,255961
cae_slice_1100mhz,bench_cpl_in_per_kcycle,2000
cae_slice_1100mhz,bench_cycles,8221
cae_slice_1100mhz,bench_deadline_load_cycles,1207
cae_slice_1100mhz,bench_full_end_ns,3850
cae_slice_1100mhz,bench_full_start_ns,1987
cae_slice_1100mhz,bench_idle_end_ns,7481
cae_slice_1100mhz,bench_idle_start_ns,5479
cae_slice_1100mhz,bench_latency_max_cycles,13
cae_slice_1100mhz,bench_merge_wait_max_cycles,27
cae_slice_1100mhz,bench_post_bytes_per_kcycle,32000
cae_slice_1100mhz,cell_area_um2,4461.42
cae_slice_1100mhz,core_area_um2,11721.4
cae_slice_1100mhz,die_area_um2,14082.6
cae_slice_1100mhz,excepted_endpoints,16
cae_slice_1100mhz,exceptions,4
cae_slice_1100mhz,hold_slack_ns,0.009118
cae_slice_1100mhz,period_ns,0.909
cae_slice_1100mhz,power_mw,50.5112
cae_slice_1100mhz,setup_slack_ns,0.031301
cae_slice_1100mhz,synth_cells,25564
cae_slice_1100mhz,timed_endpoints,22258
cae_slice_1100mhz,wire_length_um,255447
cae_slice_window16,bench_cpl_in_per_kcycle,2000
cae_slice_window16,bench_cycles,8233
cae_slice_window16,bench_deadline_load_cycles,675
cae_slice_window16,bench_full_end_ns,4231
cae_slice_window16,bench_full_start_ns,2183
cae_slice_window16,bench_idle_end_ns,8233
cae_slice_window16,bench_idle_start_ns,6033
cae_slice_window16,bench_latency_max_cycles,13
cae_slice_window16,bench_merge_wait_max_cycles,28
cae_slice_window16,bench_post_bytes_per_kcycle,32000
cae_slice_window16,cell_area_um2,4235.94
cae_slice_window16,core_area_um2,10566.7
cae_slice_window16,die_area_um2,11064.9
cae_slice_window16,excepted_endpoints,16
cae_slice_window16,exceptions,4
cae_slice_window16,hold_slack_ns,0.009346
cae_slice_window16,period_ns,1
cae_slice_window16,power_mw,30.3353
cae_slice_window16,setup_slack_ns,0.028391
cae_slice_window16,synth_cells,24809
cae_slice_window16,timed_endpoints,22518
cae_slice_window16,wire_length_um,203943
cae_slice_window64,bench_cpl_in_per_kcycle,2000
cae_slice_window64,bench_cycles,8220
cae_slice_window64,bench_deadline_load_cycles,2287
cae_slice_window64,bench_full_end_ns,4231
cae_slice_window64,bench_full_start_ns,2183
cae_slice_window64,bench_idle_end_ns,8220
cae_slice_window64,bench_idle_start_ns,6020
cae_slice_window64,bench_latency_max_cycles,13
cae_slice_window64,bench_merge_wait_max_cycles,27
cae_slice_window64,bench_post_bytes_per_kcycle,32000
cae_slice_window64,cell_area_um2,5853.84
cae_slice_window64,core_area_um2,19415
cae_slice_window64,die_area_um2,21855.5
cae_slice_window64,excepted_endpoints,16
cae_slice_window64,exceptions,4
cae_slice_window64,hold_slack_ns,0.009425
cae_slice_window64,period_ns,1
cae_slice_window64,power_mw,77.0868
cae_slice_window64,setup_slack_ns,0.047242
cae_slice_window64,synth_cells,32537
cae_slice_window64,timed_endpoints,27314
cae_slice_window64,wire_length_um,390528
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
cae_top,cell_area_um2,4638.58
cae_top,core_area_um2,15334.9
cae_top,die_area_um2,76702.5
cae_top,excepted_endpoints,44
cae_top,exceptions,6
cae_top,hold_slack_ns,0.006807
cae_top,max_delays_ns,1
cae_top,period_ns,1
cae_top,power_mw,186.977
cae_top,setup_slack_ns,0.029479
cae_top,synth_cells,12594
cae_top,timed_endpoints,17382
cae_top,wire_length_um,660336
cae_top_1100mhz,bench_cpl_in_per_kcycle,2000
cae_top_1100mhz,bench_cycles,8221
cae_top_1100mhz,bench_deadline_load_cycles,1207
cae_top_1100mhz,bench_full_end_ns,3850
cae_top_1100mhz,bench_full_start_ns,1987
cae_top_1100mhz,bench_idle_end_ns,7481
cae_top_1100mhz,bench_idle_start_ns,5479
cae_top_1100mhz,bench_latency_max_cycles,13
cae_top_1100mhz,bench_merge_wait_max_cycles,27
cae_top_1100mhz,bench_post_bytes_per_kcycle,32000
cae_top_1100mhz,cell_area_um2,4266.76
cae_top_1100mhz,core_area_um2,15334.9
cae_top_1100mhz,die_area_um2,76702.5
cae_top_1100mhz,excepted_endpoints,52
cae_top_1100mhz,exceptions,7
cae_top_1100mhz,hold_slack_ns,0.002285
cae_top_1100mhz,max_delays_ns,0.909
cae_top_1100mhz,period_ns,0.909
cae_top_1100mhz,power_mw,206.41
cae_top_1100mhz,setup_slack_ns,0.024718
cae_top_1100mhz,synth_cells,13092
cae_top_1100mhz,timed_endpoints,17374
cae_top_1100mhz,wire_length_um,604532
cae_top_window16,bench_cpl_in_per_kcycle,2000
cae_top_window16,bench_cycles,8233
cae_top_window16,bench_deadline_load_cycles,675
cae_top_window16,bench_full_end_ns,4231
cae_top_window16,bench_full_start_ns,2183
cae_top_window16,bench_idle_end_ns,8233
cae_top_window16,bench_idle_start_ns,6033
cae_top_window16,bench_latency_max_cycles,13
cae_top_window16,bench_merge_wait_max_cycles,28
cae_top_window16,bench_post_bytes_per_kcycle,32000
cae_top_window16,cell_area_um2,3641.73
cae_top_window16,core_area_um2,12082
cae_top_window16,die_area_um2,60594.9
cae_top_window16,excepted_endpoints,44
cae_top_window16,exceptions,6
cae_top_window16,hold_slack_ns,0.007317
cae_top_window16,max_delays_ns,1
cae_top_window16,period_ns,1
cae_top_window16,power_mw,124.786
cae_top_window16,setup_slack_ns,0.042449
cae_top_window16,synth_cells,13103
cae_top_window16,timed_endpoints,17382
cae_top_window16,wire_length_um,489813
cae_top_window64,bench_cpl_in_per_kcycle,2000
cae_top_window64,bench_cycles,8220
cae_top_window64,bench_deadline_load_cycles,2287
cae_top_window64,bench_full_end_ns,4231
cae_top_window64,bench_full_start_ns,2183
cae_top_window64,bench_idle_end_ns,8220
cae_top_window64,bench_idle_start_ns,6020
cae_top_window64,bench_latency_max_cycles,13
cae_top_window64,bench_merge_wait_max_cycles,27
cae_top_window64,bench_post_bytes_per_kcycle,32000
cae_top_window64,cell_area_um2,3617.09
cae_top_window64,core_area_um2,15334.9
cae_top_window64,die_area_um2,108429
cae_top_window64,excepted_endpoints,44
cae_top_window64,exceptions,6
cae_top_window64,hold_slack_ns,0.004441
cae_top_window64,max_delays_ns,1
cae_top_window64,period_ns,1
cae_top_window64,power_mw,311.976
cae_top_window64,setup_slack_ns,0.032303
cae_top_window64,synth_cells,13087
cae_top_window64,timed_endpoints,17382
cae_top_window64,wire_length_um,617884
