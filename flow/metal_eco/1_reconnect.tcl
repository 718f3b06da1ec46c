# fpe_top metal-only ECO: a pair of spare inverters joined into one net of the routed top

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

# The net and the spares
set net_name $::env(METAL_ECO_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "metal eco: net $net_name not found"
}
set spare_names $::env(METAL_ECO_SPARES)
if {[llength $spare_names] != 2} {
  error "metal eco: two spare inverters are needed, given $spare_names"
}

# The net: one driver, loads that are neither clock nor scan pins, no port,
# and none of the spares' own tie nets
if {[string match spare_* $net_name]} {
  error "metal eco: $net_name belongs to the spare cells"
}
if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
  error "metal eco: $net_name is a [$net getSigType] net with [llength [$net getBTerms]] ports, not a plain signal"
}
set drivers {}
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend drivers $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
  set pin [[$iterm getMTerm] getName]
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {SCD SCE}} {
    error "metal eco: $net_name reaches the clock or scan pin [[$iterm getInst] getName]/$pin"
  }
}
if {[llength $drivers] != 1 || [llength $loads] == 0} {
  error "metal eco: $net_name has [llength $drivers] drivers and [llength $loads] loads"
}
set load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]

# The spares: inverters of one cluster, each input on a tie-low net of that
# cluster and each output open
set spares {}
set tie_nets {}
foreach name $spare_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: spare $name not found"
  }
  if {![regexp {^(spare_.+_[0-9]+)_inv_[0-9]+_[0-9]+$} $name -> cluster] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    error "metal eco: $name is a [[$inst getMaster] getName], not a spare inverter"
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set tie [$input getNet]
  if {$tie eq "NULL" || ![string match ${cluster}_tielow_* [$tie getName]]} {
    error "metal eco: input of $name is not on a tie net of its cluster"
  }
  set tie_driver ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set tie_driver [[$iterm getInst] getName]
    }
  }
  if {$tie_driver eq ""} {
    error "metal eco: tie net [$tie getName] of $name has no tie cell"
  }
  if {[$output getNet] ne "NULL"} {
    error "metal eco: output of $name is already on [[$output getNet] getName]"
  }
  lappend spares $inst
  if {$tie ni $tie_nets} {
    lappend tie_nets $tie
  }
}
puts "metal eco: $net_name from [[[lindex $drivers 0] getInst] getName] to [join $load_pins { }];\
  spares $spare_names on [join [lmap tie $tie_nets {$tie getName}] { }]"

# cells as they stand
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# timing before the change
write_corner_parasitics $out_dir/before {slow 1.12 fast 0.88}
report_net_slack $load_pins $report_dir/1_reconnect_slack_before.rpt before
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

# driver, first inverter, second inverter, loads
# The spares and their tie nets are marked do-not-touch against repair, which
# also refuses new connections, so the mark is lifted for the change and set
# again after it.
lassign $spares first second
foreach object [concat $spares $tie_nets] {
  $object setDoNotTouch 0
}
[$first findITerm A] disconnect
[$second findITerm A] disconnect
set middle [odb::dbNet_create $block [$first getName]_y]
set restored [odb::dbNet_create $block [$second getName]_y]
foreach load $loads {
  $load disconnect
  $load connect $restored
}
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $restored
foreach object [concat $spares $tie_nets] {
  $object setDoNotTouch 1
}

# wires of the nets whose pins changed
set touched [concat [list $net] $tie_nets]
foreach changed $touched {
  set wire [$changed getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_names [lmap changed [concat $touched [list $middle $restored]] {$changed getName}]
puts "metal eco: [llength $touched_names] nets to route: [join $touched_names { }]"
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
