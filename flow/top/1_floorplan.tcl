# fpe_top floorplan: the L outline from the tile's size, the SRAM column and the top's own area

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $::env(TILE_LEF)
source flow/top/common.tcl
read_verilog $::env(TOP_NETLIST)
link_design fpe_top
source flow/scan_swap.tcl

# measured areas, scan flops in
# The corridor's own cells are those of the units that stand beside the
# column: B1, the ingest but for its port, the list buffer's control, the
# sequencer, the target loader, the AHB-Lite registers and the crossings.
set corridor_units {u_broadcast/select_* u_ingest/* u_list_buffer/* u_sequencer/* u_target_loader/* u_ahb_regs/* u_cdc/*}
set corridor_others {u_ingest/u_port/* */u_sram/*}
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set tiles [instances_of $tile_master]
set srams [instances_of $sram_master]
if {[llength $tiles] != 4 || [llength $srams] != 8} {
  error "floorplan: [llength $tiles] tiles and [llength $srams] SRAMs found, 4 and 8 expected"
}
set cell_area 0.0
set sram_area 0.0
set corridor_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
    set name [string map {\\ {}} [$inst getName]]
    if {[matches_any $corridor_units $name] && ![matches_any $corridor_others $name]} {
      set corridor_cells [expr {$corridor_cells + $area}]
    }
  }
}

# Sizes. Every x lies on the 0.48 um site grid and every y on the 3.78 um row
# grid, so that rows, tiles, macros and the outline line up.
set site_width 0.48
set row_height 3.78

# tile row: X = 4W + 3c
set tile [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [grid_up [expr {double([$tile getHeight]) / $dbu}] $row_height]
set channel_max 20.0
set tile_pitch [grid_down [expr {$tile_width + $channel_max}] $site_width]
set channel [expr {$tile_pitch - $tile_width}]
set die_width [expr {4 * $tile_width + 3 * $channel}]

# SRAM column at the corner region's left side, corridor to its right.
# The halo keeps cells and the power grid's rails off the macros' outer
# edges. Pairs meet back to back with their pinless edges sram_back apart.
set sram [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set sram_halo 12.0
set sram_back 2.0

# Channels and the strip are sized by the wires that cross them, on Metal3
# and Metal5 at 0.42 um less the router's reserve and the power vias, about
# 3.3 usable horizontal tracks per um, filled to 85% so that the global
# route closes. The counts are those of the global route.
set tracks_per_um 3.3
set route_fill 0.85

# Each pair's channel holds that slice's capture flops (128), its bank
# select (64) and the tie cells of 536 pins, about 13,000 um2. Its only mouth
# is at the corridor, which takes the record slots' write data (64), the
# selected read data (64), both banks' addresses and strobes (22) and the
# scan, clock and buffer nets: about 190 wires.
set channel_wires 190
set sram_channel [grid_up [expr {$channel_wires / $tracks_per_um / $route_fill}] $row_height]
set column_height [expr {8 * $sram_height + 4 * $sram_channel + 3 * $sram_back + $sram_halo}]

# Over the notch, at the inner corner, the strip carries the bus from B1 to
# the far B2 stage (211), the results of tiles 2 and 3 (136), the node beats
# from the port to the corridor (65), the target words (39), the scan and
# reset wiring: about 530 wires. Between tiles 1 and 0 two
# 211-bit buses cross every x, one to tile 0 and one on to the far B2 stage,
# besides the node beats, tile 0's results, the target words and the near B2
# stage's own wiring: about 700 wires, for the strip and the band above the
# column together.
set notch_wires 530
set corner_wires 700
set strip [grid_up [expr {$notch_wires / $tracks_per_um / $route_fill}] $row_height]
set strip_corner [expr {$corner_wires / $tracks_per_um / $route_fill}]

# The corridor carries every vertical wire of the corner region, since no
# wire crosses a macro below Metal5, and the cells that serve the column from
# beside it. Metal2 and Metal4 at 0.48 um, less the router's reserve, give
# about three usable vertical tracks per um. Under B1 the global route counts
# about 420 wires: the selected read data (208) rising to B1, the ingest's
# record data on its way down to the slots (140), the target words on their
# way up to the strip (40), both banks' addresses and the scan and control
# nets. The read data rises in a lane beside the column that the fences
# leave free (the halo and 60 um, 216 tracks), and the rest run over the cells.
# The cells stand between that lane and a halo at the right edge, at the
# density at which the global route closes, over the column and the band.
# The cells bind, since the wires need only about 165 um at 85% fill.
set vertical_tracks_per_um 3.0
set read_wires 208
set corridor_wires 420
set rise_lane [setting rise_lane 60.0]
set corridor_density [setting corridor_density 0.70]
set corner_least [expr {$column_height + $strip_corner - $strip}]
set corridor_cell_width [expr {$corridor_cells / $corridor_density / $corner_least}]
set corridor_min [expr {2 * $sram_halo + $rise_lane + $corridor_cell_width}]

# Outline at RTL freeze
# The corner region keeps the frozen notch's width and height, which the
# sizes here gave when the outline was frozen. The corridor, the column and
# the band must still fit in it.
source flow/outline.tcl
set corner_width [expr {$die_width - [lindex $top_notch 0]}]
set corridor [expr {$corner_width - $sram_halo - $sram_width}]
if {$corridor < $corridor_min - 1e-6} {
  error [format "floorplan: the corridor needs %.2f um, more than the frozen %.2f um" $corridor_min $corridor]
}
if {$read_wires > ($sram_halo + $rise_lane) * $vertical_tracks_per_um ||
    $corridor_wires > $corridor * $vertical_tracks_per_um * $route_fill} {
  error [format "floorplan: the corridor of %.2f um is short of vertical tracks" $corridor]
}

# Top utilization is top cells plus SRAMs over the L less the tile row, which
# is s X + Xr h. So h = ((cells + SRAMs) / 0.52 - s X) / Xr, at least the
# column and the band that completes the strip over it. With the corridor
# sized as above, the column and the band need less than 52% allows, so the
# floorplan stands just over 52% with the synthesized cells.
set utilization_target 0.52
set corner_needed [expr {(($cell_area + $sram_area) / $utilization_target - $strip * $die_width) / $corner_width}]
set corner_sized [grid_up [expr {max($corner_least, $corner_needed)}] $row_height]

set corner_height [lindex $top_notch 1]
if {$corner_height < $corner_least - 1e-6} {
  error "floorplan: the column and the band need $corner_least um, more than the frozen $corner_height um"
}
set die_height [expr {$tile_height + $strip + $corner_height}]
set top_area [expr {$strip * $die_width + $corner_width * $corner_height}]
set utilization [expr {($cell_area + $sram_area) / $top_area}]

# The column stands at the foot of the corner region, the band above it.
set column_top $column_height
set band [expr {$corner_height - $column_top}]

# The notch, lower left, is the L's missing corner. Its fraction of the box
# follows from W; outside 0.22 to 0.28 the tile width needs another value.
set notch_width [expr {$die_width - $corner_width}]
set notch_height $corner_height
set notch_fraction [expr {$notch_width * $notch_height / ($die_width * $die_height)}]
if {$notch_fraction < 0.22 || $notch_fraction > 0.28} {
  error [format "floorplan: the notch is %.1f%% of the box; tile_width_sites needs another value" \
    [expr {100 * $notch_fraction}]]
}
set frozen [list $die_width [lindex $top_box 0] $die_height [lindex $top_box 1] $notch_width [lindex $top_notch 0]]
foreach {size frozen_size} $frozen {
  if {abs($size - $frozen_size) > 0.001} {
    error "floorplan: the outline comes to [format "%.2f x %.2f" $die_width $die_height] um with a notch [format %.2f $notch_width] um wide, not the frozen $top_box and $top_notch"
  }
}
foreach origin $tile_origins index {0 1 2 3} {
  set x [expr {(3 - $index) * $tile_pitch}]
  set y [expr {$corner_height + $strip}]
  if {abs($x - [lindex $origin 0]) > 0.001 || abs($y - [lindex $origin 1]) > 0.001} {
    error "floorplan: tile $index comes to ($x, $y), not to the frozen origin $origin"
  }
}
if {$die_height <= $die_width} {
  error "floorplan: the right edge ($die_height um) is not the long outer edge"
}

# The column's left edge, a halo from the notch. With a global-route gcell
# width set (setting column_gcell), the column moves left by whole tracks
# until its right edge reaches the gcell edge below it: a macro edge inside
# a gcell leaves that gcell column of the rise lane a third of its vertical
# tracks, and the lane's wires then overflow where the gcell also meets a
# channel's mouth. The corridor, its fences and the lane's right edge stay.
set column_x [expr {$notch_width + $sram_halo}]
set column_gcell [setting column_gcell 0.0]
if {$column_gcell > 0} {
  set column_right [expr {floor(($column_x + $sram_width) / $column_gcell + 1e-9) * $column_gcell}]
  set column_x [expr {floor(($column_right - $sram_width) / $site_width + 1e-9) * $site_width}]
  if {$column_x < $notch_width + $sram_halo / 2} {
    error [format "floorplan: a column on the gcells at x %.2f leaves less than half a halo to the notch" $column_x]
  }
}

set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
initialize_floorplan -site CoreSite \
  -die_area [list 0 $notch_height $notch_width $notch_height $notch_width 0 \
    $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_margin_x [expr {$notch_height + $core_margin_y}] \
    [expr {$notch_width + $core_margin_x}] [expr {$notch_height + $core_margin_y}] \
    [expr {$notch_width + $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
    $core_margin_x [expr {$die_height - $core_margin_y}]]

puts [format "floorplan: top cells %.0f um2 with scan flops, SRAMs %.0f um2" $cell_area $sram_area]
puts [format "floorplan: tile W %.2f H %.2f, channel c %.2f, X = 4W+3c %.2f, strip s %.2f" \
  $tile_width $tile_height $channel $die_width $strip]
puts [format "floorplan: corner region Xr %.2f x h %.2f frozen (needed %.1f, least %.1f), corridor %.2f" \
  $corner_width $corner_height $corner_needed $corner_least $corridor]
puts [format "floorplan: corridor cells %.0f um2 at %.2f over %.1f um, %.1f um wide, lane %.1f, least %.1f" \
  $corridor_cells $corridor_density $corner_least $corridor_cell_width [expr {$sram_halo + $rise_lane}] $corridor_min]
puts [format "floorplan: column %.2f high at x %.2f with channels of %.2f, band %.2f above it" \
  $column_height $column_x $sram_channel $band]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um (%.1f%% of the box)" \
  $die_width $die_height $notch_width $notch_height [expr {100 * $notch_fraction}]]
puts [format "floorplan: top area sX + Xr h %.0f um2, utilization %.1f%%" $top_area [expr {100 * $utilization}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# The notch is closed to cells and wires here only; the abstract leaves it
# open.
set notch_box [lmap value [list 0 0 $notch_width $notch_height] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$notch_box

# The L's polygon closes every layer of the notch up to its top edge with
# obstructions of its own, and the node pins on Metal4 stand on that edge,
# so the router reads each pin as a short to the notch. On the pin layer that
# obstruction is replaced by one that stops exactly one minimum spacing short
# of the edge. The pins then keep their spacing, and no legal Metal4 shape
# fits between the obstruction and the edge.
set pin_layer Metal4
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved] && [[[$obstruction getBBox] getTechLayer] getName] eq $pin_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set box $notch_box
    if {[$layer getName] eq $pin_layer} {
      lset box 3 [expr {[lindex $box 3] - [$layer getSpacing]}]
    }
    odb::dbObstruction_create $block $layer {*}$box
  }
}

# sizes for the later stages
set sizes [open $::env(TOP_DIR)/floorplan_sizes.tcl w]
foreach name {site_width row_height tile_width tile_height channel tile_pitch strip corner_width \
  corner_height corridor rise_lane corridor_density sram_width sram_height sram_halo sram_back sram_channel column_x column_top band die_width die_height \
  notch_width notch_height core_margin_x core_margin_y cell_area sram_area top_area utilization} {
  puts $sizes [format "set %s %.4f" $name [set $name]]
}
close $sizes

write_db $::env(TOP_DIR)/1_floorplan.odb
