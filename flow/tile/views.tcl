# fpe_tile timing view of one corner, from the placed tile

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$::env(TILE_CORNER).lib
read_db $::env(TILE_DIR)/6_detail_place.odb
read_sdc $::env(TILE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The tile has no clock tree and no routes yet, so its arcs rest on ideal
# clocks and placement estimates of the wires.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name fpe_tile_$::env(TILE_CORNER) -cell_name fpe_tile $::env(TILE_VIEW)
