# fpe_top global route on Metal2 to Metal5, with antenna diodes at the tiles' edges

source flow/top/common.tcl
read_db $::env(TOP_DIR)/9_cts.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
source $::env(LAYOUT_HOOK_DIR)/extraction_rules.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# tile input gates on every layer
# The tile's abstract states each input's gate area on the layer where the
# tile's wiring reaches the gate (mostly Metal4), and the router then counts
# no gate below that layer, while sign-off's check counts it on every layer.
# The gate areas are restated without a layer, and the tile's own ratios are
# read back from the abstract because the new model starts empty.
set tile_ratios [dict create]
set lef [open $::env(TILE_LEF)]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*ANTENNAMAX(AREA|SIDEAREA|CUT)CAR\s+(\S+)\s+LAYER\s+(\S+)} $line -> kind value layer]} {
    dict lappend tile_ratios $pin [list $kind $value $layer]
  }
}
close $lef
set restated 0
foreach mterm [[[ord::get_db] findMaster $tile_master] getMTerms] {
  if {![$mterm hasDefaultAntennaModel] || [$mterm getIoType] ne "INPUT"} {
    continue
  }
  set gate_areas [[$mterm getDefaultAntennaModel] getGateArea]
  if {[llength $gate_areas] == 0} {
    continue
  }
  set model [$mterm createDefaultAntennaModel]
  foreach entry $gate_areas {
    $model addGateAreaEntry [lindex $entry 0] NULL
  }
  if {[dict exists $tile_ratios [$mterm getName]]} {
    foreach ratio [dict get $tile_ratios [$mterm getName]] {
      lassign $ratio kind value layer
      set layer [[$block getTech] findLayer $layer]
      switch $kind {
        AREA {$model addMaxAreaCAREntry $value $layer}
        SIDEAREA {$model addMaxSideAreaCAREntry $value $layer}
        CUT {$model addMaxCutCAREntry $value $layer}
      }
    }
  }
  incr restated
}
puts "tile inputs with gates on every layer: $restated"

# antenna diodes at the tiles' edges
# The tile's abstract gives only summary antenna values for its pins, while
# the GDS holds the tile's gates and drivers. Every tile input gets a diode
# beside its pin, and every gate that a tile output drives gets one beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y {group NULL}} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master tile_antenna_$::diodes]
  incr ::diodes
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}
foreach tile [instances_of $tile_master] {
  set outline [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # beside the pin, just outside the edge it sits on
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gaps [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
        [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
      set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
      set step [expr {4 * $dbu}]
      switch $side {
        0 {set y [expr {[$outline yMin] - $step}]}
        1 {set y [expr {[$outline yMax] + $step}]}
        2 {set x [expr {[$outline xMin] - $step}]}
        3 {set x [expr {[$outline xMax] + $step}]}
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        # a gate inside a fence takes its diode into the fence
        lassign [$inst getLocation] x y
        add_diode $net $x $y [$inst getGroup]
      }
    }
  }
}
puts "tile edge antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# layers and room for the detailed router, as at the first global route
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set report_dir $::env(TOP_DIR)/reports
file delete $report_dir/10_congestion.rpt
set global_route_options [list -allow_congestion -congestion_iterations 200 -critical_nets_percentage 0 \
  -congestion_report_file $report_dir/10_congestion.rpt -verbose]
source $::env(LAYOUT_HOOK_DIR)/global_route.tcl

# antennas of the top's own nets
set repaired [repair_antennas sg13g2_antennanp -ratio_margin 30]
puts "antenna repair: [llength $repaired] diodes"
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/10_global_route_antennas.rpt

# reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_wire_length -summary -global_route
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/10_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/10_global_route_hold.rpt

write_db $::env(TOP_DIR)/10_global_route.odb
