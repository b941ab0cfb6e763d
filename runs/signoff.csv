name,figure,value
corr_slice,bench_realtime_channels,848
corr_slice,bench_workload_end_ns,877717
corr_slice,bench_workload_start_ns,773477
corr_slice,cell_area_um2,913667
corr_slice,core_area_um2,1.79395e+06
corr_slice,die_area_um2,1.81114e+06
corr_slice,excepted_endpoints,636
corr_slice,exceptions,8
corr_slice,hold_slack_ns,0.015926
corr_slice,max_delays_ns,27.87
corr_slice,period_ns,6.45
corr_slice,power_mw,43.1383
corr_slice,setup_slack_ns,0.079329
corr_slice,synth_cells,43979
corr_slice,timed_endpoints,31504
corr_slice,wire_length_um,3.30633e+06
