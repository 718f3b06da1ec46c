# fpe_tile, 150 MHz grade, in functional mode

set sdc_mode func
source [file join [file dirname [info script]] fpe_tile_150.sdc]
