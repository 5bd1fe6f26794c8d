name,figure,value
dawsonite_eva,bench_merged_per_kcycle,1000
dawsonite_eva,bench_workload_window_end_ns,4373
dawsonite_eva,bench_workload_window_start_ns,2048
dawsonite_eva,cell_area_um2,10063.1
dawsonite_eva,core_area_um2,25523.2
dawsonite_eva,die_area_um2,26952.5
dawsonite_eva,excepted_endpoints,2078
dawsonite_eva,exceptions,17
dawsonite_eva,hold_slack_ns,0.009679
dawsonite_eva,max_delays_ns,0.9375
dawsonite_eva,period_ns,0.9375
dawsonite_eva,power_mw,153.404
dawsonite_eva,setup_slack_ns,0.038215
dawsonite_eva,synth_cells,51363
dawsonite_eva,timed_endpoints,62014
dawsonite_eva,wire_length_um,544022
dawsonite_eva_1200,bench_merged_per_kcycle,1000
dawsonite_eva_1200,bench_workload_window_end_ns,4078
dawsonite_eva_1200,bench_workload_window_start_ns,1959
dawsonite_eva_1200,cell_area_um2,10138.7
dawsonite_eva_1200,core_area_um2,25523.2
dawsonite_eva_1200,die_area_um2,26952.5
dawsonite_eva_1200,excepted_endpoints,2078
dawsonite_eva_1200,exceptions,17
dawsonite_eva_1200,hold_slack_ns,0.009091
dawsonite_eva_1200,max_delays_ns,0.833333
dawsonite_eva_1200,period_ns,0.833333
dawsonite_eva_1200,power_mw,167.388
dawsonite_eva_1200,setup_slack_ns,0.004522
dawsonite_eva_1200,synth_cells,52064
dawsonite_eva_1200,timed_endpoints,62014
dawsonite_eva_1200,wire_length_um,551620
dawsonite_eva_compact,bench_merged_per_kcycle,1000
dawsonite_eva_compact,bench_workload_window_end_ns,4373
dawsonite_eva_compact,bench_workload_window_start_ns,2048
dawsonite_eva_compact,cell_area_um2,10047.5
dawsonite_eva_compact,core_area_um2,21202.2
dawsonite_eva_compact,die_area_um2,22505.1
dawsonite_eva_compact,excepted_endpoints,2078
dawsonite_eva_compact,exceptions,17
dawsonite_eva_compact,hold_slack_ns,0.008698
dawsonite_eva_compact,max_delays_ns,0.9375
dawsonite_eva_compact,period_ns,0.9375
dawsonite_eva_compact,power_mw,153.433
dawsonite_eva_compact,setup_slack_ns,0.049088
dawsonite_eva_compact,synth_cells,51319
dawsonite_eva_compact,timed_endpoints,62014
dawsonite_eva_compact,wire_length_um,523601
dawsonite_eva_eco,bench_merged_per_kcycle,1000
dawsonite_eva_eco,bench_workload_window_end_ns,4373
dawsonite_eva_eco,bench_workload_window_start_ns,2048
dawsonite_eva_eco,cell_area_um2,10063.1
dawsonite_eva_eco,core_area_um2,25523.2
dawsonite_eva_eco,die_area_um2,26952.5
dawsonite_eva_eco,excepted_endpoints,2078
dawsonite_eva_eco,exceptions,17
dawsonite_eva_eco,hold_slack_ns,0.009679
dawsonite_eva_eco,max_delays_ns,0.9375
dawsonite_eva_eco,period_ns,0.9375
dawsonite_eva_eco,power_mw,153.404
dawsonite_eva_eco,setup_slack_ns,0.038215
dawsonite_eva_eco,synth_cells,51319
dawsonite_eva_eco,timed_endpoints,62014
dawsonite_eva_eco,wire_length_um,544053
