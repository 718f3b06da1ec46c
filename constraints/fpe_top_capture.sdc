# fpe_top in scan capture at the functional periods

set sdc_mode capture
source [file join [file dirname [info script]] fpe_top.sdc]
