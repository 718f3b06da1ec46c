# Netlist and estimated parasitics of the placed fpe_top, for flat timing before the top is routed

read_liberty $::env(FLAT_CELL_LIB)
read_liberty $::env(FLAT_SRAM_LIB)
read_liberty $::env(FLAT_TILE_LIB)
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_def $::env(FLAT_TOP_DEF)
write_verilog $::env(FLAT_ESTIMATE_DIR)/fpe_top.v

# parasitics from placement
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set nominal $::env(FLAT_ESTIMATE_DIR)/fpe_top_nominal.spef
estimate_parasitics -placement -spef_file $nominal

# corners
# As for the tile's extraction, the slow corner takes 12% more capacitance
# and the fast one 12% less.
set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
if {![regexp {\*C_UNIT 1 PF} $text]} {
  error "the estimate has no C_UNIT line of 1 PF"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $::env(FLAT_ESTIMATE_DIR)/fpe_top_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
}
