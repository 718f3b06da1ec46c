# fpe_top ECO 1: slew, setup and hold repair on the touched nets, and their new wires
#
# Only new cells and the repair's buffers may move; every cell of release 1.1
# keeps its place and size. The nets whose pins changed or moved lose their
# wires and are routed again, and the rest keep theirs.

source flow/top/common.tcl
read_db $::env(ECO_DIR)/1_eco.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set report_dir $::env(ECO_DIR)/reports
set extraction_rules $platform/rcx_patterns.rules

# Release 1.1's cells, from its routed database's netlist
set start_cells [dict create]
set file [open $::env(ECO_START_CELLS)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set start_cells [lindex $line 0] 1
  }
}
close $file

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Cells and connections before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Release 1.1's cells keep their size and place
set kept 0
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    incr kept
  }
}
puts "eco route: $kept cells of release 1.1 kept as they are"

# Nets that the ECO left as they were keep their buffers: the repairs act on
# the new and touched nets only
set start_nets [dict create]
set file [open $::env(ECO_START_NETS)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set start_nets [lindex $line 0] [lrange $line 1 end]
  }
}
close $file
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco route: [llength $held_nets] nets of release 1.1 held"

# Estimates on the routing guides of the untouched nets
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
source $::env(LAYOUT_HOOK_DIR)/extraction_rules.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/2_route_setup_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/2_route_limits_before.rpt

# Repairs: slew, load and fanout of the touched nets, then setup, then hold
repair_design
repair_timing -setup -setup_margin 0.2
set hold_repair_margin 0.1
source $::env(LAYOUT_HOOK_DIR)/hold_repair.tcl

# legalize what the repairs added; nothing else moves
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
set moved 0
foreach inst $locked {
  if {[dict get $cells_before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
    puts "eco route: [$inst getName] was [dict get $cells_before [$inst getName]],\
      is [[$inst getMaster] getName] [$inst getLocation]"
  }
}
if {$moved > 0} {
  error "eco route: $moved cells of release 1.1 moved"
}

# wires of the nets whose pins changed or moved, and of the new nets
set rewired 0
set rewired_names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $start_cells [$inst getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rewired_names $name
    incr rewired
  }
}
set file [open $report_dir/2_route_nets.txt w]
puts $file [join $rewired_names "\n"]
close $file
puts "eco route: $added cells added by the repairs, $rewired nets to route again"
global_route -end_incremental

detailed_route -output_drc $report_dir/2_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# router's own checks
drt::check_drc -output_file $report_dir/2_route_check.rpt
set file [open $report_dir/2_route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set faults [check_wiring]
set antennas [check_antennas -report_file $report_dir/2_route_antennas.rpt]
puts "eco route: $violations violations, $faults wiring faults, $antennas antenna violations"
if {$violations > 0 || $faults > 0} {
  error "the ECO's routes have $violations router violations and $faults wiring faults,\
    listed in $report_dir/2_route_check.rpt"
}
if {$antennas > 0} {
  error "the ECO's routes have $antennas antenna violations, listed in $report_dir/2_route_antennas.rpt"
}
write_db $::env(ECO_DIR)/2_route.odb

# timing on the new wires
source $::env(LAYOUT_HOOK_DIR)/extract_for_timing.tcl
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/2_route_limits.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/2_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/2_route_hold.rpt
puts [format "eco route timing: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
