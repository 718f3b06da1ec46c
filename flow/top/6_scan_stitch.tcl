# fpe_top scan stitch by location: two chains on ck_core, one on ck_fab

source flow/top/common.tcl
read_db $::env(TOP_DIR)/5_global_place.odb
source flow/scan_stitch.tcl
source $::env(TOP_DIR)/floorplan_sizes.tcl

# Orders a stripe so that no link joins two SRAM channels across a macro:
# the flops outside the channels first, as a U, then each channel from the
# bottom up, in along its upper half from the mouth and out along its lower
# half.
proc scan_order_column {flops} {
  set column_right [expr {$::column_x + $::sram_width}]
  set pitch [expr {2 * $::sram_height + $::sram_channel + $::sram_back}]
  set open {}
  set channels [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    set pair [expr {int(floor(($::column_top - $y) / $pitch))}]
    set channel_top [expr {$::column_top - $pair * $pitch - $::sram_height}]
    if {$x < $column_right && $pair >= 0 && $pair < 4 && $y < $channel_top && $y >= $channel_top - $::sram_channel} {
      dict lappend channels $pair [list $inst $x [expr {$y >= $channel_top - $::sram_channel / 2}]]
    } else {
      lappend open $flop
    }
  }
  set order [scan_order_stripe $open]
  foreach pair [lsort -integer -decreasing [dict keys $channels]] {
    set upper {}
    set lower {}
    foreach flop [dict get $channels $pair] {
      if {[lindex $flop 2]} {
        lappend upper $flop
      } else {
        lappend lower $flop
      }
    }
    foreach flop [concat [lsort -real -decreasing -index 1 $upper] [lsort -real -increasing -index 1 $lower]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Tile chains use ports 0 to 15 and pass the top untouched. No chain may end
# on a synchronizer's first stage, stage_q[0] of fpe_sync and fpe_reset_sync.
set sync_first_stages {stage_q[0]}
set first_stages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string first $sync_first_stages [string map {\\ {}} [$inst getName]]] >= 0} {
    lappend first_stages [$inst getName]
  }
}
if {[llength $first_stages] == 0} {
  error "scan stitch: no synchronizer first stage matches $sync_first_stages"
}
puts "scan stitch: [llength $first_stages] synchronizer first stages"
set chains [scan_stitch {ck_core {16 17} ck_fab {18}} scan_in scan_out $sync_first_stages 1500 scan_order_column]

set report [open $::env(TOP_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock length first last
  puts $report "chain $index clock $clock length $length first $first last $last"
  puts "scan chain $index: $length flops on $clock"
}
close $report
if {[llength $chains] != 3} {
  error "scan stitch: [llength $chains] chains, 3 expected"
}
foreach chain $chains {
  if {[lindex $chain 4] in $first_stages} {
    error "scan stitch: chain [lindex $chain 0] ends on the synchronizer stage [lindex $chain 4]"
  }
}

write_db $::env(TOP_DIR)/6_scan_stitch.odb
