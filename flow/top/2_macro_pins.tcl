# fpe_top macro and pin placement: the tile row, one SRAM column of pin-facing pairs, pins on the L's edges

source flow/top/common.tcl
read_db $::env(TOP_DIR)/1_floorplan.odb
source $::env(TOP_DIR)/floorplan_sizes.tcl
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Tiles reach the die's edge, outside the core, which place_macro refuses.
proc place_at {inst x y orientation} {
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error "macros: [$inst getName] lands at [$box xMin] [$box yMin], not at $x $y"
  }
}

# Index of an instance from the generate label in its name
proc generate_index {inst label} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp "${label}\\\[(\\d+)\\\]" $name -> index]} {
    error "macros: no $label index in $name"
  }
  return $index
}

# Tiles in one row over the strip, pins south, at the frozen origins. Tile 0
# stands over the corner region and tile 3, the far tile, at the left end.
source flow/outline.tcl
set row_y [expr {$corner_height + $strip}]
foreach inst [instances_of $tile_master] {
  set index [generate_index $inst g_tile]
  place_at $inst {*}[lindex $tile_origins $index] R0
}

# channels between tiles carry wires only
for {set gap 1} {$gap < 4} {incr gap} {
  set x [expr {$gap * $tile_pitch - $channel}]
  odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}] \
    [expr {round(($x + $channel) * $dbu)}] [expr {round(($row_y + $tile_height) * $dbu)}]
}

# SRAM column. Pair p holds word slice p of both banks: bank 0 on top in R0,
# bank 1 below it in MX, pins facing the channel between them. The two macros
# of a pair take the same write data at the same x, and the channel holds the
# pair's capture flops, so a slice's wiring stays in its channel. Slice 0
# stands at the top, nearest the strip; slice 3 carries only 16 broadcast bits.
set y $column_top
set pairs [dict create]
foreach inst [instances_of $sram_master] {
  dict set pairs [generate_index $inst g_macro] [generate_index $inst g_bank] $inst
}
for {set slice 0} {$slice < 4} {incr slice} {
  set y [expr {$y - $sram_height}]
  place_at [dict get $pairs $slice 0] $column_x $y R0
  set y [expr {$y - $sram_channel - $sram_height}]
  place_at [dict get $pairs $slice 1] $column_x $y MX
  set y [expr {$y - $sram_back}]
}
set column_bottom [expr {$y + $sram_back}]
if {$column_bottom < $sram_halo - 0.001} {
  error "macros: the column reaches below the die, to $column_bottom um"
}
puts [format "macros: SRAM column at x %.2f from y %.2f to %.2f, channels %.2f, corridor %.2f um" \
  $column_x $column_bottom $column_top $sram_channel $corridor]

# The slit between the column and the notch is too narrow for the wires that
# it would draw, so it is closed up to Metal4 like the macros beside it, and
# to cells, which would be reached only through the channels.
set slit [lmap value [list $notch_width 0 $column_x $column_top] {expr {round($value * $dbu)}}]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$slit
}
odb::dbBlockage_create $block {*}$slit

