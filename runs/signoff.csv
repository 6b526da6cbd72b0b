name,figure,value
acq_slice,bench_correlator_width,48
acq_slice,bench_peak_column_error,0
acq_slice,bench_realtime_hypotheses,1044
acq_slice,bench_workload_end_ns,437005
acq_slice,bench_workload_start_ns,68094
acq_slice,cell_area_um2,432916
acq_slice,core_area_um2,1.30977e+06
acq_slice,die_area_um2,1.3193e+06
acq_slice,excepted_endpoints,1046
acq_slice,exceptions,8
acq_slice,hold_slack_ns,0.093751
acq_slice,max_delays_ns,8.695
acq_slice,period_ns,8.695
acq_slice,power_mw,49.9864
acq_slice,setup_slack_ns,0.733229
acq_slice,synth_cells,18862
acq_slice,timed_endpoints,24836
acq_slice,wire_length_um,1.18792e+06
acq_slice_eco,bench_correlator_width,48
acq_slice_eco,bench_peak_column_error,0
acq_slice_eco,bench_realtime_hypotheses,1044
acq_slice_eco,bench_workload_end_ns,437005
acq_slice_eco,bench_workload_start_ns,68094
acq_slice_eco,cell_area_um2,432916
acq_slice_eco,core_area_um2,1.30977e+06
acq_slice_eco,die_area_um2,1.3193e+06
acq_slice_eco,excepted_endpoints,1046
acq_slice_eco,exceptions,8
acq_slice_eco,hold_slack_ns,0.093751
acq_slice_eco,max_delays_ns,8.695
acq_slice_eco,period_ns,8.695
acq_slice_eco,power_mw,49.9867
acq_slice_eco,setup_slack_ns,0.733229
acq_slice_eco,synth_cells,19527
acq_slice_eco,timed_endpoints,24836
acq_slice_eco,wire_length_um,1.18815e+06
acq_top,bench_correlator_width,48
acq_top,bench_peak_column_error,0
acq_top,bench_realtime_hypotheses,1044
acq_top,bench_workload_end_ns,437005
acq_top,bench_workload_start_ns,68094
acq_top,cell_area_um2,249235
acq_top,core_area_um2,6.07749e+06
acq_top,die_area_um2,6.09897e+06
acq_top,excepted_endpoints,3758
acq_top,exceptions,19
acq_top,hold_slack_ns,0.101352
acq_top,hypotheses_per_width,21.75
acq_top,max_delays_ns,48.695
acq_top,period_ns,8.695
acq_top,power_mw,221.116
acq_top,setup_slack_ns,1.05519
acq_top,synth_cells,10903
acq_top,timed_endpoints,17669
acq_top,wire_length_um,1.27054e+06
acq_top_eco,bench_correlator_width,48
acq_top_eco,bench_overrun_edge_faults,0
acq_top_eco,bench_peak_column_error,0
acq_top_eco,bench_realtime_hypotheses,1044
acq_top_eco,bench_workload_end_ns,437005
acq_top_eco,bench_workload_start_ns,68094
acq_top_eco,cell_area_um2,249235
acq_top_eco,core_area_um2,6.07749e+06
acq_top_eco,die_area_um2,6.09897e+06
acq_top_eco,excepted_endpoints,3758
acq_top_eco,exceptions,19
acq_top_eco,hold_slack_ns,0.101352
acq_top_eco,hypotheses_per_width,21.75
acq_top_eco,max_delays_ns,48.695
acq_top_eco,period_ns,8.695
acq_top_eco,power_mw,221.117
acq_top_eco,setup_slack_ns,1.05519
acq_top_eco,synth_cells,10956
acq_top_eco,timed_endpoints,17669
acq_top_eco,wire_length_um,1.27054e+06
