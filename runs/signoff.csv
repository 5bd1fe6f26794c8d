name,figure,value
dawsonite_eva,bench_merged_per_kcycle,1000
dawsonite_eva,bench_workload_window_end_ns,4163
dawsonite_eva,bench_workload_window_start_ns,1803
dawsonite_eva,cell_area_um2,9474.62
dawsonite_eva,core_area_um2,23792.9
dawsonite_eva,die_area_um2,25173.2
dawsonite_eva,excepted_endpoints,1834
dawsonite_eva,exceptions,17
dawsonite_eva,hold_slack_ns,0.002786
dawsonite_eva,max_delays_ns,0.9375
dawsonite_eva,period_ns,0.9375
dawsonite_eva,power_mw,145.887
dawsonite_eva,setup_slack_ns,0.046925
dawsonite_eva,synth_cells,48003
dawsonite_eva,timed_endpoints,57678
dawsonite_eva,wire_length_um,679265
