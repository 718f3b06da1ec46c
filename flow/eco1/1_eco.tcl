# fpe_top ECO 1, release 1.2: the interaction counter's cones into release 1.1's routed top
#
# The patch (eco_patch.tcl, from scripts/eco_cones.py) lists the new
# registers and gates and what each pin connects to. A pin that reads a signal
# the routed top already has takes the net of that signal's buffer tree that
# lies nearest to the cell; a register's clock pin takes the nearest leaf of
# the existing clock tree. No existing cell moves: the fill is taken out, the
# new cells are legalized with every other cell locked, and the fill returns
# where nothing stands.

source flow/top/common.tcl
source flow/scan_swap.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set out_dir $::env(ECO_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
source $::env(ECO_PATCH)

set new_prefix eco1_

# Fill out, kept for its return
set fill {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fill] fill cells taken out"

# Release 1.1's cells and each net's pins, for the stages that follow
set file [open $out_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName]]
}
close $file
set file [open $out_dir/start_nets.txt w]
foreach net [$block getNets] {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  puts $file [list [$net getName] {*}[lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]]
}
close $file

# Cells as they stand, for the record of what moved
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc master_kind {master_name} {
  if {[regexp {^sg13g2_(buf|dlygate|clkbuf)} $master_name]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_} $master_name]} {
    return inverter
  }
  return other
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Root of a net through buffers and inverters, with the parity between them
proc root_of {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $net $parity]
    }
    set kind [master_kind [[[$driver getInst] getMaster] getName]]
    if {$kind eq "other"} {
      return [list $net $parity]
    }
    if {$kind eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  error "eco: buffer chain deeper than 64 above [$net getName]"
}

# Nets of the buffer tree below a root, each with its parity
proc tree_of {root} {
  set found [list [list $root 0]]
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [master_kind [[$inst getMaster] getName]]
      if {$kind eq "other"} {
        continue
      }
      set out [[output_of $inst] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set next [list $out [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
      lappend found $next
      lappend pending $next
    }
  }
  return $found
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# Net and parity that a boundary reference names
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  if {$kind ne "port" && [$block findInst $name] eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  switch $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: port $name not found"
      }
      return [list [$bterm getNet] 0]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "eco: pin $name/$pin not found"
      }
      return [list [[$inst findITerm $pin] getNet] 0]
    }
    load {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "eco: load pin $name/$pin not found"
      }
      return [root_of [[$inst findITerm $pin] getNet]]
    }
  }
  error "eco: reference kind $kind"
}

