name,figure,value
scar,bench_after_bist_beats_checked,160
scar,bench_after_bist_frames_checked,10
scar,bench_after_bist_frames_lost,0
scar,bench_after_bist_measured_cycles,39450
scar,bench_after_bist_ready_low_cycles,0
scar,bench_after_bist_ready_low_percent,0
scar,bench_beat_latency_cycles,11
scar,bench_bist_end_ns,208187
scar,bench_bist_irq_after_start_cycles,10331
scar,bench_bist_start_ns,139175
scar,bench_bist_test_mode_first_address,95
scar,bench_frame_latency_cycles,1031
scar,bench_refit_cycles,34895
scar,bench_solver_lanes,1
scar,bench_workload_beats_checked,160
scar,bench_workload_frames_checked,10
scar,bench_workload_frames_lost,0
scar,bench_workload_measured_cycles,39450
scar,bench_workload_ready_low_cycles,13194
scar,bench_workload_ready_low_percent,33.4
scar,cell_area_um2,2.13607e+06
scar,core_area_um2,4.72178e+06
scar,die_area_um2,4.89694e+06
scar,die_aspect,1.7
scar,excepted_endpoints,16538
scar,exceptions,10
scar,hold_slack_ns,0.062568
scar,max_delays_ns,46.6667
scar,period_ns,6.6667
scar,power_mw,40.769
scar,refit_lane_cycles,35445
scar,setup_slack_ns,0.354248
scar,synth_cells,94237
scar,timed_endpoints,94962
scar,wire_length_um,8.08696e+06
scar-eco,bench_beat_latency_cycles,11
scar-eco,bench_frame_latency_cycles,1031
scar-eco,bench_refit_cycles,34894
scar-eco,bench_solver_lanes,1
scar-eco,bench_workload_beats_checked,160
scar-eco,bench_workload_frames_checked,10
scar-eco,bench_workload_frames_lost,0
scar-eco,bench_workload_measured_cycles,39450
scar-eco,bench_workload_ready_low_cycles,13194
scar-eco,bench_workload_ready_low_percent,33.4
scar-eco,cell_area_um2,2.0669e+06
scar-eco,core_area_um2,4.72178e+06
scar-eco,die_area_um2,4.89694e+06
scar-eco,die_aspect,1.7
scar-eco,excepted_endpoints,14378
scar-eco,exceptions,10
scar-eco,hold_slack_ns,0.041512
scar-eco,max_delays_ns,47.8125
scar-eco,period_ns,7.8125
scar-eco,power_mw,62.5681
scar-eco,refit_lane_cycles,35445
scar-eco,setup_slack_ns,0.385955
scar-eco,synth_cells,94639
scar-eco,timed_endpoints,84304
scar-eco,wire_length_um,7.94763e+06
