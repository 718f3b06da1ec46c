# fpe_tile in scan capture at the functional period

set sdc_mode capture
source [file join [file dirname [info script]] fpe_tile.sdc]
