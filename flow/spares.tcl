# Spare cell clusters of the tile and the top

namespace eval ::spares {
  variable prefix spare_
}

# Cells whose names, with escapes taken out, match one of the globs
proc ::spares::matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc ::spares::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::spares::median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Groups of a unit's cells: cut along the longer side of their box into
# equal groups, then ten rounds of moving each cell to the nearest group's
# median point (Manhattan), so that a group is one place on the die
proc ::spares::groups {insts count} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lmap inst $insts {concat [centre $inst] [list $inst]}]]
  set size [expr {double([llength $sorted]) / $count}]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {int(round($i * $size))}]
    set last [expr {int(round(($i + 1) * $size)) - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  for {set round 0} {$round < 10} {incr round} {
    set points {}
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      lappend points [list [median [lmap entry $group {lindex $entry 0}]] [median [lmap entry $group {lindex $entry 1}]]]
    }
    set groups [lrepeat [llength $points] {}]
    foreach entry $sorted {
      lassign $entry x y
      set best 0
      set best_distance inf
      set index 0
      foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $entry]]
    }
  }
  return [lmap group $groups {expr {[llength $group] > 0 ? [lmap entry $group {lindex $entry 2}] : [continue]}}]
}

# Input pins of a master with the level each is tied to. Every input but
# RESET_B is tied low, so a spare flop holds its value and stays out of the
# clock tree and the scan chains until a change joins it.
proc ::spares::tied_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set name [$mterm getName]
    lappend pins [list $name [expr {$name eq "RESET_B" ? "high" : "low"}]]
  }
  return $pins
}

# Area of placed cells in bins of spare_bin_um, as a dict of "i j" to um2
proc ::spares::density {bin} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set grid [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [centre $inst] x y
    set key "[expr {int($x / ($bin * $dbu))}] [expr {int($y / ($bin * $dbu))}]"
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $grid $key]} {
      set area [expr {$area + [dict get $grid $key]}]
    }
    dict set grid $key $area
  }
  return $grid
}

# The least filled bin within reach of a point (dbu) that has rows, lies in
# no blockage and, for a fenced cluster, in its fence
proc ::spares::open_spot {x y reach bin grid fence} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set step [expr {round($bin * $dbu)}]
  # a cluster's block of six columns spreads about this far from its point
  set spread_x [expr {round(48 * $dbu)}]
  set spread_y [expr {round(12 * $dbu)}]
  set core [$block getCoreArea]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[info exists ::spare_keepouts]} {
    foreach keepout $::spare_keepouts {
      lassign $keepout what x0 y0 x1 y1
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  set best_fill inf
  set cells [expr {int($reach / $bin)}]
  set i0 [expr {int($x / $step)}]
  set j0 [expr {int($y / $step)}]
  for {set i [expr {$i0 - $cells}]} {$i <= $i0 + $cells} {incr i} {
    for {set j [expr {$j0 - $cells}]} {$j <= $j0 + $cells} {incr j} {
      set cx [expr {$i * $step + $step / 2}]
      set cy [expr {$j * $step + $step / 2}]
      if {abs($cx - $x) + abs($cy - $y) > $reach * $dbu} {
        continue
      }
      if {$cx - $step < [$core xMin] || $cx + $step > [$core xMax] || $cy - $step < [$core yMin] || $cy + $step > [$core yMax]} {
        continue
      }
      set clear 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx + $spread_x > $x0 && $cx - $spread_x < $x1 && $cy + $spread_y > $y0 && $cy - $spread_y < $y1} {
          set clear 0
          break
        }
      }
      set inside ""
      foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$cx - $step / 2 >= $x0 && $cx + $step / 2 <= $x1 && $cy - $step / 2 >= $y0 && $cy + $step / 2 <= $y1} {
          set inside $name
        }
      }
      if {!$clear || $inside ne $fence} {
        continue
      }
      set fill 0.0
      foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
          set key "[expr {$i + $di}] [expr {$j + $dj}]"
          if {[dict exists $grid $key]} {
            set fill [expr {$fill + [dict get $grid $key]}]
          }
        }
      }
      set fill [expr {$fill + 0.001 * (abs($cx - $x) + abs($cy - $y)) / $dbu}]
      if {$fill < $best_fill} {
        set best_fill $fill
        set best [list $cx $cy]
      }
    }
  }
  return $best
}

