# fpe_top scan flop swap of the top's own flops, ahead of the power grid

source flow/top/common.tcl
read_db $::env(TOP_DIR)/2_macro_pins.odb
source flow/scan_swap.tcl

set swapped [scan_swap scan_en]
if {$swapped == 0} {
  error "no flop was swapped for a scan flop"
}
puts "scan swap: $swapped flops"

write_db $::env(TOP_DIR)/3_scan_swap.odb
