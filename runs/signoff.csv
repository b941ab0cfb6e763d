name,figure,value
corr_slice,bench_realtime_channels,848
corr_slice,bench_workload_end_ns,877717
corr_slice,bench_workload_start_ns,773477
corr_slice,cell_area_um2,802311
corr_slice,core_area_um2,1.59845e+06
corr_slice,die_area_um2,1.61503e+06
corr_slice,excepted_endpoints,640
corr_slice,exceptions,8
corr_slice,hold_slack_ns,0.041736
corr_slice,max_delays_ns,27.87
corr_slice,period_ns,6.45
corr_slice,power_mw,39.1314
corr_slice,setup_slack_ns,0
corr_slice,synth_cells,44232
corr_slice,timed_endpoints,24336
corr_slice,wire_length_um,3.08833e+06
corr_top,bench_realtime_channels,848
corr_top,bench_workload_end_ns,877717
corr_top,bench_workload_start_ns,773477
corr_top,cell_area_um2,390878
corr_top,core_area_um2,8.44269e+06
corr_top,die_area_um2,8.4795e+06
corr_top,excepted_endpoints,8274
corr_top,exceptions,19
corr_top,hold_slack_ns,0.040501
corr_top,max_delays_ns,66.45
corr_top,period_ns,6.45
corr_top,power_mw,189.933
corr_top,setup_slack_ns,0.156155
corr_top,synth_cells,7619
corr_top,timed_endpoints,27284
corr_top,wire_length_um,3.1219e+06
