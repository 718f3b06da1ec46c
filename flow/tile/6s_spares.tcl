# fpe_tile spare cells: clusters by the control, the accumulators' select and
# overflow and the conversion, tied off and legalized (doc/plan.rst, Spare cells)

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TILE_DIR)/6_detail_place.odb
source flow/spares.tcl
source $::env(TILE_SPARES)

set clusters [::spares::insert]
global_connect
detailed_placement
check_placement -verbose
file mkdir $::env(TILE_DIR)/reports
::spares::check $clusters $::spare_max_um $::env(TILE_DIR)/reports/6s_spares.txt
::spares::hold
report_design_area

write_db $::env(TILE_DIR)/6s_spares.odb
write_def $::env(TILE_DIR)/6s_spares.def
