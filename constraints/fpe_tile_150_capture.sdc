# fpe_tile, 150 MHz grade, in scan capture at the functional period

set sdc_mode capture
source [file join [file dirname [info script]] fpe_tile_150.sdc]