# Rows: none under a macro or in a channel between tiles, and none in the
# slit between the column and the notch, which is too short to use.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0
set channel_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    lappend channel_boxes [$blockage getBBox]
  }
}
set row_min [expr {round(4 * $sram_halo * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box dx] < $row_min} {
    odb::dbRow_destroy $row
    continue
  }
  foreach box $channel_boxes {
    if {[$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax] &&
        [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Ports whose names match any of the patterns, in bit order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Node ingest and ck_core on the notch's top edge, westward from a point
# node_offset short of the inner corner, all within node_reach of it; fixed,
# so that the controller in the notch finds them where the plan puts them.
# The corner itself is left to the wires that turn there between the strip
# and the corner region.
set node_ports [concat {ck_core rst_core_n node_valid node_ready node_last} [ports_matching {node_data*}]]
set node_pitch [expr {6 * $site_width}]
set node_reach 300.0
set node_offset [grid_down [expr {($node_reach - [llength $node_ports] * $node_pitch) / 2}] $site_width]
set x [expr {$notch_width - $node_offset}]
foreach port $node_ports {
  place_pin -pin_name $port -layer Metal4 -location [list $x [expr {$notch_height + 1.0}]] -pin_size {0.30 2.0}
  set x [expr {$x - $node_pitch}]
}

# Each node pin must stand on the edge and reach no further. The floorplan
# keeps the notch's Metal4 obstruction one spacing below the edge for them.
set edge_y [expr {round($notch_height * $dbu)}]
set reach_x [expr {round(($notch_width - $node_reach) * $dbu)}]
foreach port $node_ports {
  foreach pin [[$block findBTerm $port] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != $edge_y || [$box xMin] < $reach_x || [$box xMax] > round($notch_width * $dbu) ||
          [[$box getTechLayer] getName] ne "Metal4"} {
        error "pins: $port lies at ([$box xMin], [$box yMin]), not on the notch's top edge"
      }
    }
  }
}
puts [format "pins: %d node pins from x %.2f to %.2f on the notch's top edge" \
  [llength $node_ports] [expr {$x + $node_pitch}] [expr {$notch_width - $node_offset}]]

# The rest on the right edge, the long outer edge, beside the corridor and
# the strip, by interface from south to north: AHB-Lite beside the registers
# at the corridor's foot, then targets and results, and scan nearest the
# tiles' chains in the strip.
set groups [list \
  [ports_matching {ck_fab rst_fab_n ahb_*}] \
  [ports_matching {tgt_*}] \
  [ports_matching {res_*}] \
  [ports_matching {scan_*}]]
set placed [concat $node_ports {*}$groups]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "pins: port [$bterm getName] belongs to no interface"
  }
}
# A grade that keeps another release's pins takes each one's layer and shape
# from that release's abstract, so that chip integration sees the same pins.
set pin_reference ""
if {[info exists ::env(TOP_PIN_REFERENCE)]} {
  set pin_reference $::env(TOP_PIN_REFERENCE)
}
if {$pin_reference ne ""} {
  set edge_ports [concat {*}$groups]
  set shapes [dict create]
  set channel [open $pin_reference]
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN (\S+)\s*$} $line -> name]} {
      set layer ""
    } elseif {$name ne "" && [regexp {^\s*LAYER (\S+) ;\s*$} $line -> layer]} {
    } elseif {$name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*END (\S+)\s*$} $line -> ended] && $ended eq $name} {
      set name ""
    }
  }
  close $channel
  set placed_count 0
  foreach name $edge_ports {
    if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
      error "pins: $name is not one rectangle in $pin_reference"
    }
    lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed_count
  }
  if {$placed_count != [llength [concat {*}$groups]]} {
    error "pins: $placed_count of [llength [concat {*}$groups]] edge pins found in $pin_reference"
  }
  puts "pins: $placed_count edge pins as in $pin_reference"
} else {
  set pin_count [llength [concat {*}$groups]]
  set edge_margin 20.0
  set span_low $edge_margin
  set span_high [expr {$corner_height + $strip - $edge_margin}]
  set span [expr {$span_high - $span_low}]
  foreach group $groups {
    set span_next [expr {$span_low + $span * [llength $group] / $pin_count}]
    set_io_pin_constraint -pin_names $group -region [format "right:%.2f-%.2f" $span_low $span_next]
    set span_low $span_next
  }
  place_pins -ver_layers {Metal2 Metal4} -hor_layers Metal3 -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude top:* -exclude bottom:* \
    -exclude [format "right:0-%.2f" $edge_margin] \
    -exclude [format "right:%.2f-%.2f" $span_high $die_height]
}

# strip edge over the notch
# A later base closes the strip's lowest rows west of the node pins to cells.
# Repair buffers on the tiles' long wires, placed on a straight line across
# the notch, were legalized onto those rows, and the wires then ran along the
# notch's edge into the node pins' corner.
set edge_height [setting notch_edge_height 0.0]
if {$edge_height > 0} {
  set node_low inf
  foreach bterm [$block getBTerms] {
    if {[string match node_* [$bterm getName]]} {
      set node_low [expr {min($node_low, [[[lindex [$bterm getBPins] 0] getBBox] xMin])}]
    }
  }
  set edge [list 0 [expr {round($corner_height * $dbu)}] [expr {$node_low - round(20 * $dbu)}] \
    [expr {round(($corner_height + $edge_height) * $dbu)}]]
  odb::dbBlockage_create $block {*}$edge
  puts [format "strip edge: no cells up to %.2f um, west of %.2f um" [expr {$corner_height + $edge_height}] \
    [expr {double([lindex $edge 2]) / $dbu}]]
}

# band edge over the SRAM column
# Likewise the band's lowest rows over the column, up to the corridor: repair
# buffers on the record data from the node port were legalized onto them and
# ran their wires along the column's top edge into the rise lane.
set column_edge [setting column_edge_height 0.0]
if {$column_edge > 0} {
  set edge [lmap value [list $notch_width $column_top [expr {$die_width - $corridor + $sram_halo}] \
    [expr {$column_top + $column_edge}]] {expr {round($value * $dbu)}}]
  odb::dbBlockage_create $block {*}$edge
  puts [format "band edge: no cells up to %.2f um over the SRAM column" [expr {$column_top + $column_edge}]]
}

write_db $::env(TOP_DIR)/2_macro_pins.odb
