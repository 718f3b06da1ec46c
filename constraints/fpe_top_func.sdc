# fpe_top in functional mode

set sdc_mode func
source [file join [file dirname [info script]] fpe_top.sdc]
