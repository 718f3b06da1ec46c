# fpe_tile scan stitch by location: four chains on ck_core

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TILE_DIR)/4_global_place.odb
source flow/scan_stitch.tcl

# stage_q[0] is the first stage of fpe_sync and fpe_reset_sync. The tile
# holds neither today, but no chain may end on one.
set sync_first_stages {stage_q[0]}
set chains [scan_stitch {ck_core {0 1 2 3}} scan_in scan_out $sync_first_stages 1500]

set report [open $::env(TILE_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock length first last
  puts $report "chain $index clock $clock length $length first $first last $last"
  puts "scan chain $index: $length flops on $clock"
}
close $report

write_db $::env(TILE_DIR)/5_scan_stitch.odb
