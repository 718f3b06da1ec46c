# fpe_tile, 150 MHz grade

set core_period 6.666

# The top's shares of the period at each tile port, split from the flat paths at 6.666 ns
set node_share 3.4
set target_share 3.9
set result_share 3.9
set reset_share 3.9
set scan_share 4.9

source [file join [file dirname [info script]] fpe_tile.sdc]
