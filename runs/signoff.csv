name,figure,value
anchoveta_dir,bench_hit_beats_per_link_cycle,1
anchoveta_dir,bench_hit_latency_cycles,8
anchoveta_dir,bench_workload_window_end_ns,2335.8
anchoveta_dir,bench_workload_window_start_ns,1223.8
anchoveta_dir,cell_area_um2,9561.97
anchoveta_dir,core_area_um2,515936
anchoveta_dir,die_area_um2,522327
anchoveta_dir,excepted_endpoints,1492
anchoveta_dir,exceptions,18
anchoveta_dir,hold_slack_ns,0.005178
anchoveta_dir,max_delays_ns,1.111
anchoveta_dir,multicycles,17
anchoveta_dir,period_ns,1.111
anchoveta_dir,power_mw,606.283
anchoveta_dir,setup_slack_ns,0.094899
anchoveta_dir,synth_cells,32951
anchoveta_dir,timed_endpoints,76412
anchoveta_dir,wire_length_um,2.42192e+06
anchoveta_dir_eco,bench_hit_beats_per_link_cycle,1
anchoveta_dir_eco,bench_hit_latency_cycles,8
anchoveta_dir_eco,bench_workload_window_end_ns,2335.8
anchoveta_dir_eco,bench_workload_window_start_ns,1223.8
anchoveta_dir_eco,cell_area_um2,9629.55
anchoveta_dir_eco,core_area_um2,515936
anchoveta_dir_eco,die_area_um2,522327
anchoveta_dir_eco,eco_changed_cells_pct,2.30312
anchoveta_dir_eco,excepted_endpoints,1492
anchoveta_dir_eco,exceptions,18
anchoveta_dir_eco,hold_slack_ns,0.005669
anchoveta_dir_eco,max_delays_ns,1.111
anchoveta_dir_eco,multicycles,17
anchoveta_dir_eco,period_ns,1.111
anchoveta_dir_eco,power_mw,606.285
anchoveta_dir_eco,setup_slack_ns,0.01345
anchoveta_dir_eco,synth_cells,32951
anchoveta_dir_eco,timed_endpoints,76412
anchoveta_dir_eco,wire_length_um,2.51596e+06
dir_slice,bench_hit_beats_per_link_cycle,1
dir_slice,bench_hit_latency_cycles,8
dir_slice,bench_workload_window_end_ns,2335.8
dir_slice,bench_workload_window_start_ns,1223.8
dir_slice,cell_area_um2,5782.88
dir_slice,core_area_um2,41356.3
dir_slice,die_area_um2,43133.5
dir_slice,excepted_endpoints,54
dir_slice,exceptions,4
dir_slice,hold_slack_ns,0.007883
dir_slice,period_ns,1.111
dir_slice,power_mw,74.5321
dir_slice,setup_slack_ns,0.057712
dir_slice,synth_cells,26886
dir_slice,timed_endpoints,38825
dir_slice,wire_length_um,435256