# New cells: registers as their scan twins, under their reference names
set new_insts [dict create]
set register_names {}
foreach cell $eco_cells {
  lassign $cell name master_name kind
  # the database holds the netlist's bus brackets escaped, as in release 1.1's registers
  set name [string map {[ \\[ ] \\]} $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {$kind eq "register"} {
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
      error "eco: $master_name has no scan twin"
    }
    set master $twin
    lappend register_names $name
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name exists in the routed top"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_insts $name $inst
  dict set source_of $name [lindex $cell 3]
}
puts "eco: [dict size $new_insts] cells created, [llength $register_names] of them registers"

# New nets, and the pins on them
set new_nets [dict create]
proc new_net {name} {
  global new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $new_nets $name]
}
set boundary {}
foreach entry $eco_pins {
  set reference [lassign $entry name pin kind]
  set name [string map {[ \\[ ] \\]} $name]
  set inst [dict get $new_insts $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {$kind eq "new"} {
    $iterm connect [new_net [lindex $reference 0]]
  } else {
    lappend boundary [list $inst $iterm [list $kind {*}$reference]]
  }
}

# Positions: each new cell at the mean of its anchors and its new neighbours.
# Anchors are the drivers of small boundary trees; clocks, resets and the
# scan enable say nothing of where a cell belongs.
set anchors [dict create]
set tree_cache [dict create]
foreach entry $boundary {
  lassign $entry inst iterm reference
  if {![dict exists $tree_cache $reference]} {
    lassign [reference_net $reference] net parity
    lassign [root_of $net] root
    set tree [tree_of $root]
    set sinks 0
    foreach tree_entry $tree {
      incr sinks [llength [[lindex $tree_entry 0] getITerms]]
    }
    set driver [driver_of $root]
    if {$driver ne "NULL"} {
      set xy [pin_xy $driver]
    } elseif {[llength [$root getBTerms]] > 0} {
      set xy [bterm_xy [lindex [$root getBTerms] 0]]
    } else {
      error "eco: [$root getName] has no driver"
    }
    dict set tree_cache $reference [list $net $parity $tree $sinks $xy]
  }
  lassign [dict get $tree_cache $reference] net parity tree sinks xy
  if {$sinks <= 24} {
    dict lappend anchors [$inst getName] $xy
  }
}
set neighbours [dict create]
dict for {name net} $new_nets {
  set members [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
  foreach member $members {
    foreach other $members {
      if {$other ne $member} {
        dict lappend neighbours $member $other
      }
    }
  }
}
set all_xs {}
set all_ys {}
dict for {name points} $anchors {
  foreach point $points {
    lappend all_xs [lindex $point 0]
    lappend all_ys [lindex $point 1]
  }
}
set centre [list [expr {[tcl::mathop::+ {*}$all_xs] / [llength $all_xs]}] [expr {[tcl::mathop::+ {*}$all_ys] / [llength $all_ys]}]]
set position [dict create]
dict for {name inst} $new_insts {
  if {[dict exists $anchors $name]} {
    set points [dict get $anchors $name]
    dict set position $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  } else {
    dict set position $name $centre
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  dict for {name inst} $new_insts {
    set points {}
    if {[dict exists $anchors $name]} {
      set points [dict get $anchors $name]
    }
    if {[dict exists $neighbours $name]} {
      foreach other [lsort -unique [dict get $neighbours $name]] {
        lappend points [dict get $position $other]
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $position $name]
      continue
    }
    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
  set position $next
}

# Boundary pins: the nearest net of the right parity in the signal's tree; a
# clock pin on the nearest leaf that clocks only registers and has room
set clock_sinks [dict create]
set fanout_limit 8
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc is_leaf {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {![is_register $inst] || [clock_pin $inst] ne $iterm} {
        return 0
      }
      incr loads
    }
  }
  return $loads
}
foreach entry $boundary {
  lassign $entry inst iterm reference
  lassign [dict get $tree_cache $reference] net parity tree sinks xy
  set xy [dict get $position [$inst getName]]
  set is_clock [expr {[is_register $inst] && [clock_pin $inst] eq $iterm}]
  if {$is_clock && [lindex $reference 0] ne "port"} {
    error "eco: clock of [$inst getName] is [lrange $reference 1 end], not a clock port"
  }
  if {$is_clock} {
    dict lappend clock_sinks [lindex $reference 1] [list $inst $xy]
    continue
  }
  set best NULL
  set best_distance 1e30
  foreach tree_entry $tree {
    lassign $tree_entry candidate candidate_parity
    if {$candidate_parity != $parity} {
      continue
    }
    foreach candidate_iterm [$candidate getITerms] {
      set d [distance $xy [pin_xy $candidate_iterm]]
      if {$d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no net for [$inst getName]/[[$iterm getMTerm] getName] in the tree of $reference"
  }
  $iterm connect $best
}

# Clock pins: the nearest leaf of the clock's tree that drives only register
# clock pins and has room under the cells' fanout limit; registers left over
# go by eights onto new leaf drivers, each a twin of the nearest leaf's driver
# on that driver's own input net, so that they sit at the leaves' depth.
set leaf_reach [expr {80.0 * $dbu}]
set clock_choices {}
set new_leaf_drivers {}
dict for {clock sinks} $clock_sinks {
  lassign [reference_net [list port $clock]] root
  set leaves {}
  foreach entry [tree_of $root] {
    lassign $entry net parity
    if {$parity == 0 && [is_leaf $net] > 0} {
      lappend leaves $net
    }
  }
  set leftover {}
  foreach sink $sinks {
    lassign $sink inst xy
    set best NULL
    set best_distance $leaf_reach
    foreach leaf $leaves {
      if {[sink_count $leaf] >= $fanout_limit} {
        continue
      }
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          set d [distance $xy [pin_xy $iterm]]
          if {$d < $best_distance} {
            set best $leaf
            set best_distance $d
          }
        }
      }
    }
    if {$best eq "NULL"} {
      lappend leftover $sink
      continue
    }
    [clock_pin $inst] connect $best
    lappend clock_choices [list [$inst getName] [$best getName] [format %.1f [expr {$best_distance / $dbu}]]]
  }
  # new leaves for the rest, each over the eight nearest registers left
  while {[llength $leftover] > 0} {
    set seed [lindex [lsort -real -index {1 0} $leftover] 0]
    set by_distance [lsort -real -index 2 [lmap sink $leftover {list {*}$sink [distance [lindex $seed 1] [lindex $sink 1]]}]]
    set cluster [lrange $by_distance 0 [expr {$fanout_limit - 1}]]
    set leftover [lmap entry [lrange $by_distance $fanout_limit end] {lrange $entry 0 1}]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1 1}]] / [llength $cluster]}]
    set best NULL
    set best_distance 1e30
    foreach leaf $leaves {
      set driver [driver_of $leaf]
      set parent [[input_of [$driver getInst]] getNet]
      if {[sink_count $parent] >= $fanout_limit} {
        continue
      }
      set d [distance [list $x $y] [pin_xy $driver]]
      if {$d < $best_distance} {
        set best $driver
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      error "eco: no leaf driver of $clock with room on its input net"
    }
    set name "${new_prefix}clock_[llength $new_leaf_drivers]"
    set driver_inst [odb::dbInst_create $block [[$best getInst] getMaster] $name]
    [input_of $driver_inst] connect [[input_of [$best getInst]] getNet]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [output_of $driver_inst] connect $leaf_net
    dict set new_insts $name $driver_inst
    dict set position $name [list $x $y]
    lappend new_leaf_drivers $name
    foreach entry $cluster {
      [clock_pin [lindex $entry 0]] connect $leaf_net
      lappend clock_choices [list [[lindex $entry 0] getName] "$name (new, twin of [[$best getInst] getName])" \
        [format %.1f [expr {[distance [list $x $y] [lindex $entry 1]] / $dbu}]]]
    }
    puts [format "eco: new leaf %s of %s beside %s, %d registers" $name $clock [[$best getInst] getName] [llength $cluster]]
  }
}

