name,figure,value
gain,bench_block_latency_cycles,55
gain,bench_gain_multipliers,8
gain,bench_subcarrier_cycles,15
gain,bench_workload_window_end_ns,23179.6
gain,bench_workload_window_start_ns,3281.9
gain,cell_area_um2,4331.56
gain,core_area_um2,10989.6
gain,die_area_um2,11034.3
gain,excepted_endpoints,0
gain,exceptions,2
gain,hold_slack_ns,0.009947
gain,period_ns,1.25
gain,power_mw,29.0037
gain,setup_slack_ns,0.036115
gain,synth_cells,25105
gain,timed_endpoints,18460
gain,wire_length_um,221858
lane,bench_block_latency_cycles,55
lane,bench_gain_multipliers,8
lane,bench_subcarrier_cycles,15
lane,bench_workload_window_end_ns,23179.6
lane,bench_workload_window_start_ns,3281.9
lane,cell_area_um2,3394.92
lane,core_area_um2,8980.58
lane,die_area_um2,9013.36
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.009414
lane,period_ns,1.25
lane,power_mw,27.2267
lane,setup_slack_ns,0.038221
lane,synth_cells,17445
lane,timed_endpoints,18070
lane,wire_length_um,157295
