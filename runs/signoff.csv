name,figure,value
acq_slice,bench_correlator_width,48
acq_slice,bench_peak_column_error,0
acq_slice,bench_realtime_hypotheses,1044
acq_slice,bench_workload_end_ns,437005
acq_slice,bench_workload_start_ns,68094
acq_slice,cell_area_um2,431697
acq_slice,core_area_um2,1.30977e+06
acq_slice,die_area_um2,1.3193e+06
acq_slice,excepted_endpoints,1046
acq_slice,exceptions,7
acq_slice,hold_slack_ns,0.099094
acq_slice,max_delays_ns,8.695
acq_slice,period_ns,8.695
acq_slice,power_mw,49.5774
acq_slice,setup_slack_ns,0.754588
acq_slice,synth_cells,18879
acq_slice,timed_endpoints,28451
acq_slice,wire_length_um,1.19666e+06
acq_top,bench_correlator_width,48
acq_top,bench_overrun_edge_faults,0
acq_top,bench_peak_column_error,0
acq_top,bench_realtime_hypotheses,1044
acq_top,bench_workload_end_ns,437005
acq_top,bench_workload_start_ns,68094
acq_top,cell_area_um2,249540
acq_top,core_area_um2,6.07749e+06
acq_top,die_area_um2,6.09897e+06
acq_top,excepted_endpoints,11820
acq_top,exceptions,18
acq_top,hold_slack_ns,0.100282
acq_top,hypotheses_per_width,21.75
acq_top,max_delays_ns,48.695
acq_top,period_ns,8.695
acq_top,power_mw,219.505
acq_top,setup_slack_ns,1.03064
acq_top,synth_cells,10908
acq_top,timed_endpoints,19760
acq_top,wire_length_um,1.27652e+06
