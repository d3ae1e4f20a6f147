name,figure,value
corr_partition,cell_area_um2,763677
corr_partition,core_area_um2,1.49723e+06
corr_partition,die_area_um2,1.51815e+06
corr_partition,excepted_endpoints,15568
corr_partition,exceptions,7
corr_partition,hold_slack_ns,0.01986
corr_partition,max_delays_ns,5
corr_partition,period_ns,7.35
corr_partition,power_mw,52.524
corr_partition,setup_slack_ns,0.288747
corr_partition,synth_cells,24352
corr_partition,timed_endpoints,39251
corr_partition,wire_length_um,1.69334e+06
corr_top,bench_idle_end_ns,298425
corr_top,bench_refit_cycles,28568
corr_top,cell_area_um2,1.03021e+06
corr_top,core_area_um2,8.55871e+06
corr_top,die_area_um2,8.55871e+06
corr_top,excepted_endpoints,100
corr_top,exceptions,15
corr_top,hold_slack_ns,0.050846
corr_top,max_delays_ns,7.35
corr_top,period_ns,7.35
corr_top,power_mw,238.325
corr_top,setup_slack_ns,-0.832481
corr_top,synth_cells,43391
corr_top,timed_endpoints,38555
corr_top,wire_length_um,5.15045e+06
