# fpe_tile timing view of one corner, from the routed tile

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$::env(TILE_CORNER).lib
read_db $::env(TILE_DIR)/10_finish.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TILE_VIEW_SPEF)

report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name fpe_tile_$::env(TILE_CORNER) -cell_name fpe_tile $::env(TILE_VIEW)
