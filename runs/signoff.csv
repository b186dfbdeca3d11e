name,figure,value
kde_deep_engine,bench_evals_per_kcycle,7803
kde_deep_engine,bench_lanes,8
kde_deep_engine,bench_workload_end_ns,92068
kde_deep_engine,bench_workload_start_ns,61372
kde_deep_engine,cell_area_um2,181562
kde_deep_engine,core_area_um2,5.29709e+06
kde_deep_engine,die_area_um2,5.34076e+06
kde_deep_engine,excepted_endpoints,10276
kde_deep_engine,exceptions,39
kde_deep_engine,height_um,1043.28
kde_deep_engine,hold_slack_ns,0.12594
kde_deep_engine,lane_efficiency_pct,97.5375
kde_deep_engine,max_delays_ns,107.389
kde_deep_engine,period_ns,8.695
kde_deep_engine,power_mw,167.712
kde_deep_engine,setup_slack_ns,1.24764
kde_deep_engine,strip_aspect,4.90683
kde_deep_engine,synth_cells,4729
kde_deep_engine,timed_endpoints,10977
kde_deep_engine,width_um,5119.2
kde_deep_engine,wire_length_um,1.48394e+06
kde_deep_partition,bench_evals_per_kcycle,7803
kde_deep_partition,bench_lanes,8
kde_deep_partition,bench_workload_end_ns,92068
kde_deep_partition,bench_workload_start_ns,61372
kde_deep_partition,cell_area_um2,162719
kde_deep_partition,core_area_um2,796449
kde_deep_partition,die_area_um2,807517
kde_deep_partition,excepted_endpoints,0
kde_deep_partition,exceptions,4
kde_deep_partition,hold_slack_ns,0.117597
kde_deep_partition,period_ns,8.695
kde_deep_partition,power_mw,31.4059
kde_deep_partition,setup_slack_ns,0.604332
kde_deep_partition,synth_cells,9232
kde_deep_partition,timed_endpoints,6490
kde_deep_partition,wire_length_um,501754
kde_engine,bench_evals_per_kcycle,7784
kde_engine,bench_lanes,8
kde_engine,bench_workload_end_ns,89581
kde_engine,bench_workload_start_ns,62258
kde_engine,cell_area_um2,175380
kde_engine,core_area_um2,4.03663e+06
kde_engine,die_area_um2,4.07515e+06
kde_engine,excepted_endpoints,10274
kde_engine,exceptions,39
kde_engine,height_um,899.64
kde_engine,hold_slack_ns,0.128529
kde_engine,lane_efficiency_pct,97.3
kde_engine,max_delays_ns,106.694
kde_engine,period_ns,8
kde_engine,power_mw,156.139
kde_engine,setup_slack_ns,0.602292
kde_engine,strip_aspect,5.03508
kde_engine,synth_cells,4736
kde_engine,timed_endpoints,10967
kde_engine,width_um,4529.76
kde_engine,wire_length_um,1.31898e+06
kde_engine_eco,bench_evals_per_kcycle,7784
kde_engine_eco,bench_lanes,8
kde_engine_eco,bench_workload_end_ns,79886
kde_engine_eco,bench_workload_start_ns,50227
kde_engine_eco,cell_area_um2,142766
kde_engine_eco,core_area_um2,4.03663e+06
kde_engine_eco,die_area_um2,4.07515e+06
kde_engine_eco,excepted_endpoints,10120
kde_engine_eco,exceptions,39
kde_engine_eco,height_um,899.64
kde_engine_eco,hold_slack_ns,0.067901
kde_engine_eco,lane_efficiency_pct,97.3
kde_engine_eco,max_delays_ns,107.389
kde_engine_eco,period_ns,8.695
kde_engine_eco,power_mw,158.519
kde_engine_eco,setup_slack_ns,1.05002
kde_engine_eco,strip_aspect,5.03508
kde_engine_eco,synth_cells,4684
kde_engine_eco,timed_endpoints,10939
kde_engine_eco,width_um,4529.76
kde_engine_eco,wire_length_um,1.22222e+06
kde_partition,bench_evals_per_kcycle,7784
kde_partition,bench_lanes,8
kde_partition,bench_workload_end_ns,89581
kde_partition,bench_workload_start_ns,62258
kde_partition,cell_area_um2,160471
kde_partition,core_area_um2,557917
kde_partition,die_area_um2,567181
kde_partition,excepted_endpoints,0
kde_partition,exceptions,4
kde_partition,hold_slack_ns,0.130747
kde_partition,period_ns,8
kde_partition,power_mw,28.3949
kde_partition,setup_slack_ns,0.311879
kde_partition,synth_cells,9237
kde_partition,timed_endpoints,6470
kde_partition,wire_length_um,479216