# Inserts every cluster of the plan; returns the list of clusters as
# {name x_um y_um group_or_empty served_cells}
proc ::spares::insert {} {
  variable prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set pitch [expr {round(4.8 * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  set clusters {}
  set grid [density $::spare_bin_um]
  foreach entry $::spare_clusters {
    lassign $entry unit count patterns
    set served [matching $patterns]
    if {[llength $served] < $count} {
      error "spares: unit $unit has [llength $served] cells for $count clusters"
    }
    set index 0
    foreach group [groups $served $count] {
      set name ${unit}_$index
      incr index
      # the fence that holds most of the group's cells, if any does
      set fences [dict create]
      foreach inst $group {
        set fence [$inst getGroup]
        if {$fence ne "NULL"} {
          dict incr fences [$fence getName]
        }
      }
      set fence ""
      dict for {fence_name cells} $fences {
        if {$cells * 2 > [llength $group]} {
          set fence $fence_name
        }
      }
      # the cluster's point: the least filled place near the group's median
      set x [median [lmap inst $group {lindex [centre $inst] 0}]]
      set y [median [lmap inst $group {lindex [centre $inst] 1}]]
      # no open bin within reach: look up to five times as far
      set spot {}
      foreach reach [lmap factor {1 2 3 4 5} {expr {$factor * $::spare_search_um}}] {
        set spot [open_spot $x $y $reach $::spare_bin_um $grid $fence]
        if {[llength $spot] > 0} {
          break
        }
      }
      if {[llength $spot] == 0} {
        error "spares: no open place for cluster $name within [expr {5 * $::spare_search_um}] um"
      }
      puts [format "spares: cluster %s at %.1f %.1f um, %.0f um from its group's median" $name \
        [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}] \
        [expr {double(abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)) / $dbu}]]
      lassign $spot x y
      # the bins that this cluster's block covers are taken
      set i0 [expr {int($x / ($::spare_bin_um * $dbu))}]
      set j0 [expr {int($y / ($::spare_bin_um * $dbu))}]
      for {set i [expr {$i0 - 2}]} {$i <= $i0 + 2} {incr i} {
        for {set j [expr {$j0 - 1}]} {$j <= $j0 + 1} {incr j} {
          dict set grid "$i $j" 1e9
        }
      }

      # the spares, in a block of six columns around the cluster's point
      set cells {}
      set slot 0
      foreach {master_name number} $::spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spares: no master $master_name"
        }
        for {set k 0} {$k < $number} {incr k} {
          set inst_name ${prefix}${name}_[string map {sg13g2_ {}} $master_name]_$k
          set inst [odb::dbInst_create $block $master $inst_name]
          set dx [expr {($slot % 6 - 3) * 2 * $pitch}]
          set dy [expr {($slot / 6 - 2) * $row}]
          $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
          $inst setPlacementStatus PLACED
          lappend cells $inst
          incr slot
        }
      }
      # tie cells, each with at most spare_tie_fanout loads
      set ties {low {} high {}}
      set tie_count 0
      set loads {low 0 high 0}
      foreach inst $cells {
        foreach pin [tied_inputs [$inst getMaster]] {
          lassign $pin pin_name level
          if {[dict get $loads $level] % $::spare_tie_fanout == 0} {
            set tie_master [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
            set tie_index [llength [dict get $ties $level]]
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] \
              ${prefix}${name}_[string map {sg13g2_ {}} $tie_master]_$tie_index]
            $tie setLocation [expr {$x + ($tie_count % 6 - 3) * 2 * $pitch + $pitch}] [expr {$y + (2 - $tie_count / 6) * $row}]
            $tie setPlacementStatus PLACED
            incr tie_count
            set net [odb::dbNet_create $block ${prefix}${name}_tie${level}_$tie_index]
            [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
            dict lappend ties $level [list $tie $net]
            lappend cells $tie
          }
          set net [lindex [lindex [dict get $ties $level] end] 1]
          [$inst findITerm $pin_name] connect $net
          dict incr loads $level
        }
      }
      # do-not-touch, or repair would size or remove cells with open outputs
      foreach inst $cells {
        $inst setDoNotTouch 1
        if {$fence ne ""} {
          [$block findGroup $fence] addInst $inst
        }
      }
      foreach level {low high} {
        foreach tie [dict get $ties $level] {
          [lindex $tie 1] setDoNotTouch 1
        }
      }
      lappend clusters [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $fence $group $cells]
    }
  }
  return $clusters
}

# After legalization: each spare within max_um (Manhattan) of its cluster's
# point, none in a placement blockage or a macro's halo, and the farthest
# served register reported. Writes a report and fails on a miss.
proc ::spares::check {clusters max_um report_file} {
  variable prefix
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    lappend keepouts [list blockage [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set h [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
      lappend keepouts [list "macro [$inst getName]" [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]]
    }
  }
  if {[info exists ::spare_keepouts]} {
    foreach keepout $::spare_keepouts {
      lassign $keepout what x0 y0 x1 y1
      lappend keepouts [concat [list $what] [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    }
  }
  set report [open $report_file w]
  puts $report "cluster\tx_um\ty_um\tfence\tcells\tarea_um2\tfarthest_spare_um\tfarthest_served_um\tserved"
  set misses 0
  set total_cells 0
  set total_area 0.0
  foreach cluster $clusters {
    lassign $cluster name x y fence served cells
    set far 0.0
    set area 0.0
    foreach inst $cells {
      lassign [centre $inst] cx cy
      set distance [expr {(abs($cx - $x * $dbu) + abs($cy - $y * $dbu)) / double($dbu)}]
      set far [expr {max($far, $distance)}]
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      foreach keepout $keepouts {
        lassign $keepout what x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          puts "spares: [$inst getName] stands in $what"
          incr misses
        }
      }
    }
    set reach 0.0
    foreach inst $served {
      lassign [centre $inst] cx cy
      set reach [expr {max($reach, (abs($cx - $x * $dbu) + abs($cy - $y * $dbu)) / double($dbu))}]
    }
    if {$far > $max_um} {
      puts "spares: cluster $name spreads $far um from its point, over $max_um"
      incr misses
    }
    incr total_cells [llength $cells]
    set total_area [expr {$total_area + $area}]
    puts $report [format "%s\t%.2f\t%.2f\t%s\t%d\t%.1f\t%.1f\t%.1f\t%d" $name $x $y \
      [expr {$fence eq "" ? "-" : $fence}] [llength $cells] $area $far $reach [llength $served]]
  }
  close $report
  puts [format "spares: %d clusters, %d cells with their ties, %.1f um2" [llength $clusters] $total_cells $total_area]
  if {$misses > 0} {
    error "spares: $misses cells out of place, see $report_file"
  }
}

# Spares keep their places from here on: later legalization takes them as
# fixed, so that a cluster stays where its plan put it
proc ::spares::hold {} {
  variable prefix
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "spares: $held cells held in place"
}
