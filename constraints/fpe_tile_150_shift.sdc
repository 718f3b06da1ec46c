# fpe_tile, 150 MHz grade, in scan shift at 25 MHz

set sdc_mode shift
source [file join [file dirname [info script]] fpe_tile_150.sdc]
