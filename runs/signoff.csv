name,figure,value
corr_partition,cell_area_um2,762919
corr_partition,core_area_um2,1.49723e+06
corr_partition,die_area_um2,1.51815e+06
corr_partition,excepted_endpoints,15570
corr_partition,exceptions,7
corr_partition,hold_slack_ns,0.03187
corr_partition,max_delays_ns,5
corr_partition,period_ns,7.35
corr_partition,power_mw,52.4686
corr_partition,setup_slack_ns,0.410091
corr_partition,synth_cells,24352
corr_partition,timed_endpoints,39252
corr_partition,wire_length_um,1.68807e+06
corr_top,bench_idle_end_ns,298425
corr_top,bench_refit_cycles,28808
corr_top,cell_area_um2,1.04873e+06
corr_top,core_area_um2,8.55871e+06
corr_top,die_area_um2,8.55871e+06
corr_top,excepted_endpoints,84
corr_top,exceptions,15
corr_top,hold_slack_ns,0.058269
corr_top,max_delays_ns,7.35
corr_top,period_ns,7.35
corr_top,power_mw,239.48
corr_top,setup_slack_ns,0.112696
corr_top,synth_cells,43112
corr_top,timed_endpoints,38955
corr_top,wire_length_um,5.20701e+06
