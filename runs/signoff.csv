name,figure,value
kde_deep_engine,bench_evals_per_kcycle,7803
kde_deep_engine,bench_lanes,8
kde_deep_engine,bench_workload_end_ns,79017
kde_deep_engine,bench_workload_start_ns,48322
kde_deep_engine,cell_area_um2,177515
kde_deep_engine,core_area_um2,5.29709e+06
kde_deep_engine,die_area_um2,5.34076e+06
kde_deep_engine,excepted_endpoints,10160
kde_deep_engine,exceptions,39
kde_deep_engine,height_um,1043.28
kde_deep_engine,hold_slack_ns,0.140084
kde_deep_engine,lane_efficiency_pct,97.5375
kde_deep_engine,max_delays_ns,107.389
kde_deep_engine,period_ns,8.695
kde_deep_engine,power_mw,179.492
kde_deep_engine,setup_slack_ns,0.882722
kde_deep_engine,strip_aspect,4.90683
kde_deep_engine,synth_cells,4710
kde_deep_engine,timed_endpoints,10976
kde_deep_engine,width_um,5119.2
kde_deep_engine,wire_length_um,1.45826e+06
kde_deep_partition,bench_evals_per_kcycle,7803
kde_deep_partition,bench_lanes,8
kde_deep_partition,bench_workload_end_ns,79017
kde_deep_partition,bench_workload_start_ns,48322
kde_deep_partition,cell_area_um2,160738
kde_deep_partition,core_area_um2,796449
kde_deep_partition,die_area_um2,807517
kde_deep_partition,excepted_endpoints,0
kde_deep_partition,exceptions,4
kde_deep_partition,hold_slack_ns,0.124847
kde_deep_partition,period_ns,8.695
kde_deep_partition,power_mw,31.7598
kde_deep_partition,setup_slack_ns,0.633223
kde_deep_partition,synth_cells,9216
kde_deep_partition,timed_endpoints,6487
kde_deep_partition,wire_length_um,502260
kde_engine,bench_evals_per_kcycle,7781
kde_engine,bench_lanes,8
kde_engine,bench_workload_end_ns,76053
kde_engine,bench_workload_start_ns,48724
kde_engine,cell_area_um2,173865
kde_engine,core_area_um2,4.03663e+06
kde_engine,die_area_um2,4.07515e+06
kde_engine,excepted_endpoints,10172
kde_engine,exceptions,39
kde_engine,height_um,899.64
kde_engine,hold_slack_ns,0.133723
kde_engine,lane_efficiency_pct,97.2625
kde_engine,max_delays_ns,106.694
kde_engine,period_ns,8
kde_engine,power_mw,168.503
kde_engine,setup_slack_ns,0.616961
kde_engine,strip_aspect,5.03508
kde_engine,synth_cells,4699
kde_engine,timed_endpoints,10985
kde_engine,width_um,4529.76
kde_engine,wire_length_um,1.27258e+06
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
kde_partition,bench_evals_per_kcycle,7781
kde_partition,bench_lanes,8
kde_partition,bench_workload_end_ns,76053
kde_partition,bench_workload_start_ns,48724
kde_partition,cell_area_um2,159885
kde_partition,core_area_um2,557917
kde_partition,die_area_um2,567181
kde_partition,excepted_endpoints,0
kde_partition,exceptions,4
kde_partition,hold_slack_ns,0.135329
kde_partition,period_ns,8
kde_partition,power_mw,28.7064
kde_partition,setup_slack_ns,0.429349
kde_partition,synth_cells,9220
kde_partition,timed_endpoints,6479
kde_partition,wire_length_um,465754
