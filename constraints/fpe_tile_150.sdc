# fpe_tile, 150 MHz grade

set core_period 6.666

# The top's shares of the period at each tile port, split from the flat paths at 6.666 ns
set node_share 2.9
set target_share 4.25
set result_share 3.95
set reset_share 3.2
set scan_share 5.0

source [file join [file dirname [info script]] fpe_tile.sdc]
