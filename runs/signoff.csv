name,figure,value
ellijay,bench_block_latency_cycles,55
ellijay,bench_gain_multipliers,8
ellijay,bench_subcarrier_cycles,15
ellijay,bench_workload_window_end_ns,23179.6
ellijay,bench_workload_window_start_ns,3281.9
ellijay,cell_area_um2,3799.83
ellijay,core_area_um2,67596.3
ellijay,die_area_um2,67596.3
ellijay,excepted_endpoints,276
ellijay,exceptions,8
ellijay,hold_slack_ns,0.006139
ellijay,max_delays_ns,1.25
ellijay,period_ns,1.25
ellijay,power_mw,161.293
ellijay,setup_slack_ns,0.03074
ellijay,subcarrier_multiplier_cycles,120
ellijay,synth_cells,16977
ellijay,timed_endpoints,25014
ellijay,wire_length_um,389445
ellijay_revb,bench_block_latency_cycles,55
ellijay_revb,bench_gain_multipliers,8
ellijay_revb,bench_subcarrier_cycles,15
ellijay_revb,bench_workload_window_end_ns,23179.6
ellijay_revb,bench_workload_window_start_ns,3281.9
ellijay_revb,cell_area_um2,3799.83
ellijay_revb,core_area_um2,67596.3
ellijay_revb,die_area_um2,67596.3
ellijay_revb,excepted_endpoints,276
ellijay_revb,exceptions,8
ellijay_revb,hold_slack_ns,0.006129
ellijay_revb,max_delays_ns,1.25
ellijay_revb,period_ns,1.25
ellijay_revb,power_mw,161.295
ellijay_revb,setup_slack_ns,0.030748
ellijay_revb,subcarrier_multiplier_cycles,120
ellijay_revb,synth_cells,16902
ellijay_revb,timed_endpoints,25018
ellijay_revb,wire_length_um,389948
ellijay_revd,bench_block_latency_cycles,55
ellijay_revd,bench_gain_multipliers,8
ellijay_revd,bench_subcarrier_cycles,15
ellijay_revd,bench_workload_window_end_ns,23179.6
ellijay_revd,bench_workload_window_start_ns,3281.9
ellijay_revd,cell_area_um2,3603.08
ellijay_revd,core_area_um2,67596.3
ellijay_revd,die_area_um2,67596.3
ellijay_revd,excepted_endpoints,276
ellijay_revd,exceptions,8
ellijay_revd,hold_slack_ns,0.006818
ellijay_revd,max_delays_ns,1.25
ellijay_revd,period_ns,1.25
ellijay_revd,physical_overhead_cells,5987
ellijay_revd,power_mw,162.777
ellijay_revd,setup_slack_ns,0.03087
ellijay_revd,subcarrier_multiplier_cycles,120
ellijay_revd,synth_cells,16930
ellijay_revd,timed_endpoints,25016
ellijay_revd,wire_length_um,410890
gain,bench_block_latency_cycles,55
gain,bench_gain_multipliers,8
gain,bench_subcarrier_cycles,15
gain,bench_workload_window_end_ns,23179.6
gain,bench_workload_window_start_ns,3281.9
gain,cell_area_um2,4418.53
gain,core_area_um2,10989.6
gain,die_area_um2,11034.3
gain,excepted_endpoints,0
gain,exceptions,2
gain,hold_slack_ns,0.010148
gain,period_ns,1.25
gain,power_mw,29.1302
gain,setup_slack_ns,0.039156
gain,synth_cells,25769
gain,timed_endpoints,18508
gain,wire_length_um,224641
gain_revb,bench_block_latency_cycles,55
gain_revb,bench_gain_multipliers,8
gain_revb,bench_subcarrier_cycles,15
gain_revb,bench_workload_window_end_ns,23179.6
gain_revb,bench_workload_window_start_ns,3281.9
gain_revb,cell_area_um2,4418.53
gain_revb,core_area_um2,10989.6
gain_revb,die_area_um2,11034.3
gain_revb,excepted_endpoints,0
gain_revb,exceptions,2
gain_revb,hold_slack_ns,0.010148
gain_revb,period_ns,1.25
gain_revb,power_mw,29.1318
gain_revb,setup_slack_ns,0.023778
gain_revb,synth_cells,25811
gain_revb,timed_endpoints,18510
gain_revb,wire_length_um,224931
gain_revd,bench_block_latency_cycles,55
gain_revd,bench_gain_multipliers,8
gain_revd,bench_subcarrier_cycles,15
gain_revd,bench_workload_window_end_ns,23179.6
gain_revd,bench_workload_window_start_ns,3281.9
gain_revd,cell_area_um2,4232.87
gain_revd,core_area_um2,10989.6
gain_revd,die_area_um2,11034.3
gain_revd,excepted_endpoints,0
gain_revd,exceptions,2
gain_revd,hold_slack_ns,0.009846
gain_revd,period_ns,1.25
gain_revd,physical_overhead_cells,2272
gain_revd,power_mw,29.0608
gain_revd,setup_slack_ns,0.054983
gain_revd,synth_cells,24869
gain_revd,timed_endpoints,18510
gain_revd,wire_length_um,226660
lane,bench_block_latency_cycles,55
lane,bench_gain_multipliers,8
lane,bench_subcarrier_cycles,15
lane,bench_workload_window_end_ns,23179.6
lane,bench_workload_window_start_ns,3281.9
lane,cell_area_um2,3386.86
lane,core_area_um2,8980.58
lane,die_area_um2,9013.36
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.007466
lane,period_ns,1.25
lane,power_mw,27.1171
lane,setup_slack_ns,0.052678
lane,synth_cells,17748
lane,timed_endpoints,18062
lane,wire_length_um,153595
lane_revd,bench_block_latency_cycles,55
lane_revd,bench_gain_multipliers,8
lane_revd,bench_subcarrier_cycles,15
lane_revd,bench_workload_window_end_ns,23179.6
lane_revd,bench_workload_window_start_ns,3281.9
lane_revd,cell_area_um2,3314.27
lane_revd,core_area_um2,8980.58
lane_revd,die_area_um2,9013.36
lane_revd,excepted_endpoints,0
lane_revd,exceptions,2
lane_revd,hold_slack_ns,0.003651
lane_revd,period_ns,1.25
lane_revd,physical_overhead_cells,1983
lane_revd,power_mw,27.3582
lane_revd,setup_slack_ns,0.060853
lane_revd,synth_cells,17748
lane_revd,timed_endpoints,18062
lane_revd,wire_length_um,162031
