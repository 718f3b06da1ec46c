name,figure,value
fpe_tile,bench_backpressure_held_cycles,600
fpe_tile,bench_cycles,4278
fpe_tile,bench_interactions_per_tile_cycle,1
fpe_tile,bench_interactions_per_tile_cycle_backpressure,0.8884
fpe_tile,bench_list_ovf_race_clear_delay,1
fpe_tile,bench_list_ovf_race_event_slot,776
fpe_tile,bench_ovf_race_clear_delay,1
fpe_tile,bench_ovf_race_event_slot,32
fpe_tile,bench_reset_cross_iterations,276
fpe_tile,bench_settings_transfer_ns,90
fpe_tile,bench_staged_records,3
fpe_tile,bench_workload_span_cycles,3072
fpe_tile,cell_area_um2,588767
fpe_tile,core_area_um2,1.11096e+06
fpe_tile,die_area_um2,1.12254e+06
fpe_tile,excepted_endpoints,0
fpe_tile,exceptions,6
fpe_tile,hold_slack_ns,0.027224
fpe_tile,period_ns,7.5
fpe_tile,power_mw,43.7928
fpe_tile,setup_slack_ns,0.501354
fpe_tile,synth_cells,32273
fpe_tile,timed_endpoints,30471
fpe_tile,wire_length_um,1.49188e+06
