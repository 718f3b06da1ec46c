# fpe_tile floorplan: core from the netlist's area, pins on the south edge

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(TILE_NETLIST)
link_design fpe_tile
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
source flow/scan_swap.tcl

# cell area with scan flops in
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set scan_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flops
  }
}

# core size
# The width is shared with the top, whose row of four tiles it sets. The
# height was the whole number of rows nearest to 50% utilization until the
# outline was frozen, and is the frozen row count since.
source flow/outline.tcl
set site_width 0.48
set row_height 3.78
set core_width [expr {$tile_width_sites * $site_width}]
set target_utilization 0.50
set rows_at_target [expr {round(($cell_area + $scan_growth) / $target_utilization / $core_width / $row_height)}]
set rows $tile_rows
set core_height [expr {$rows * $row_height}]

# die with a small margin and no ring, since the top joins the Metal4 straps from Metal5
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: %d cells, %d flops, cell area %.0f um2, scan growth %.0f um2" \
  [llength [$block getInsts]] $flops $cell_area $scan_growth]
puts [format "floorplan: core %.2f x %.2f um (%d rows, %d at 50%%), die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $rows $rows_at_target $die_width $die_height \
  [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height)}]]

# tracks
# Every layer takes the cells' pin grid of 0.48 um columns and 0.42 um rows,
# which the kit's alternating pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set_routing_layers -signal Metal2-Metal4

# pins
# All pins face the top's logic on the south edge. Nodes enter in the middle,
# in bit order, under the displacement stage. Targets and results sit to the
# east beside the accumulators, clock, reset and scan to the west.
# The edge is too short for 326 pins on one layer at four tracks apart, so
# slots two tracks apart alternate between Metal2 and Metal4, and each layer
# still keeps four tracks between its pins.
proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}
set node_pins [concat {nd_valid nd_first nd_last} [bus nd_data 208]]
set control_pins {ck_core rst_n scan_en scan_mode}
set scan_pins [concat [bus scan_in 4] [bus scan_out 4]]
set target_pins [concat tl_valid [bus tl_word 2] [bus tl_data 32]]
set result_pins [concat {rs_valid rs_ready rs_last rs_ovf} [bus rs_data 64]]

# Each pin has the layers' least width and, at 0.72 um, their least area.
set pin_layers {Metal2 Metal4}
set pin_size {0.20 0.72}
set slot_pitch [expr {2 * $site_width}]
set group_gap 8
proc place_pin_row {ports slot} {
  global pin_layers pin_size slot_pitch
  foreach port $ports {
    place_pin -pin_name $port -layer [lindex $pin_layers [expr {$slot % 2}]] -pin_size $pin_size \
      -location [list [expr {$slot * $slot_pitch}] [expr {[lindex $pin_size 1] / 2}]]
    incr slot
  }
}

set node_slot [expr {round(($die_width / $slot_pitch - [llength $node_pins]) / 2)}]
set control_slot [expr {$node_slot - $group_gap - [llength $control_pins]}]
set first_slot [expr {$control_slot - $group_gap - [llength $scan_pins]}]
set target_slot [expr {$node_slot + [llength $node_pins] + $group_gap}]
set result_slot [expr {$target_slot + [llength $target_pins] + $group_gap}]
set last_slot [expr {$result_slot + [llength $result_pins] - 1}]
if {$first_slot < 1 || ($last_slot + 1) * $slot_pitch > $die_width} {
  error [format "floorplan: the pins need %.2f um of the south edge, which is %.2f um long" \
    [expr {($last_slot - $first_slot + 3) * $slot_pitch}] $die_width]
}
place_pin_row $scan_pins $first_slot
place_pin_row $control_pins $control_slot
place_pin_row $node_pins $node_slot
place_pin_row $target_pins $target_slot
place_pin_row $result_pins $result_slot

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports without a pin, such as [lindex $unplaced 0]"
}
puts [format "floorplan: %d pins from %.2f to %.2f um on %s" [llength [$block getBTerms]] \
  [expr {$first_slot * $slot_pitch}] [expr {$last_slot * $slot_pitch}] [join $pin_layers " and "]]

write_db $::env(TILE_DIR)/1_floorplan.odb
