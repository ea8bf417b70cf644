name,figure,value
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
