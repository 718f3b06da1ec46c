# fpe_tile power recovery on the paths that keep slack beyond the closure margins

set platform $::env(PLATFORM_DIR)
define_corners slow fast typ
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(TILE_DIR)/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
source $::env(LAYOUT_HOOK_DIR)/extraction_rules.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# before
# The power is the typical corner's with the timer's default activity, so it
# only compares the two sides of this stage.
set block [ord::get_db_block]
estimate_parasitics -placement
report_power -corner typ
report_worst_slack -max
report_worst_slack -min
report_design_area
puts "cells before recovery: [llength [$block getInsts]]"

# port buffers keep their cells
# The top times its wires to and from the tile with these cells, so the
# recovery leaves them as the repair after the tree sized them.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend port_buffers [[$iterm getInst] getName]
  }
}
set_dont_touch $port_buffers
puts "port buffers kept: [llength $port_buffers]"

# power recovery
# Cells on paths with slack to spare are sized down or unbuffered until those
# paths keep 0.4 ns on this estimate, twice the margin of the repair after the
# tree. The result outputs lose up to 0.23 ns from here to sign-off on their
# wires to the pins, and at 0.2 ns they ended at +0.17 ns there (run record
# fpe_tile_power_recovery).
set setup_before [worst_slack -max]
set setup_margin 0.4
repair_timing -recover_power 100 -setup_margin $setup_margin
unset_dont_touch $port_buffers

# hold, to the margin of the repair after the tree
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# report
set report_dir $::env(TILE_DIR)/reports
estimate_parasitics -placement
report_power -corner typ
report_power -corner typ > $report_dir/7b_power_recovery_power.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
puts "cells after recovery: [llength [$block getInsts]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7b_power_recovery_limits.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/7b_power_recovery_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/7b_power_recovery_hold.rpt

# margins kept
# A path that the tree stage left under the recovery margin must not lose
# slack here. Hold may end up to 15 ps under its margin, because the
# legalization after a hold repair moves the new cells (0.101 to 0.089 ns in
# the tree stage).
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "setup slack %.4f ns (%.4f before recovery), hold slack %.4f ns" $setup_slack $setup_before $hold_slack]
set setup_floor [expr {min($setup_margin, $setup_before)}]
if {$setup_slack < $setup_floor} {
  error "power recovery left setup slack $setup_slack ns, under $setup_floor ns"
}
if {$hold_slack < $hold_margin - 0.015} {
  error "power recovery left hold slack $hold_slack ns, under the margin of $hold_margin ns"
}

write_db $::env(TILE_DIR)/7b_power_recovery.odb
