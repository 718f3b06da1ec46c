# fpe_top spare cells: clusters by the registers, the crossings, the feeders,
# the list control and the broadcast, tied off and legalized
# (doc/plan.rst, Spare cells)

source flow/top/common.tcl
read_db $::env(TOP_DIR)/7_detail_place.odb
source $::env(TOP_DIR)/floorplan_sizes.tcl
source flow/spares.tcl
source $::env(TOP_SPARES)

set clusters [::spares::insert]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
file mkdir $::env(TOP_DIR)/reports
::spares::check $clusters $::spare_max_um $::env(TOP_DIR)/reports/7s_spares.txt
::spares::hold
report_design_area

write_db $::env(TOP_DIR)/7s_spares.odb
write_def $::env(TOP_DIR)/7s_spares.def
