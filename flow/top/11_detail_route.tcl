# fpe_top detailed route

source flow/top/common.tcl
read_db $::env(TOP_DIR)/10_global_route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
source $::env(LAYOUT_HOOK_DIR)/extraction_rules.tcl

# route
set report_dir $::env(TOP_DIR)/reports
detailed_route -output_drc $report_dir/11_detail_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# router's own checks
drt::check_drc -output_file $report_dir/11_detail_route_check.rpt
set file [open $report_dir/11_detail_route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set faults [check_wiring]
set antennas [check_antennas -report_file $report_dir/11_detail_route_antennas.rpt]
puts "detailed route: $violations violations, $faults wiring faults, $antennas antenna violations"
if {$violations > 0 || $faults > 0} {
  error "the routed top has $violations router violations and $faults wiring faults,\
    listed in $report_dir/11_detail_route_check.rpt"
}
if {$antennas > 0} {
  error "the routed top has $antennas antenna violations, listed in $report_dir/11_detail_route_antennas.rpt"
}

# The database is written ahead of the extraction, which drops the router's patches.
write_db $::env(TOP_DIR)/11_detail_route.odb

# timing on extracted wires
source $::env(LAYOUT_HOOK_DIR)/extract_for_timing.tcl
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_wire_length -summary -detailed_route
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/11_detail_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/11_detail_route_hold.rpt
