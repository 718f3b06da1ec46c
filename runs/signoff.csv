name,figure,value
fpe_tile,bench_workload_span_cycles,3072
fpe_tile,cell_area_um2,605364
fpe_tile,core_area_um2,1.11096e+06
fpe_tile,die_area_um2,1.12254e+06
fpe_tile,excepted_endpoints,0
fpe_tile,exceptions,6
fpe_tile,hold_slack_ns,0.104765
fpe_tile,period_ns,7.5
fpe_tile,power_mw,49.3397
fpe_tile,setup_slack_ns,0.468416
fpe_tile,synth_cells,33468
fpe_tile,timed_endpoints,30807
fpe_tile,wire_length_um,1.52655e+06
fpe_tile_150,bench_workload_span_cycles,3072
fpe_tile_150,cell_area_um2,609566
fpe_tile_150,core_area_um2,1.11096e+06
fpe_tile_150,die_area_um2,1.12254e+06
fpe_tile_150,excepted_endpoints,0
fpe_tile_150,exceptions,6
fpe_tile_150,hold_slack_ns,0.089571
fpe_tile_150,period_ns,6.666
fpe_tile_150,power_mw,54.9579
fpe_tile_150,setup_slack_ns,0.189031
fpe_tile_150,synth_cells,33996
fpe_tile_150,timed_endpoints,30807
fpe_tile_150,wire_length_um,1.53951e+06
fpe_tile_base2,bench_workload_span_cycles,3072
fpe_tile_base2,cell_area_um2,612692
fpe_tile_base2,core_area_um2,1.11096e+06
fpe_tile_base2,die_area_um2,1.12254e+06
fpe_tile_base2,excepted_endpoints,0
fpe_tile_base2,exceptions,6
fpe_tile_base2,hold_slack_ns,0.097345
fpe_tile_base2,period_ns,7.5
fpe_tile_base2,power_mw,49.0908
fpe_tile_base2,setup_slack_ns,0.561751
fpe_tile_base2,synth_cells,33468
fpe_tile_base2,timed_endpoints,30807
fpe_tile_base2,wire_length_um,1.53481e+06
fpe_tile_base3,bench_workload_span_cycles,3072
fpe_tile_base3,cell_area_um2,594733
fpe_tile_base3,core_area_um2,1.11096e+06
fpe_tile_base3,die_area_um2,1.12254e+06
fpe_tile_base3,excepted_endpoints,0
fpe_tile_base3,exceptions,6
fpe_tile_base3,hold_slack_ns,0.086433
fpe_tile_base3,period_ns,7.5
fpe_tile_base3,power_mw,48.2583
fpe_tile_base3,setup_slack_ns,0.341964
fpe_tile_base3,synth_cells,31835
fpe_tile_base3,timed_endpoints,30501
fpe_tile_base3,wire_length_um,1.51578e+06
fpe_top,bench_backpressure_held_cycles,600
fpe_top,bench_cycles,4278
fpe_top,bench_interactions_per_tile_cycle,1
fpe_top,bench_interactions_per_tile_cycle_backpressure,0.8884
fpe_top,bench_list_ovf_race_clear_delay,1
fpe_top,bench_list_ovf_race_event_slot,776
fpe_top,bench_ovf_race_clear_delay,1
fpe_top,bench_ovf_race_event_slot,32
fpe_top,bench_reset_cross_iterations,276
fpe_top,bench_settings_transfer_ns,90
fpe_top,bench_staged_records,3
fpe_top,bench_status_lag_max_ns,100.1
fpe_top,bench_status_lag_min_ns,47.6
fpe_top,bench_workload_span_cycles,3072
fpe_top,cell_area_um2,252731
fpe_top,core_area_um2,3.80303e+06
fpe_top,die_area_um2,8.43359e+06
fpe_top,excepted_endpoints,200
fpe_top,exceptions,28
fpe_top,hold_slack_ns,0.096544
fpe_top,max_delays_ns,7.5
fpe_top,period_ns,7.5
fpe_top,power_mw,244.318
fpe_top,setup_slack_ns,0.638253
fpe_top,synth_cells,5692
fpe_top,timed_endpoints,21195
fpe_top,wire_length_um,2.19895e+06
fpe_top-eco1,bench_backpressure_held_cycles,600
fpe_top-eco1,bench_cycles,4278
fpe_top-eco1,bench_interactions_per_tile_cycle,1
fpe_top-eco1,bench_interactions_per_tile_cycle_backpressure,0.8884
fpe_top-eco1,bench_list_ovf_race_clear_delay,1
fpe_top-eco1,bench_list_ovf_race_event_slot,776
fpe_top-eco1,bench_ovf_race_clear_delay,1
fpe_top-eco1,bench_ovf_race_event_slot,32
fpe_top-eco1,bench_reset_cross_iterations,276
fpe_top-eco1,bench_settings_transfer_ns,90
fpe_top-eco1,bench_staged_records,3
fpe_top-eco1,bench_status_lag_max_ns,100.1
fpe_top-eco1,bench_status_lag_min_ns,47.6
fpe_top-eco1,bench_workload_span_cycles,3072
fpe_top-eco1,cell_area_um2,262467
fpe_top-eco1,core_area_um2,3.80303e+06
fpe_top-eco1,die_area_um2,8.43359e+06
fpe_top-eco1,excepted_endpoints,392
fpe_top-eco1,exceptions,28
fpe_top-eco1,hold_slack_ns,0.090308
fpe_top-eco1,max_delays_ns,7.5
fpe_top-eco1,period_ns,7.5
fpe_top-eco1,power_mw,245.204
fpe_top-eco1,setup_slack_ns,0.521196
fpe_top-eco1,synth_cells,6020
fpe_top-eco1,timed_endpoints,21992
fpe_top-eco1,wire_length_um,2.24698e+06
fpe_top-eco2,bench_backpressure_held_cycles,600
fpe_top-eco2,bench_cycles,4278
fpe_top-eco2,bench_interactions_per_tile_cycle,1
fpe_top-eco2,bench_interactions_per_tile_cycle_backpressure,0.8884
fpe_top-eco2,bench_list_ovf_race_clear_delay,1
fpe_top-eco2,bench_list_ovf_race_event_slot,776
fpe_top-eco2,bench_ovf_race_clear_delay,1
fpe_top-eco2,bench_ovf_race_event_slot,32
fpe_top-eco2,bench_reset_cross_iterations,276
fpe_top-eco2,bench_settings_transfer_ns,90
fpe_top-eco2,bench_staged_records,3
fpe_top-eco2,bench_status_lag_max_ns,100.1
fpe_top-eco2,bench_status_lag_min_ns,47.6
fpe_top-eco2,bench_workload_span_cycles,3072
fpe_top-eco2,cell_area_um2,264313
fpe_top-eco2,core_area_um2,3.80303e+06
fpe_top-eco2,die_area_um2,8.43359e+06
fpe_top-eco2,excepted_endpoints,392
fpe_top-eco2,exceptions,28
fpe_top-eco2,hold_slack_ns,0.105247
fpe_top-eco2,max_delays_ns,7.5
fpe_top-eco2,period_ns,7.5
fpe_top-eco2,power_mw,243.551
fpe_top-eco2,setup_slack_ns,0.334574
fpe_top-eco2,synth_cells,6030
fpe_top-eco2,timed_endpoints,22002
fpe_top-eco2,wire_length_um,2.23498e+06
fpe_top_150,bench_backpressure_held_cycles,600
fpe_top_150,bench_cycles,4294
fpe_top_150,bench_interactions_per_tile_cycle,1
fpe_top_150,bench_interactions_per_tile_cycle_backpressure,0.8884
fpe_top_150,bench_list_ovf_race_clear_delay,1
fpe_top_150,bench_list_ovf_race_event_slot,690
fpe_top_150,bench_ovf_race_clear_delay,1
fpe_top_150,bench_ovf_race_event_slot,29
fpe_top_150,bench_reset_cross_iterations,276
fpe_top_150,bench_settings_transfer_ns,90
fpe_top_150,bench_staged_records,3
fpe_top_150,bench_status_lag_max_ns,107.6
fpe_top_150,bench_status_lag_min_ns,52.8
fpe_top_150,bench_workload_span_cycles,3072
fpe_top_150,cell_area_um2,263679
fpe_top_150,core_area_um2,3.80303e+06
fpe_top_150,die_area_um2,8.43359e+06
fpe_top_150,excepted_endpoints,392
fpe_top_150,exceptions,28
fpe_top_150,hold_slack_ns,0.098312
fpe_top_150,max_delays_ns,6.666
fpe_top_150,period_ns,6.666
fpe_top_150,power_mw,273.044
fpe_top_150,setup_slack_ns,0.102925
fpe_top_150,synth_cells,6022
fpe_top_150,timed_endpoints,21992
fpe_top_150,wire_length_um,2.22764e+06
fpe_top_150_r17,bench_backpressure_held_cycles,600
fpe_top_150_r17,bench_cycles,4294
fpe_top_150_r17,bench_interactions_per_tile_cycle,1
fpe_top_150_r17,bench_interactions_per_tile_cycle_backpressure,0.8884
fpe_top_150_r17,bench_list_ovf_race_clear_delay,1
fpe_top_150_r17,bench_list_ovf_race_event_slot,690
fpe_top_150_r17,bench_ovf_race_clear_delay,1
fpe_top_150_r17,bench_ovf_race_event_slot,29
fpe_top_150_r17,bench_reset_cross_iterations,276
fpe_top_150_r17,bench_settings_transfer_ns,90
fpe_top_150_r17,bench_staged_records,3
fpe_top_150_r17,bench_status_lag_max_ns,107.6
fpe_top_150_r17,bench_status_lag_min_ns,52.8
fpe_top_150_r17,bench_workload_span_cycles,3072
fpe_top_150_r17,cell_area_um2,263494
fpe_top_150_r17,core_area_um2,3.80303e+06
fpe_top_150_r17,die_area_um2,8.43359e+06
fpe_top_150_r17,excepted_endpoints,392
fpe_top_150_r17,exceptions,28
fpe_top_150_r17,hold_slack_ns,0.102609
fpe_top_150_r17,max_delays_ns,6.666
fpe_top_150_r17,period_ns,6.666
fpe_top_150_r17,power_mw,273.677
fpe_top_150_r17,setup_slack_ns,0.037931
fpe_top_150_r17,synth_cells,6050
fpe_top_150_r17,timed_endpoints,22020
fpe_top_150_r17,wire_length_um,2.24854e+06
fpe_top_base2,bench_backpressure_held_cycles,600
fpe_top_base2,bench_cycles,4278
fpe_top_base2,bench_interactions_per_tile_cycle,1
fpe_top_base2,bench_interactions_per_tile_cycle_backpressure,0.8884
fpe_top_base2,bench_list_ovf_race_clear_delay,1
fpe_top_base2,bench_list_ovf_race_event_slot,776
fpe_top_base2,bench_ovf_race_clear_delay,1
fpe_top_base2,bench_ovf_race_event_slot,32
fpe_top_base2,bench_reset_cross_iterations,276
fpe_top_base2,bench_settings_transfer_ns,90
fpe_top_base2,bench_staged_records,3
fpe_top_base2,bench_status_lag_max_ns,100.1
fpe_top_base2,bench_status_lag_min_ns,47.6
fpe_top_base2,bench_workload_span_cycles,3072
fpe_top_base2,cell_area_um2,264313
fpe_top_base2,core_area_um2,3.80303e+06
fpe_top_base2,die_area_um2,8.43359e+06
fpe_top_base2,excepted_endpoints,392
fpe_top_base2,exceptions,28
fpe_top_base2,hold_slack_ns,0.105247
fpe_top_base2,max_delays_ns,7.5
fpe_top_base2,period_ns,7.5
fpe_top_base2,power_mw,243.539
fpe_top_base2,setup_slack_ns,0.333782
fpe_top_base2,synth_cells,6020
fpe_top_base2,timed_endpoints,21992
fpe_top_base2,wire_length_um,2.23461e+06
fpe_top_base3,bench_backpressure_held_cycles,600
fpe_top_base3,bench_cycles,4278
fpe_top_base3,bench_interactions_per_tile_cycle,1
fpe_top_base3,bench_interactions_per_tile_cycle_backpressure,0.8884
fpe_top_base3,bench_list_ovf_race_clear_delay,1
fpe_top_base3,bench_list_ovf_race_event_slot,776
fpe_top_base3,bench_ovf_race_clear_delay,1
fpe_top_base3,bench_ovf_race_event_slot,32
fpe_top_base3,bench_reset_cross_iterations,276
fpe_top_base3,bench_settings_transfer_ns,90
fpe_top_base3,bench_staged_records,3
fpe_top_base3,bench_status_lag_max_ns,100.1
fpe_top_base3,bench_status_lag_min_ns,47.6
fpe_top_base3,bench_workload_span_cycles,3072
fpe_top_base3,cell_area_um2,252047
fpe_top_base3,core_area_um2,3.80303e+06
fpe_top_base3,die_area_um2,8.43359e+06
fpe_top_base3,excepted_endpoints,392
fpe_top_base3,exceptions,28
fpe_top_base3,hold_slack_ns,0.110801
fpe_top_base3,max_delays_ns,7.5
fpe_top_base3,period_ns,7.5
fpe_top_base3,power_mw,240.383
fpe_top_base3,setup_slack_ns,0.607567
fpe_top_base3,synth_cells,5807
fpe_top_base3,timed_endpoints,20711
fpe_top_base3,wire_length_um,2.20071e+06
fpe_top_r17,bench_backpressure_held_cycles,600
fpe_top_r17,bench_cycles,4278
fpe_top_r17,bench_interactions_per_tile_cycle,1
fpe_top_r17,bench_interactions_per_tile_cycle_backpressure,0.8884
fpe_top_r17,bench_list_ovf_race_clear_delay,1
fpe_top_r17,bench_list_ovf_race_event_slot,776
fpe_top_r17,bench_ovf_race_clear_delay,1
fpe_top_r17,bench_ovf_race_event_slot,32
fpe_top_r17,bench_reset_cross_iterations,276
fpe_top_r17,bench_settings_transfer_ns,90
fpe_top_r17,bench_staged_records,3
fpe_top_r17,bench_status_lag_max_ns,100.1
fpe_top_r17,bench_status_lag_min_ns,47.6
fpe_top_r17,bench_workload_span_cycles,3072
fpe_top_r17,cell_area_um2,251801
fpe_top_r17,core_area_um2,3.80303e+06
fpe_top_r17,die_area_um2,8.43359e+06
fpe_top_r17,excepted_endpoints,392
fpe_top_r17,exceptions,28
fpe_top_r17,hold_slack_ns,0.088461
fpe_top_r17,max_delays_ns,7.5
fpe_top_r17,period_ns,7.5
fpe_top_r17,power_mw,240.803
fpe_top_r17,setup_slack_ns,0.525527
fpe_top_r17,synth_cells,5830
fpe_top_r17,timed_endpoints,20739
fpe_top_r17,wire_length_um,2.19633e+06
