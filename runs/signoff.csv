name,figure,value
corr_slice,bench_realtime_channels,848
corr_slice,bench_workload_end_ns,877717
corr_slice,bench_workload_start_ns,773477
corr_slice,cell_area_um2,913681
corr_slice,core_area_um2,1.79395e+06
corr_slice,die_area_um2,1.81114e+06
corr_slice,excepted_endpoints,636
corr_slice,exceptions,8
corr_slice,hold_slack_ns,0.051103
corr_slice,max_delays_ns,27.87
corr_slice,period_ns,6.45
corr_slice,power_mw,43.0555
corr_slice,setup_slack_ns,0.078792
corr_slice,synth_cells,43979
corr_slice,timed_endpoints,31504
corr_slice,wire_length_um,3.30374e+06
corr_top,bench_realtime_channels,848
corr_top,bench_workload_end_ns,877717
corr_top,bench_workload_start_ns,773477
corr_top,cell_area_um2,372505
corr_top,core_area_um2,9.25933e+06
corr_top,die_area_um2,9.29738e+06
corr_top,excepted_endpoints,8278
corr_top,exceptions,19
corr_top,hold_slack_ns,0.044214
corr_top,max_delays_ns,66.45
corr_top,period_ns,6.45
corr_top,power_mw,201.399
corr_top,setup_slack_ns,0.08238
corr_top,synth_cells,7609
corr_top,timed_endpoints,27286
corr_top,wire_length_um,3.11553e+06
