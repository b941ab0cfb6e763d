name,figure,value
corr_slice,bench_realtime_channels,848
corr_slice,bench_workload_end_ns,877717
corr_slice,bench_workload_start_ns,773477
corr_slice,cell_area_um2,802275
corr_slice,core_area_um2,1.59845e+06
corr_slice,die_area_um2,1.61503e+06
corr_slice,excepted_endpoints,640
corr_slice,exceptions,8
corr_slice,hold_slack_ns,0.044918
corr_slice,max_delays_ns,27.87
corr_slice,period_ns,6.45
corr_slice,power_mw,38.593
corr_slice,setup_slack_ns,0
corr_slice,synth_cells,44707
corr_slice,timed_endpoints,24336
corr_slice,wire_length_um,3.08912e+06
corr_top,bench_realtime_channels,848
corr_top,bench_workload_end_ns,877717
corr_top,bench_workload_start_ns,773477
corr_top,cell_area_um2,395572
corr_top,core_area_um2,8.44269e+06
corr_top,die_area_um2,8.4795e+06
corr_top,excepted_endpoints,8126
corr_top,exceptions,19
corr_top,hold_slack_ns,0.012644
corr_top,max_delays_ns,66.45
corr_top,period_ns,6.45
corr_top,power_mw,187.631
corr_top,setup_slack_ns,0
corr_top,synth_cells,7632
corr_top,timed_endpoints,27146
corr_top,wire_length_um,3.16994e+06
