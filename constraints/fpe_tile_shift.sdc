# fpe_tile in scan shift at 25 MHz

set sdc_mode shift
source [file join [file dirname [info script]] fpe_tile.sdc]
