# fpe_top repair and detailed placement, with the DEF for the early sign-off

source flow/top/common.tcl
read_db $::env(TOP_DIR)/6_scan_stitch.odb
read_top_constraints
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5

# slew, load and fanout; this also buffers scan_en and the broadcast
estimate_parasitics -placement
repair_design
global_connect

# setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report_dir $::env(TOP_DIR)/reports
file mkdir $report_dir
check_constrained $report_dir/7_unconstrained.rpt 1
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 3 > $report_dir/7_detail_place_timing.rpt
report_checks -path_delay max -slack_max -0.375 -group_path_count 1000 -format end > $report_dir/7_detail_place_failing.rpt

write_db $::env(TOP_DIR)/7_detail_place.odb
write_def $::env(TOP_DIR)/7_detail_place.def