# Output ports: the cone's net replaces the old one at the first port buffer
set old_output_nets {}
set port_buffers {}
foreach entry $eco_outputs {
  lassign $entry port kind net_name
  if {$kind ne "new"} {
    error "eco: output $port reads $kind, not a new cone"
  }
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set iterm NULL
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [master_kind [[[$driver getInst] getMaster] getName]] ne "buffer"} {
      break
    }
    set iterm [input_of [$driver getInst]]
    set net [$iterm getNet]
  }
  set cone_net [new_net $net_name]
  if {$iterm eq "NULL"} {
    # a bit that was tied low had no port buffer; it gets one
    set name "${new_prefix}output_[llength $port_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    [input_of $buffer] connect $cone_net
    $bterm disconnect
    set port_net [odb::dbNet_create $block "${name}_net"]
    [output_of $buffer] connect $port_net
    $bterm connect $port_net
    dict set new_insts $name $buffer
    dict set position $name [bterm_xy $bterm]
    lappend port_buffers $name
  } else {
    $iterm disconnect
    $iterm connect $cone_net
  }
  lappend old_output_nets $net
}

# Dead logic: cells whose outputs drive nothing, in rounds, and the diodes of
# the nets that go with them
set removed {}
set pending [lmap net $old_output_nets {$net getName}]
while {[llength $pending] > 0} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set live 0
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach inst $drivers {
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      error "eco: register or macro [$inst getName] would be left dead"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
  foreach inst $diodes {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead cells removed"

# Scan: enable from the nearest net of scan_en's tree, and each unit's new
# registers of one clock spliced as one run into the nearest link of a chain
# of that clock
set scan_root [[$block findBTerm scan_en] getNet]
set scan_tree [tree_of $scan_root]
foreach name $register_names {
  set inst [dict get $new_insts $name]
  set xy [dict get $position $name]
  set best NULL
  set best_distance 1e30
  foreach entry $scan_tree {
    lassign $entry candidate parity
    if {$parity != 0} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE" || [$iterm isOutputSignal]} {
        set d [distance $xy [pin_xy $iterm]]
        if {$d < $best_distance} {
          set best $candidate
          set best_distance $d
        }
      }
    }
  }
  [$inst findITerm SCE] connect $best
}

