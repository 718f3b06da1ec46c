# fpe_top clock trees and timing repair at the slow and fast corners

source flow/top/common.tcl
read_db $::env(TOP_DIR)/8_global_route.odb
read_top_constraints
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
source $::env(LAYOUT_HOOK_DIR)/extraction_rules.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# port buffers
# Every port that switches gets a cell of its own at the pin. The clocks'
# are the roots of their trees, and scan_mode is held constant.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# node port buffers in the port's fence
# Outside the fence, the node pins' buffers were pushed east of it, and each
# node wire crossed the fence's east edge to its buffer and back, at the
# inner corner where the strip is full. A later base puts them in the fence.
if {[setting node_port_logic 0]} {
  set block [ord::get_db_block]
  set port_fence [$block findGroup node_port]
  set joined 0
  foreach bterm [$block getBTerms] {
    if {![string match node_* [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {[$buffer getGroup] eq "NULL" && [regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
        $port_fence addInst $buffer
        incr joined
      }
    }
  }
  puts "node port buffers in the fence: $joined"
  if {$joined == 0} {
    error "node port: no buffer found at the node pins"
  }
}

# clock trees
# The kit's fanout limit of 8 holds on clock nets too. Each tile's ck_core
# pin is a sink whose insertion delay, about 1.37 ns at the slow corner, the
# tree takes from the tile's clock tree path in its timing view, so the tile
# pins are reached that much earlier than the top's own registers.
estimate_parasitics -placement
set clock_tree_options [list -sink_clustering_size 8 -distance_between_buffers 150]
set clock_tree_max_skew [setting clock_tree_max_skew 0.15]
source $::env(LAYOUT_HOOK_DIR)/clock_tree.tcl
set report_dir $::env(TOP_DIR)/reports
file mkdir $report_dir
report_cts -out_file $report_dir/9_cts_tree.rpt

# port budgets from the mean clock arrival
set ::clock_tree_built 1
read_top_constraints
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

# setup, both corners loaded
repair_timing -setup -setup_margin 0.2

# test-mode resets
# The layout's constraints hold scan_mode at 0, where every reset pin takes
# its synchronizer's output. In scan capture the reset ports drive the reset
# pins and the tiles' rst_n through the bypass multiplexers, within 7.5 ns of
# the port, the AHB input delay included. That case is timed and repaired here
# as well, with scan_en at its capture value, and the layout's case restored.
unset_case_analysis [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
repair_timing -setup -setup_margin 0.2
report_worst_slack -max
unset_case_analysis [get_ports {scan_mode scan_en}]
set_case_analysis 0 [get_ports scan_mode]

# hold, both corners loaded
# Hold into the SRAMs' data and address pins loses about 0.1 ns from
# placement estimates to the routed top, so the margin here is 0.15 ns and the
# post-route hold stage mends what is left under 0.1 ns.
repair_timing -hold -hold_margin 0.15
detailed_placement

# Load and slew once more on the legalized cells, with fresh estimates: after
# the hold repair a buf_1 whose six loads stand 1.1 mm away read 0.36 pF
# against its limit of 0.30 pF, which the repair's own estimate missed.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
check_constrained $report_dir/9_unconstrained.rpt 1
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_cts_limits.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/9_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/9_cts_hold.rpt

write_db $::env(TOP_DIR)/9_cts.odb
