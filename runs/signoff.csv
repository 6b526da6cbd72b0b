name,figure,value
acq_slice,bench_correlator_width,64
acq_slice,bench_realtime_hypotheses,1392
acq_slice,bench_workload_end_ns,441658
acq_slice,bench_workload_start_ns,68094
acq_slice,cell_area_um2,486141
acq_slice,core_area_um2,1.41705e+06
acq_slice,die_area_um2,1.41705e+06
acq_slice,excepted_endpoints,1052
acq_slice,exceptions,8
acq_slice,hold_slack_ns,0.095813
acq_slice,max_delays_ns,8.695
acq_slice,period_ns,8.695
acq_slice,power_mw,52.5543
acq_slice,setup_slack_ns,0.766508
acq_slice,synth_cells,21446
acq_slice,timed_endpoints,27845
acq_slice,wire_length_um,1.3632e+06
acq_top,bench_correlator_width,64
acq_top,bench_realtime_hypotheses,1392
acq_top,bench_workload_end_ns,441658
acq_top,bench_workload_start_ns,68094
acq_top,cell_area_um2,242210
acq_top,core_area_um2,7092036
acq_top,die_area_um2,7.11608e+06
acq_top,excepted_endpoints,3758
acq_top,exceptions,19
acq_top,hold_slack_ns,0.096554
acq_top,hypotheses_per_width,21.75
acq_top,max_delays_ns,48.695
acq_top,period_ns,8.695
acq_top,power_mw,231.449
acq_top,setup_slack_ns,0.766522
acq_top,synth_cells,10802
acq_top,timed_endpoints,17669
acq_top,wire_length_um,1.33004e+06