# Chains: link from the register whose output reaches each scan input
proc scan_links {} {
  set links [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$inst findITerm SCE] eq "NULL" || [$scd getNet] eq "NULL"} {
      continue
    }
    lassign [root_of [$scd getNet]] root
    set driver [driver_of $root]
    if {$driver ne "NULL"} {
      dict set links [$inst getName] [[$driver getInst] getName]
    } else {
      dict set links [$inst getName] [[lindex [$root getBTerms] 0] getName]
    }
  }
  return $links
}
proc chain_order {links ports} {
  set next [dict create]
  dict for {to from} $links {
    dict set next $from $to
  }
  set chains [dict create]
  foreach port $ports {
    set order {}
    set at $port
    while {[dict exists $next $at]} {
      set at [dict get $next $at]
      lappend order $at
    }
    dict set chains $port $order
  }
  return $chains
}
set chain_clocks {ck_core {16 17} ck_fab {18}}
set links [scan_links]
set chains [chain_order $links [lmap c {16 17 18} {string cat "scan_in\[$c\]"}]]

set groups [dict create]
foreach name $register_names {
  set inst [dict get $new_insts $name]
  set clock_reference {}
  foreach entry $boundary {
    if {[lindex $entry 0] eq $inst && [lindex $entry 1] eq [clock_pin $inst]} {
      set clock_reference [lindex $entry 2 1]
    }
  }
  set unit [lindex [split [string map {\\ {}} $name] /] 0]
  dict lappend groups [list $clock_reference $unit] $name
}
set scan_report [open $report_dir/1_eco_scan.txt w]
dict for {key names} $groups {
  lassign $key clock unit
  # order the run by nearest neighbour from its westmost register
  set left [lsort -real -index 1 [lmap name $names {list $name {*}[dict get $position $name]}]]
  set order [list [lindex $left 0 0]]
  set rest [lrange $left 1 end]
  while {[llength $rest] > 0} {
    set here [dict get $position [lindex $order end]]
    set best_index 0
    set best_distance 1e30
    for {set i 0} {$i < [llength $rest]} {incr i} {
      set d [distance $here [lrange [lindex $rest $i] 1 2]]
      if {$d < $best_distance} {
        set best_index $i
        set best_distance $d
      }
    }
    lappend order [lindex $rest $best_index 0]
    set rest [lreplace $rest $best_index $best_index]
  }
  set first_xy [dict get $position [lindex $order 0]]
  set last_xy [dict get $position [lindex $order end]]
  # best link between two registers of a chain of this clock
  set best {}
  set best_cost 1e30
  foreach chain [dict get $chain_clocks $clock] {
    set members [dict get $chains "scan_in\[$chain\]"]
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      set a [$block findInst [lindex $members $i]]
      set b [$block findInst [lindex $members [expr {$i + 1}]]]
      set a_xy [pin_xy [$a findITerm Q]]
      set b_xy [pin_xy [$b findITerm SCD]]
      set cost [expr {[distance $a_xy $first_xy] + [distance $last_xy $b_xy] - [distance $a_xy $b_xy]}]
      if {$cost < $best_cost} {
        set best [list $chain $a $b]
        set best_cost $cost
      }
    }
  }
  lassign $best chain a b
  set b_scd [$b findITerm SCD]
  set old_net [$b_scd getNet]
  $b_scd disconnect
  [[dict get $new_insts [lindex $order 0]] findITerm SCD] connect [[$a findITerm Q] getNet]
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [dict get $new_insts [lindex $order [expr {$i - 1}]]]
    [[dict get $new_insts [lindex $order $i]] findITerm SCD] connect [[$previous findITerm Q] getNet]
  }
  $b_scd connect [[[dict get $new_insts [lindex $order end]] findITerm Q] getNet]
  # a hold buffer left driving nothing goes
  set pending [list [$old_net getName]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $diodes {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[master_kind [[$inst getMaster] getName]] eq "other"} {
        error "eco: scan link into [$b getName] ends at [$inst getName]"
      }
      set input [[[input_of $inst] getNet] getName]
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      lappend pending $input
    }
    odb::dbNet_destroy $net
  }
  puts $scan_report [format "run %s %s: %d registers between %s and %s in chain %d, %.1f um added" \
    $unit $clock [llength $order] [$a getName] [$b getName] $chain [expr {$best_cost / $dbu}]]
  puts [format "eco scan: %d registers of %s on %s into chain %d" [llength $order] $unit $clock $chain]
}
close $scan_report

