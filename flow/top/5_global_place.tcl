# fpe_top first global placement, for the scan stitch

source flow/top/common.tcl
read_db $::env(TOP_DIR)/4_power_grid.odb
source $::env(TOP_DIR)/floorplan_sizes.tcl
read_top_constraints
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# every endpoint constrained but the open scan inputs
set report_dir $::env(TOP_DIR)/reports
file mkdir $report_dir
check_constrained $report_dir/5_unconstrained.rpt 0

# Registers whose names match a pattern, with the escapes taken out
proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "fences: no register matches $pattern"
  }
  return $found
}

# The instances and the tie cells that drive their inputs, since each tie
# belongs beside its one load
proc with_ties {insts} {
  set ties {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend ties [$driver getInst]
        }
      }
    }
  }
  return [concat $insts [lsort -unique $ties]]
}

# Area of a list of instances in um2
proc cell_area {insts} {
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Exclusive fence over a box in um
proc fence {name insts box} {
  set insts [with_ties $insts]
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells, %.0f um2 in %.1f %.1f %.1f %.1f" $name [llength $insts] [cell_area $insts] {*}$box]
}

# Box of the given width centred on x, y that holds the cells at a density
proc density_box {insts x y width {density 0.5}} {
  set insts [with_ties $insts]
  set height [grid_up [expr {[cell_area $insts] / $density / $width}] $::row_height]
  return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
}

# Cells between registers and the given pins, found backwards through their
# drivers (-from) or forwards through their loads (-to); cells in a fence
# already are left out
proc logic_between {direction iterms} {
  set found [dict create]
  set pending $iterms
  while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach next [$net getITerms] {
      set inst [$next getInst]
      set wanted [expr {$direction eq "-from" ? [$next isOutputSignal] : [$next isInputSignal]}]
      if {!$wanted || [dict exists $found $inst] || [$inst getGroup] ne "NULL" ||
          [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set found $inst 1
      foreach pin [$inst getITerms] {
        if {$direction eq "-from" ? [$pin isInputSignal] : [$pin isOutputSignal]} {
          lappend pending $pin
        }
      }
    }
  }
  return [dict keys $found]
}

# Pins of one slice's SRAMs, of both banks or of one, whose names match a
# pattern
proc slice_pins {slice pattern {bank ?}} {
  set pins {}
  foreach inst [instances_of $::sram_master] {
    if {[string match "*g_bank?$bank?.g_macro?$slice?.*" [string map {\\ {}} [$inst getName]]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match $pattern [[$iterm getMTerm] getName]]} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

# x span of a tile's pins whose names match a pattern
proc tile_pin_span {tile pattern} {
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  set xs {}
  foreach iterm [$tile getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Constant inputs. Synthesis drives the SRAMs' 2,144 tied pins through
# buffer trees from one tie cell each, which would spread over all channels.
# Those buffers go, and each tied pin then takes a tie cell of its own, which
# the placer puts beside it.
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set constant_buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set pending [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$load getMaster] getName] in $buffers} {
        lappend constant_buffers $load
        lappend pending {*}[lmap output [$load getITerms] {expr {[$output isOutputSignal] ? [$output getNet] : [continue]}}]
      }
    }
  }
}
puts "constant nets: [llength $constant_buffers] buffers removed"
if {[llength $constant_buffers] > 0} {
  remove_buffers {*}$constant_buffers
}
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# B1 stands at the corridor's top, beside the band, where every slice's read
# data arrives. Left free, the placer pulls it into the upper channels, whose
# mouths then carry the lower slices' captured data as well. The corridor's
# fences hold their cells at the density for which the floorplan sized it.
set corridor_x [expr {$die_width - $corridor / 2}]
set corridor_width [expr {$corridor - 2 * $sram_halo}]
set b1 [registers_matching [setting b1_registers {^u_broadcast/select_(data|valid|first|last)_q}]]
set b1_cones [setting b1_cones ""]
if {$b1_cones ne ""} {
  set b1 [concat $b1 [logic_between -from [lmap inst [registers_matching $b1_cones] {$inst findITerm D}]]]
}
set b1_box [density_box $b1 $corridor_x [expr {$column_top + $band / 2}] $corridor_width $corridor_density]
# With setting b1_above_lane, B1 keeps its right and top edges and its area
# but starts above the column's top edge and its closed rows, and widens to
# the left over the band: centred on the band, its lower rows stood in the
# rise lane's top beside the column's top corner, where the read data turns
# into it, and the lane's global route overflowed there.
if {[setting b1_above_lane 0]} {
  lassign $b1_box x0 y0 x1 y1
  set floor [expr {$column_top + [setting column_edge_height 0.0]}]
  set width [grid_up [expr {($x1 - $x0) * ($y1 - $y0) / ($y1 - $floor)}] $site_width]
  set b1_box [list [expr {$x1 - $width}] $floor $x1 $y1]
}
fence b1 $b1 $b1_box

# Channel p holds slice p's read logic and nothing else: bank 0's capture
# flops and the bank select along the upper macro's pins, bank 1's capture
# flops along the lower one's, each with its macro's tie cells. The middle
# third stays free for the write data's buffers. The record slots of lane p
# and the multiplexer that picks the oldest one stand in the corridor at the
# channel's mouth, so that the mouth carries 64 write and 64 read wires. Left
# free, the placer fills the channels with the record slots and the list
# buffer's control, and their mouths overflow.
# The record slots keep to the corridor's outer side and leave the lane
# beside the column free of their cells for the read data rising to B1.
set edge_band [grid_down [expr {$sram_channel / 3}] $row_height]
set channel_top [expr {$column_top - $sram_height}]
# With setting capture_per_channel, one set of capture flops per channel
# takes either bank through a multiplexer; it stands along the upper macro's
# pins with the multiplexers and the channel's clock gate.
set per_channel [setting capture_per_channel 0]
if {$per_channel} {
  set all_captures [registers_matching {^u_broadcast/capture_q\[}]
} else {
  set all_captures [registers_matching {^u_broadcast/capture[01]_q\[}]
}
for {set slice 0} {$slice < 4} {incr slice} {
  set channel_bottom [expr {$channel_top - $sram_channel}]
  foreach bank {0 1} {
    set captures {}
    foreach inst $all_captures {
      if {$per_channel} {
        regexp {capture_q\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit
        set capture_bank 0
      } else {
        regexp {capture([01])_q\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> capture_bank bit
      }
      if {$bit / 64 == $slice && $capture_bank == $bank} {
        lappend captures $inst
      }
    }
    set read $captures
    if {$bank == 0 && $per_channel} {
      set read [concat $read [logic_between -from [lmap inst $captures {$inst findITerm D}]]]
      lappend read [$block findInst "u_broadcast/g_capture\\\[$slice\\\].u_capture_gate/u_gate"]
    } elseif {$bank == 0} {
      set read [concat $read [logic_between -to [lmap inst $captures {$inst findITerm Q}]]]
    }
    foreach iterm [slice_pins $slice A_* $bank] {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend read [$driver getInst]
        }
      }
    }
    if {$bank == 0} {
      set box [list $column_x [expr {$channel_top - $edge_band}] [expr {$column_x + $sram_width}] $channel_top]
    } else {
      set box [list $column_x $channel_bottom [expr {$column_x + $sram_width}] [expr {$channel_bottom + $edge_band}]]
    }
    fence read_${slice}_$bank $read $box
  }

  set lane [registers_matching "^u_ingest/g_slot\\\[\\d\\\]\\.g_lane\\\[$slice\\\]\\."]
  set write [concat $lane [logic_between -from [slice_pins $slice A_DIN*]]]
  fence lane_$slice $write [density_box $write [expr {$corridor_x + $rise_lane / 2}] \
    [expr {$channel_top - $sram_channel / 2}] [expr {$corridor_width - $rise_lane}] $corridor_density]
  set channel_top [expr {$channel_bottom - 2 * $sram_height - $sram_back}]
}

# The list buffer's control and the sequencer stand in the corridor between
# the record slots of lanes 1 and 2, nearest to all four channels.
set control {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {(([string match u_list_buffer/* $name] && ![string match *u_sram/* $name]) || [string match u_sequencer/* $name]) &&
      [$inst getGroup] eq "NULL" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend control $inst
  }
}
set pair_pitch [expr {2 * $sram_height + $sram_channel + $sram_back}]
set control_y [expr {$column_top - $sram_height - $sram_channel / 2 - 1.5 * $pair_pitch}]
fence list_control $control [density_box $control $corridor_x $control_y $corridor_width $corridor_density]

# The node port's registers stand in the strip over the node pins, which they
# must meet within 50 um, at 35% density rather than half, since the strip
# there is nearly full with wires passing by. Left free, the record slots
# pull them into the top channel.
set node_xs {}
foreach bterm [$block getBTerms] {
  if {[string match node_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend node_xs [expr {double([$box xMin]) / $dbu}]
  }
}
set node_low [tcl::mathfunc::min {*}$node_xs]
set node_high [tcl::mathfunc::max {*}$node_xs]
set port [registers_matching {^u_ingest/u_port/}]
set port_bottom [expr {$corner_height + 2 * $row_height}]
set port_height [grid_up [expr {[cell_area [with_ties $port]] / 0.35 / ($node_high - $node_low)}] $row_height]
# A later base fences the port's own gates with its registers, in the same
# box. Left out, about half of them stood east of the fence, and the port's
# inner wires crossed its east edge at the inner corner.
if {[setting node_port_logic 0]} {
  foreach inst [$block getInsts] {
    if {[string match u_ingest/u_port/* [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isSequential] &&
        ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend port $inst
    }
  }
}
fence node_port $port [list $node_low $port_bottom $node_high [expr {$port_bottom + $port_height}]]

# The B2 stages stand in the strip. The near one, for tiles 0 and 1, stands
# in the gap between tile 1's last pin and tile 0's node pins; the broadcast
# to the far one passes there anyway. The far one, for tiles 2 and 3, stands
# east of their node pins, just short of the node port, so that the strip
# over the notch carries one 211-bit bus and not two.
lassign [instances_of $tile_master] tile_0 tile_1
set gap_low [lindex [tile_pin_span $tile_1 *] 1]
set gap_high [lindex [tile_pin_span $tile_0 nd_*] 0]
set strip_y [expr {$corner_height + $strip / 2}]
set b2_width 260.0
set b2 [registers_matching {^u_broadcast/g_arm\[0\]\.arm_data_q}]
fence b2_0 $b2 [density_box $b2 [expr {($gap_low + $gap_high) / 2}] $strip_y $b2_width]
set b2 [registers_matching {^u_broadcast/g_arm\[1\]\.arm_data_q}]
fence b2_1 $b2 [density_box $b2 [expr {$node_low - $b2_width / 2 - 10.0}] $strip_y $b2_width]

# The result unloader's tile side stands in the band under tile 1's result
# pins. In the corridor it would draw the results of tiles 1 to 3 through the
# strip under tile 1's pins, which the broadcast already fills.
set unloader {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_result_unloader/* $name] && ![string match u_result_unloader/u_port/* $name] &&
      ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend unloader $inst
  }
}
lassign [tile_pin_span $tile_1 rs_*] result_low result_high
fence unloader $unloader [density_box $unloader [expr {($result_low + $result_high) / 2}] \
  [expr {$column_top + $band / 2}] 200.0]

# Cells shared between fences
# Timing repair takes a gate's output with its buffers and inverters as one
# net, and may hand any load of that tree to any repeater in it. A repeater
# fenced with one reader can then end up driving another fence's logic from
# across the die. So where a tree's loads lie in several fences, a fenced gate
# that drives it moves to the fence that holds more than half of them, or
# leaves its fence if none does. The tree's fenced repeaters then join their
# driver's fence, or none. Registers, free gates and free repeaters stay where
# they are.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc fence_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

# Repeaters and end loads behind a cell's outputs
proc output_tree {inst} {
  set repeaters {}
  set loads {}
  set pending [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend repeaters $load
        lappend pending {*}[lmap output [$load getITerms] {expr {[$output isOutputSignal] ? [$output getNet] : [continue]}}]
      } else {
        lappend loads $load
      }
    }
  }
  return [list $repeaters $loads]
}

# Moves that the rule asks for, as pairs of a cell and its fence ("" for none)
proc shared_cell_moves {} {
  set moves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_repeater $inst] || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    lassign [output_tree $inst] repeaters loads
    set counts [dict create]
    foreach load $loads {
      set fence [fence_of $load]
      if {$fence ne ""} {
        dict incr counts $fence
      }
    }
    if {[dict size $counts] < 2} {
      continue
    }
    set home [fence_of $inst]
    if {$home ne "" && ![$master isSequential]} {
      set total [tcl::mathop::+ {*}[dict values $counts]]
      set home ""
      dict for {fence count} $counts {
        if {2 * $count > $total} {
          set home $fence
        }
      }
      if {$home ne [fence_of $inst]} {
        lappend moves [list $inst $home]
      }
    }
    foreach repeater $repeaters {
      set fence [fence_of $repeater]
      if {$fence ne "" && $fence ne $home} {
        lappend moves [list $repeater $home]
      }
    }
  }
  return $moves
}

# Moving a gate changes the counts of the tree that drives it, so the rule
# runs until nothing moves, and the run stops if that takes too long.
set shared_found [llength [shared_cell_moves]]
set shared_moved 0
for {set round 0} {$round < 8} {incr round} {
  set moves [shared_cell_moves]
  if {[llength $moves] == 0} {
    break
  }
  foreach move $moves {
    lassign $move inst fence
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    if {$fence ne ""} {
      [$block findGroup $fence] addInst $inst
    }
    puts "shared cell [$inst getName] ([[$inst getMaster] getName]): fence [expr {$fence eq "" ? "none" : $fence}]"
    incr shared_moved
  }
}
set shared_left [llength [shared_cell_moves]]
puts "cells shared between fences: $shared_found found, $shared_moved moved, $shared_left left"
if {$shared_left > 0} {
  error "fences: $shared_left cells still serve another fence"
}

global_placement -timing_driven -density 0.60

write_db $::env(TOP_DIR)/5_global_place.odb
