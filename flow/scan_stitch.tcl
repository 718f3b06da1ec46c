# Scan chain stitching by location, shared by the tile and the top

# Port that clocks an instance's clock pin, through clock gates, buffers and
# inverters.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    set clock_input NULL
    foreach gate_iterm [[$driver getInst] getITerms] {
      if {![$gate_iterm isInputSignal]} {
        continue
      }
      lappend inputs $gate_iterm
      if {[[$gate_iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_input $gate_iterm
      }
    }
    if {$clock_input eq "NULL" && [llength $inputs] == 1} {
      set clock_input [lindex $inputs 0]
    }
    if {$clock_input eq "NULL"} {
      error "scan_stitch: clock of [[$iterm getInst] getName] passes [[$driver getInst] getName], which is no gate or buffer"
    }
    set iterm $clock_input
  }
  error "scan_stitch: clock of [[$iterm getInst] getName] is deeper than 32 cells"
}

# Removes a net that drives nothing, with its driver and, in turn, whatever
# fed only that driver (the tie cells and buffers that held a scan output low).
proc scan_remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set input_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input_net $input_nets {
      scan_remove_dead_net $input_net
    }
  }
}

# Orders one stripe of flops as a U: north through its west half in
# serpentine bands, then south through its east half.
proc scan_order_stripe {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return [lmap flop $flops {lindex $flop 0}]
  }
  set by_x [lsort -real -index 1 $flops]
  set half [expr {$count / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]

  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
  set band [expr {max(3.78, sqrt($area / $count))}]

  set order {}
  foreach side [list $west $east] direction {1 -1} {
    set keyed {}
    foreach flop $side {
      lassign $flop name x y
      set row [expr {int(($y - $y_low) / $band)}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $name [expr {$direction * $row}] $along]
    }
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Stitches the scan flops of each clock into the chains given for it, by
# location, in stripes from west to east, balanced to within one flop. Chain c
# runs from port ${in_port}[c] to ${out_port}[c]. No chain may end on a flop
# whose name, without the database's escapes, contains one of
# sync_first_registers, or hold more than max_length flops. order_stripe
# names the proc that orders one stripe's {inst x y} list.
# Returns a list of {chain clock length first last}.
proc scan_stitch {clock_chains in_port out_port sync_first_registers max_length {order_stripe scan_order_stripe}} {
  set block [ord::get_db_block]

  # scan flops by clock
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    if {[$scan_data getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is already stitched"
    }
    set clock_iterm NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_iterm $iterm
      }
    }
    set clock [scan_clock_root $clock_iterm]
    if {![dict exists $clock_chains $clock]} {
      error "scan_stitch: [$inst getName] is clocked by '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    set dbu [[$block getTech] getDbUnitsPerMicron]
    dict lappend by_clock $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # first stages found, for the log
  set sync_count 0
  dict for {clock flops} $by_clock {
    foreach flop $flops {
      set name [string map {\\ {}} [[lindex $flop 0] getName]]
      foreach register $sync_first_registers {
        if {[string first $register $name] >= 0} {
          incr sync_count
          break
        }
      }
    }
  }
  puts "scan_stitch: $sync_count synchronizer first stages among [dict size $by_clock] clocks"

  set chains {}
  dict for {clock flops} $by_clock {
    set chain_ids [dict get $clock_chains $clock]
    set stripes [llength $chain_ids]
    set by_x [lsort -real -index 1 $flops]
    set total [llength $by_x]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set first [expr {$stripe * $total / $stripes}]
      set last [expr {($stripe + 1) * $total / $stripes - 1}]
      set order [$order_stripe [lrange $by_x $first $last]]
      set chain [lindex $chain_ids $stripe]

      # no chain ends on a synchronizer's first stage
      set end [expr {[llength $order] - 1}]
      for {set index $end} {$index >= 0} {incr index -1} {
        set name [string map {\\ {}} [[lindex $order $index] getName]]
        set matched 0
        foreach register $sync_first_registers {
          if {[string first $register $name] >= 0} {
            set matched 1
          }
        }
        if {!$matched} {
          break
        }
      }
      if {$index < 0} {
        error "scan_stitch: chain $chain holds only synchronizer first stages"
      }
      if {$index != $end} {
        set swap [lindex $order $index]
        lset order $index [lindex $order $end]
        lset order $end $swap
      }

      if {[llength $order] > $max_length} {
        error "scan_stitch: chain $chain would hold [llength $order] flops, more than $max_length"
      }

      # scan_in, flop to flop, scan_out
      set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
      if {$net eq "NULL"} {
        error "scan_stitch: port ${in_port}\[$chain\] has no net"
      }
      foreach inst $order {
        [$inst findITerm SCD] connect $net
        set data_out [$inst findITerm Q]
        set net [$data_out getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
          $data_out connect $net
        }
      }
      set out_bterm [$block findBTerm "${out_port}\[$chain\]"]
      set old_net [$out_bterm getNet]
      $out_bterm disconnect
      if {$old_net ne "NULL"} {
        scan_remove_dead_net $old_net
      }
      $out_bterm connect $net

      lappend chains [list $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }
  return [lsort -integer -index 0 $chains]
}
