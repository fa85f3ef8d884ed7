name,figure,value
dir_slice,bench_hit_beats_per_link_cycle,1
dir_slice,bench_hit_latency_cycles,8
dir_slice,bench_workload_window_end_ns,2335.8
dir_slice,bench_workload_window_start_ns,1223.8
dir_slice,cell_area_um2,5753.27
dir_slice,core_area_um2,41356.3
dir_slice,die_area_um2,43133.5
dir_slice,excepted_endpoints,54
dir_slice,exceptions,4
dir_slice,hold_slack_ns,0.008912
dir_slice,period_ns,1.111
dir_slice,power_mw,74.6327
dir_slice,setup_slack_ns,0.018544
dir_slice,synth_cells,26882
dir_slice,timed_endpoints,38801
dir_slice,wire_length_um,426380
