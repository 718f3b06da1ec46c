# fpe_top antenna check of the routed DEF, read by OpenROAD as sign-off reads it

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $::env(TILE_LEF)
read_def $::env(TOP_DIR)/11b_hold_eco.def

# The router's own check once read clean where OpenROAD's found a tile input
# over the limit, because the two read the gate layer of the tile's abstract
# differently. This check reads the routed top as sign-off does and stops the
# flow ahead of the finish.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "the DEF holds no routed net, so its antennas can't be judged"
}

set report $::env(TOP_DIR)/reports/11c_antenna_check.rpt
set violations [check_antennas -report_file $report]
puts "antenna check: $violations violating nets of $routed routed"
if {$violations > 0} {
  error "the routed top has $violations nets over the antenna rules, listed in $report"
}
