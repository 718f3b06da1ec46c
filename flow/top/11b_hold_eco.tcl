# fpe_top hold repair, and the grade's setup repair, on the extracted wires of the routed top

source flow/top/common.tcl
read_db $::env(TOP_DIR)/11_detail_route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set report_dir $::env(TOP_DIR)/reports

# Parasitics by corner, scaled as at the finish
proc read_corner_parasitics {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set nominal $::env(TOP_DIR)/11b_hold_eco_nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  file delete $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(TOP_DIR)/11b_hold_eco_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# timing before the repair
read_corner_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/11b_hold_eco_hold_before.rpt
set setup_before [sta::worst_slack -max]
set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]

# cells and connections before the repair
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# hold repair
# The clock tree stage repairs hold to 0.15 ns on placement estimates, which
# overstate the load of the short nets into the SRAMs' write data, and the
# routed top keeps about 0.03 ns of it there at the fast corner. Only the
# ends under 0.1 ns are padded, because padding every end near the margin as
# well took 412 buffers and 0.23 ns of setup at the slow corner.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# setup repair on the extracted wires
# At 6.666 ns the routed wires of a few long control nets (the replay state
# into the result unloader's select, inv_1 cells on 1 mm and more) cost more
# than the tree stage's margin, so the grade sizes and buffers them here.
set route_setup_margin [setting route_setup_margin ""]
if {$route_setup_margin ne ""} {
  repair_timing -setup -setup_margin $route_setup_margin
  report_worst_slack -max
}

set hold_repair_margin 0.1
source $::env(LAYOUT_HOOK_DIR)/hold_repair.tcl

# legalize the new and resized cells only
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed or moved
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
      set touched 1
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
}
puts "hold repair: $added cells added, $resized resized, $rewired nets to route again"
global_route -end_incremental

# route the touched nets
detailed_route -output_drc $report_dir/11b_hold_eco_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# router's own checks
drt::check_drc -output_file $report_dir/11b_hold_eco_check.rpt
set file [open $report_dir/11b_hold_eco_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set faults [check_wiring]
set antennas [check_antennas -report_file $report_dir/11b_hold_eco_antennas.rpt]
puts "hold repair route: $violations violations, $faults wiring faults, $antennas antenna violations"
if {$violations > 0 || $faults > 0} {
  error "the repaired top has $violations router violations and $faults wiring faults,\
    listed in $report_dir/11b_hold_eco_check.rpt"
}
if {$antennas > 0} {
  error "the repaired top has $antennas antenna violations, listed in $report_dir/11b_hold_eco_antennas.rpt"
}

# The database and the DEF for the antenna check are written ahead of the
# extraction, as after the detailed route.
write_db $::env(TOP_DIR)/11b_hold_eco.odb
write_def $::env(TOP_DIR)/11b_hold_eco.def

# timing on the new wires
# The repair must leave setup met and no new slew, load or fanout violation.
read_corner_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/11b_hold_eco_limits.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/11b_hold_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/11b_hold_eco_hold.rpt
set setup_after [sta::worst_slack -max]
set limits_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
puts [format "hold repair timing: setup %.3f to %.3f ns, hold %.3f ns, limit violations %d to %d" \
  $setup_before $setup_after [sta::worst_slack -min] $limits_before $limits_after]
if {($setup_after < 0 && $setup_after < $setup_before) || $limits_after > $limits_before} {
  file delete $::env(TOP_DIR)/11b_hold_eco.odb
  error "the hold repair broke setup or a slew, load or fanout limit, listed in\
    $report_dir/11b_hold_eco_setup.rpt and $report_dir/11b_hold_eco_limits.rpt"
}
