# fpe_tile clock tree and timing repair at the slow and fast corners

set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(TILE_PLACED_DB)
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
source $::env(LAYOUT_HOOK_DIR)/extraction_rules.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# A later base sets some of this stage's values in a settings file
foreach settings $::env(TILE_SETTINGS) {
  source $settings
}

# port buffers
# Every port that switches gets a cell of its own at the pin. The clock's is
# the root of its tree, and scan_mode is held constant.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# input buffers in the band
# Outside the band of input registers, the buffer of an input stands just
# above it, so its wire climbs through the band from the pin and drops back
# to the register, and the band's top edge under the nd_ and tl_ pins runs
# out of vertical tracks. A buffer that drives a band register then joins
# the band.
if {[info exists input_buffers_in_band] && $input_buffers_in_band} {
  set block [ord::get_db_block]
  set band [$block findGroup input_registers]
  set band_buffers {}
  set joined 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || [$buffer getGroup] ne "NULL"} {
        continue
      }
      set output [$buffer findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] eq $band} {
          $band addInst $buffer
          lappend band_buffers [$buffer getName] [$bterm getName]
          incr joined
          break
        }
      }
    }
  }
  puts "input buffers in the band: $joined"
  if {$joined == 0} {
    error "input buffers: none drives a band register"
  }
}

# clock gates at the middle of their registers
# Each stage gate clocks a pipeline register that spreads over up to 1.1 mm
# of the tile, and placement leaves the gate beside its enable logic. Placed
# at the middle of its registers' box, the gate reaches them all with about
# half the wire, so its branch needs fewer levels.
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  place_inst -name [$inst getName] -location [list $x $y]
  incr gates
}
if {$gates == 0} {
  error "clock tree: no clock gate found"
}
detailed_placement
puts "clock gates: $gates placed at the middle of their registers"

# clock tree
# Cells stand at most 375 um apart, the wire on which an x16 inverter keeps
# 100 ps of slew at the slow corner on half Metal3 and half Metal4 (run record
# fpe_tile_clock_tree). The tree's root then stands near the middle of the
# tile. Leaves drive 8 pins, the kit's fanout limit. The x1 and x2 cells are
# left out, since with the x2 cells the leaves' slew reached 115 ps against
# the aim of 94 ps. The skew bound keeps the registers at the ports near the
# mean arrival, which the port budgets count from.
estimate_parasitics -placement
set clock_tree_options [list -sink_clustering_size 8 -distance_between_buffers 375 \
  -buf_list {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set clock_tree_max_skew 0.12
source $::env(LAYOUT_HOOK_DIR)/clock_tree.tcl

# clock input cell
# A later base names the tree's first cell in its settings. The top's tree
# reads this cell's input capacitance and delay from the tile's views.
if {[info exists clock_input_cell]} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet ck_core] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "clock input: ck_core has [llength $loads] loads"
  }
  set first [lindex $loads 0]
  puts "clock input: [$first getName] from [[$first getMaster] getName] to $clock_input_cell"
  $first swapMaster [[ord::get_db] findMaster $clock_input_cell]
}

# trunk
# The cells from the pin up to the root carry the edge alone. Their nets and
# the root's own keep to Metal3 and Metal4, so that the trunk runs up the
# tile on Metal4.
set net [$block findNet ck_core]
set trunk {}
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  lappend trunk $net
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}
lappend trunk $net
set net_layer_nets $trunk
set net_layer_range Metal3-Metal4
source $::env(LAYOUT_HOOK_DIR)/net_layers.tcl
puts "trunk: [llength $trunk] nets from ck_core to the root"
report_cts -out_file $::env(TILE_DIR)/reports/7_cts_tree.rpt

# port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew, load and fanout, scan_en's buffer tree included
repair_design

# scan_en buffer tree
# Every net from the port down through its buffers and inverters must keep to
# the fanout limit, or the tree was not built.
set block [ord::get_db_block]
set nets [list [$block findNet scan_en]]
set tree_cells 0
set widest 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[string match "sg13g2_buf_*" [$master getName]] || [string match "sg13g2_inv_*" [$master getName]]} {
        incr tree_cells
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
}
puts "scan_en tree: $tree_cells buffers and inverters, largest fanout $widest"
if {$tree_cells == 0 || $widest > 8} {
  error "scan_en has no buffer tree within the fanout limit of 8"
}

# setup, then hold with a margin, both corners loaded
# A margin of 0.05 ns left 27 ps at sign-off, and flat timing reads hold
# inside a tile a few ps worse than the tile alone.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1

# Repair moves some input buffers up to 300 um along the band, and their
# pin wires then run along the tile's edge. They go back over their pins
# before the cells are legalized.
if {[info exists band_buffers]} {
  set moved 0
  foreach {name port} $band_buffers {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    lassign [$buffer getLocation] old_x old_y
    if {abs($x - $old_x) > 20 * $dbu} {
      $buffer setLocation $x [[$block getCoreArea] yMin]
      incr moved
    }
  }
  puts "input buffers back over their pins: $moved"
}
detailed_placement
check_placement -verbose
global_connect

# report
set report_dir $::env(TILE_DIR)/reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_cts_limits.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/7_cts_hold.rpt

write_db $::env(TILE_DIR)/7_cts.odb
