name,figure,value
tcf,bench_bist_macros,32
tcf,bench_frame_cycles,1035
tcf,bench_idle_end_ns,9155
tcf,bench_idle_start_ns,3497
tcf,bench_latency_cycles,11
tcf,cell_area_um2,3424.39
tcf,core_area_um2,153858
tcf,die_area_um2,154232
tcf,excepted_endpoints,636
tcf,exceptions,14
tcf,hold_slack_ns,0.008933
tcf,max_delays_ns,0.943
tcf,period_ns,0.943
tcf,power_mw,203.35
tcf,setup_slack_ns,0.039944
tcf,synth_cells,13691
tcf,timed_endpoints,31422
tcf,wire_length_um,340029
tcf_1200,bench_bist_macros,32
tcf_1200,bench_frame_cycles,1035
tcf_1200,bench_idle_end_ns,8112
tcf_1200,bench_idle_start_ns,3114
tcf_1200,bench_latency_cycles,11
tcf_1200,bench_peak_beats_in,4084
tcf_1200,bench_peak_beats_out,4084
tcf_1200,bench_peak_both_echoes_pct,100
tcf_1200,bench_peak_cycles,4084
tcf_1200,bench_peak_end_ns,16805
tcf_1200,bench_peak_start_ns,13403
tcf_1200,cell_area_um2,3786.25
tcf_1200,core_area_um2,153858
tcf_1200,die_area_um2,154232
tcf_1200,excepted_endpoints,930
tcf_1200,exceptions,14
tcf_1200,hold_slack_ns,0.009835
tcf_1200,max_delays_ns,0.833
tcf_1200,period_ns,0.833
tcf_1200,power_mw,258.484
tcf_1200,setup_slack_ns,0.017451
tcf_1200,synth_cells,13967
tcf_1200,timed_endpoints,32661
tcf_1200,wire_length_um,428096
tcf_count_snapshot,bench_bist_macros,32
tcf_count_snapshot,bench_frame_cycles,1035
tcf_count_snapshot,bench_idle_end_ns,9155
tcf_count_snapshot,bench_idle_start_ns,3497
tcf_count_snapshot,bench_latency_cycles,11
tcf_count_snapshot,cell_area_um2,3475.84
tcf_count_snapshot,core_area_um2,153858
tcf_count_snapshot,die_area_um2,154232
tcf_count_snapshot,excepted_endpoints,930
tcf_count_snapshot,exceptions,14
tcf_count_snapshot,hold_slack_ns,0.008796
tcf_count_snapshot,max_delays_ns,0.943
tcf_count_snapshot,period_ns,0.943
tcf_count_snapshot,power_mw,203.489
tcf_count_snapshot,setup_slack_ns,0.038134
tcf_count_snapshot,synth_cells,13864
tcf_count_snapshot,timed_endpoints,31740
tcf_count_snapshot,wire_length_um,345623
tcf_miss_read_clear,bench_bist_macros,32
tcf_miss_read_clear,bench_frame_cycles,1035
tcf_miss_read_clear,bench_idle_end_ns,9155
tcf_miss_read_clear,bench_idle_start_ns,3497
tcf_miss_read_clear,bench_latency_cycles,11
tcf_miss_read_clear,cell_area_um2,3948.18
tcf_miss_read_clear,core_area_um2,153858
tcf_miss_read_clear,die_area_um2,154232
tcf_miss_read_clear,excepted_endpoints,930
tcf_miss_read_clear,exceptions,14
tcf_miss_read_clear,hold_slack_ns,0.008961
tcf_miss_read_clear,max_delays_ns,0.943
tcf_miss_read_clear,period_ns,0.943
tcf_miss_read_clear,power_mw,205.872
tcf_miss_read_clear,setup_slack_ns,0.039826
tcf_miss_read_clear,synth_cells,13840
tcf_miss_read_clear,timed_endpoints,32100
tcf_miss_read_clear,wire_length_um,404858
tcf_revision,bench_bist_macros,32
tcf_revision,bench_frame_cycles,1035
tcf_revision,bench_idle_end_ns,9155
tcf_revision,bench_idle_start_ns,3497
tcf_revision,bench_latency_cycles,11
tcf_revision,cell_area_um2,3948.18
tcf_revision,core_area_um2,153858
tcf_revision,die_area_um2,154232
tcf_revision,excepted_endpoints,930
tcf_revision,exceptions,14
tcf_revision,hold_slack_ns,0.008961
tcf_revision,max_delays_ns,0.943
tcf_revision,period_ns,0.943
tcf_revision,power_mw,205.871
tcf_revision,setup_slack_ns,0.039553
tcf_revision,synth_cells,13864
tcf_revision,timed_endpoints,32100
tcf_revision,wire_length_um,404576
tcf_revision2,bench_bist_macros,32
tcf_revision2,bench_frame_cycles,1035
tcf_revision2,bench_idle_end_ns,9155
tcf_revision2,bench_idle_start_ns,3497
tcf_revision2,bench_latency_cycles,11
tcf_revision2,cell_area_um2,3470.65
tcf_revision2,core_area_um2,153858
tcf_revision2,die_area_um2,154232
tcf_revision2,excepted_endpoints,930
tcf_revision2,exceptions,14
tcf_revision2,hold_slack_ns,0.010336
tcf_revision2,max_delays_ns,0.943
tcf_revision2,period_ns,0.943
tcf_revision2,power_mw,204.676
tcf_revision2,setup_slack_ns,0.035664
tcf_revision2,synth_cells,13840
tcf_revision2,timed_endpoints,32139
tcf_revision2,wire_length_um,387221
tcf_slice,bench_bist_macros,32
tcf_slice,bench_frame_cycles,1035
tcf_slice,bench_idle_end_ns,9155
tcf_slice,bench_idle_start_ns,3497
tcf_slice,bench_latency_cycles,11
tcf_slice,cell_area_um2,1718.82
tcf_slice,core_area_um2,13247.8
tcf_slice,die_area_um2,13760
tcf_slice,excepted_endpoints,0
tcf_slice,exceptions,2
tcf_slice,hold_slack_ns,0.009645
tcf_slice,period_ns,0.943
tcf_slice,power_mw,23.2713
tcf_slice,setup_slack_ns,0.062783
tcf_slice,synth_cells,9222
tcf_slice,timed_endpoints,15054
tcf_slice,wire_length_um,119259
tcf_slice_1200,bench_bist_macros,32
tcf_slice_1200,bench_frame_cycles,1035
tcf_slice_1200,bench_idle_end_ns,8112
tcf_slice_1200,bench_idle_start_ns,3114
tcf_slice_1200,bench_latency_cycles,11
tcf_slice_1200,bench_peak_beats_in,4084
tcf_slice_1200,bench_peak_beats_out,4084
tcf_slice_1200,bench_peak_both_echoes_pct,100
tcf_slice_1200,bench_peak_cycles,4084
tcf_slice_1200,bench_peak_end_ns,16805
tcf_slice_1200,bench_peak_start_ns,13403
tcf_slice_1200,cell_area_um2,1712.93
tcf_slice_1200,core_area_um2,13247.8
tcf_slice_1200,die_area_um2,13760
tcf_slice_1200,excepted_endpoints,0
tcf_slice_1200,exceptions,2
tcf_slice_1200,hold_slack_ns,0.009098
tcf_slice_1200,period_ns,0.833
tcf_slice_1200,power_mw,29.3085
tcf_slice_1200,setup_slack_ns,0.04013
tcf_slice_1200,synth_cells,9036
tcf_slice_1200,timed_endpoints,15054
tcf_slice_1200,wire_length_um,119447
