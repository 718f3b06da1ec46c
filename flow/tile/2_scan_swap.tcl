# fpe_tile scan flop swap, ahead of the power grid

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TILE_DIR)/1_floorplan.odb
source flow/scan_swap.tcl

set swapped [scan_swap scan_en]
if {$swapped == 0} {
  error "no flop was swapped for a scan flop"
}
puts "scan swap: $swapped flops"

write_db $::env(TILE_DIR)/2_scan_swap.odb
write_def $::env(TILE_DIR)/2_scan_swap.def
