# fpe_top metal-only ECO: the cuts and joins of a change file on the routed top

source flow/top/common.tcl
read_db $::env(METAL_ECO_START_DB)
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set out_dir $::env(METAL_ECO_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Parasitics by corner, scaled as at the finish
# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast one 12% less.
proc write_corner_parasitics {prefix corners} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set nominal ${prefix}_nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  file delete $nominal
  foreach {corner scale} $corners {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

# Slack through the loads of the changed net, at both corners
proc report_net_slack {load_pins report_file label} {
  set pins [get_pins $load_pins]
  set file [open $report_file w]
  close $file
  set figures {}
  foreach corner {slow fast} {
    foreach kind {max min} {
      report_checks -through $pins -path_delay $kind -corner $corner -digits 3 >> $report_file
      set path [lindex [find_timing_paths -through $pins -path_delay $kind -corner $corner] 0]
      lappend figures [format "%s %s %.3f ns" $corner [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
  }
  puts "metal eco: slack $label: [join $figures {, }]"
}

# The change file
# Lines: cut INSTANCE PIN NET, join INSTANCE PIN NET. Cuts come first, and a
# join makes its net where it does not exist.
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal eco: instance $name not found"
  }
  return $inst
}
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

set cuts {}
set joins {}
set file [open $::env(METAL_ECO_CHANGES)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4 || [lindex $fields 0] ni {cut join}} {
    error "metal eco: unparsed change: $line"
  }
  lassign $fields action instance pin net_name
  if {$action eq "cut"} {
    if {[llength $joins] > 0} {
      error "metal eco: cut after a join: $line"
    }
    lappend cuts [list $instance $pin $net_name]
  } else {
    lappend joins [list $instance $pin $net_name]
  }
}
close $file
if {[llength $joins] == 0} {
  error "metal eco: no join in $::env(METAL_ECO_CHANGES)"
}

# cells as they stand
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# pins of the change, and the function's pins that the joins feed
set touched_insts {}
set load_pins {}
foreach change [concat $cuts $joins] {
  lassign $change instance pin
  set inst [find_instance $block $instance]
  if {[$inst findITerm $pin] eq "NULL"} {
    error "metal eco: $instance has no pin $pin"
  }
  if {$inst ni $touched_insts} {
    lappend touched_insts $inst
  }
}
foreach change $joins {
  lassign $change instance pin
  set iterm [[find_instance $block $instance] findITerm $pin]
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && $pin ni {SCD SCE}} {
    lappend load_pins "[[$iterm getInst] getName]/$pin"
  }
}

# timing before the change
write_corner_parasitics $out_dir/before {slow 1.12 fast 0.88}
set existing_loads [lmap pin $load_pins {expr {[string match spare_* $pin] ? [continue] : $pin}}]
if {[llength $existing_loads] > 0} {
  report_net_slack $existing_loads $report_dir/1_reconnect_slack_before.rpt before
}
foreach corner {slow fast} {
  file delete $out_dir/before_$corner.spef
}

# layers and room for the router, as at the top's routes
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# The spares, their tie nets and the clock nets are marked do-not-touch
# against repair, which also refuses new connections, so the marks are lifted
# for the change and set again after it.
set touched_nets {}
set marked {}
foreach change $cuts {
  lassign $change instance pin net_name
  set iterm [[find_instance $block $instance] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [[find_net $block $net_name] getName]} {
    error "metal eco: $instance/$pin is not on $net_name"
  }
  if {$net ni $touched_nets} {
    lappend touched_nets $net
  }
}
foreach object [concat $touched_insts $touched_nets] {
  if {[$object isDoNotTouch]} {
    lappend marked $object
    $object setDoNotTouch 0
  }
}
foreach change $cuts {
  lassign $change instance pin
  [[find_instance $block $instance] findITerm $pin] disconnect
}
set created {}
foreach change $joins {
  lassign $change instance pin net_name
  set net [find_net $block $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  } elseif {[$net isDoNotTouch]} {
    lappend marked $net
    $net setDoNotTouch 0
  }
  set iterm [[find_instance $block $instance] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal eco: $instance/$pin is still on [[$iterm getNet] getName]"
  }
  $iterm connect $net
  if {$net ni $touched_nets} {
    lappend touched_nets $net
  }
}
foreach object $marked {
  $object setDoNotTouch 1
}

# Every touched net keeps one driver and at most 8 loads. A tie net that lost
# all its loads stays on its tie cell without a wire, so that the tie keeps
# its connection, as an unused spare's output keeps none.
set emptied_nets {}
foreach net $touched_nets {
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
  if {$loads == 0 && $drivers == 1 && [string match spare_*_tie* [$net getName]]} {
    lappend emptied_nets [$net getName]
    continue
  }
  if {$drivers != 1 || $loads == 0 || $loads > 8} {
    error "metal eco: [$net getName] has $drivers drivers and $loads loads after the change"
  }
}

# No input of a touched cell may be left open.
foreach inst $touched_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
puts "metal eco: [llength $cuts] cuts and [llength $joins] joins on [llength $touched_insts] cells;\
  new nets [join $created { }]; tie nets without loads: [join $emptied_nets { }]"

# wires of the nets whose pins changed
foreach changed $touched_nets {
  set wire [$changed getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_names [lmap changed $touched_nets {$changed getName}]
puts "metal eco: [llength $touched_names] nets to route: [join $touched_names { }]"
set file [open $report_dir/1_reconnect_nets.txt w]
puts $file [join $touched_names "\n"]
close $file
global_route -end_incremental

detailed_route -output_drc $report_dir/1_reconnect_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# No cell may be added, removed, moved, resized or unfixed.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed_cells "$name added"
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed_cells "$name was [dict get $cells_before $name], is [cell_state $inst]"
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  lappend changed_cells "$name removed"
}
if {[llength $changed_cells] > 0} {
  puts [join [lrange $changed_cells 0 19] "\n"]
  error "metal eco: [llength $changed_cells] cells added, removed or changed"
}

# router's own checks
drt::check_drc -output_file $report_dir/1_reconnect_check.rpt
set file [open $report_dir/1_reconnect_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set faults [check_wiring]
set antennas [check_antennas -report_file $report_dir/1_reconnect_antennas.rpt]
puts "metal eco route: $violations violations, $faults wiring faults, $antennas antenna violations"
if {$violations > 0 || $faults > 0} {
  error "the changed top has $violations router violations and $faults wiring faults,\
    listed in $report_dir/1_reconnect_check.rpt"
}
if {$antennas > 0} {
  error "the changed top has $antennas antenna violations, listed in $report_dir/1_reconnect_antennas.rpt"
}

# hand-off views
# The database and DEF are written ahead of the extraction, which drops the
# router's patches. The fill stays as the start placed it.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $out_dir/1_reconnect.odb
write_def $out_dir/fpe_top.def
write_verilog -remove_cells $fillers $out_dir/fpe_top.v
# The SRAM's GDS holds its bit-cell kit's edge, corner and tap cells empty,
# as the kit ships them.
set gds_tech $platform/sg13g2.lyt
set gds_cells [list $platform/gds/sg13g2_stdcell.gds $sram_views/gds/$sram_master.gds $::env(TILE_GDS)]
set gds_allow_empty {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set gds_file $out_dir/fpe_top.gds
source $::env(LAYOUT_HOOK_DIR)/write_gds.tcl

# parasitics by corner, and timing on the new wires
write_corner_parasitics $out_dir/fpe_top {slow 1.12 typ 1.0 fast 0.88}
report_net_slack $load_pins $report_dir/1_reconnect_slack_after.rpt after
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/1_reconnect_limits.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/1_reconnect_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/1_reconnect_hold.rpt
puts [format "metal eco timing: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
