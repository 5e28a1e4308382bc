name,figure,value
tf_tile,bench_combinations_per_tile_cycle,0.9977
tf_tile,bench_cycles,7318
tf_tile,bench_march_end_ns,46832
tf_tile,bench_march_start_ns,4170.9
tf_tile,bench_run_end_ns,60852.7
tf_tile,bench_run_start_ns,0
tf_tile,cell_area_um2,760032
tf_tile,core_area_um2,1.16934e+06
tf_tile,die_area_um2,1.18862e+06
tf_tile,excepted_endpoints,0
tf_tile,exceptions,2
tf_tile,hold_slack_ns,0.027405
tf_tile,period_ns,8.316
tf_tile,power_mw,23.831
tf_tile,setup_slack_ns,0.346712
tf_tile,synth_cells,31078
tf_tile,timed_endpoints,26304
tf_tile,wire_length_um,1.98318e+06
tf_top,bench_combinations_per_tile_cycle,0.9977
tf_top,bench_cycles,7318
tf_top,bench_march_end_ns,46832
tf_top,bench_march_start_ns,4170.9
tf_top,bench_run_end_ns,60852.7
tf_top,bench_run_start_ns,0
tf_top,cell_area_um2,662902
tf_top,core_area_um2,9.91404e+06
tf_top,die_area_um2,9.97892e+06
tf_top,excepted_endpoints,564
tf_top,exceptions,9
tf_top,hold_slack_ns,0.087523
tf_top,max_delays_ns,8.316
tf_top,period_ns,8.316
tf_top,power_mw,143.581
tf_top,setup_slack_ns,0.04541
tf_top,synth_cells,12760
tf_top,timed_endpoints,42712
tf_top,wire_length_um,6.78306e+06