# Chains after the splice, in the stitch's report format
set links [scan_links]
set chains [chain_order $links [lmap c {16 17 18} {string cat "scan_in\[$c\]"}]]
set chain_report [open $out_dir/scan_chains.txt w]
foreach chain {16 17 18} clock {ck_core ck_core ck_fab} {
  set members [dict get $chains "scan_in\[$chain\]"]
  set last [lindex $members end]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [root_of $out_net] root
  if {[[driver_of $root] getInst] ne [$block findInst $last]} {
    error "eco: chain $chain does not end at scan_out\[$chain\]"
  }
  puts $chain_report "chain $chain clock $clock length [llength $members] first [lindex $members 0] last $last"
}
close $chain_report

# Placement: at the computed points, legalized with every other cell locked.
# The new cells join no fence: the corridor's fences are full at the density
# that sized them, and the legalizer keeps other cells out of them.
dict for {name inst} $new_insts {
  lassign [dict get $position $name] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The points above lie where release 1.1's cells stand close, and the
# legalizer alone spread the counter's cells over 330 um. An incremental
# global placement of the new cells alone, the rest locked, finds them room
# first, with the wire length of every net counted.
set_routing_layers -signal Metal2-Metal5
global_placement -incremental -skip_io -density 0.6 -pad_left 0 -pad_right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# What moved: nothing but the new cells may have
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
    puts "eco: $name moved"
  }
}
set displacement 0.0
dict for {name inst} $new_insts {
  set displacement [expr {$displacement + [distance [dict get $position $name] [$inst getLocation]] / $dbu}]
}
set record [open $report_dir/1_eco.txt w]
puts $record "created [dict size $new_insts] cells, [llength $register_names] registers"
puts $record "removed [llength $removed] cells"
foreach entry $removed {
  puts $record "removed [lindex $entry 0] [lindex $entry 1]"
}
puts $record "moved $moved existing cells"
puts $record [format "legalizing moved the new cells %.1f um in all" $displacement]
foreach choice $clock_choices {
  puts $record "clock [join $choice { }]"
}
foreach name $new_leaf_drivers {
  puts $record "clock_leaf $name"
}
foreach name $register_names {
  puts $record "register $name"
}
close $record
puts [format "eco: %d cells created, %d removed, %d existing cells moved, %.0f um from the first points" \
  [dict size $new_insts] [llength $removed] $moved $displacement]
if {$moved > 0} {
  error "eco: $moved existing cells moved"
}

# Fill back wherever nothing stands
set fill_file [open $out_dir/1_eco_fill.tcl w]
puts $fill_file "set eco_fill {"
foreach entry $fill {
  puts $fill_file "  {$entry}"
}
puts $fill_file "}"
close $fill_file
write_db $out_dir/1_eco.odb
