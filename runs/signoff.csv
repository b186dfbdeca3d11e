name,figure,value
kde_partition,bench_evals_per_kcycle,7784
kde_partition,bench_lanes,8
kde_partition,cell_area_um2,151125
kde_partition,core_area_um2,560515
kde_partition,die_area_um2,570317
kde_partition,excepted_endpoints,0
kde_partition,exceptions,4
kde_partition,hold_slack_ns,0.069909
kde_partition,period_ns,8.695
kde_partition,power_mw,6.42688
kde_partition,setup_slack_ns,0.281918
kde_partition,synth_cells,9375
kde_partition,timed_endpoints,6389
kde_partition,wire_length_um,513851
