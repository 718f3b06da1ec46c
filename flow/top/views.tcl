# fpe_top timing view of one corner, from the routed top

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_$::env(TOP_CELL_CORNER).lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$::env(TOP_SRAM_CORNER).lib
read_liberty $::env(TOP_VIEW_TILE_LIB)
read_db $::env(TOP_DIR)/12_finish.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_VIEW_SPEF)

report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name fpe_top_$::env(TOP_VIEW_CORNER) -cell_name fpe_top $::env(TOP_VIEW)
