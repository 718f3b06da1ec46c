# fpe_top, 150 MHz grade, in scan capture at the functional periods

set core_period 6.666
source [file join [file dirname [info script]] fpe_top_capture.sdc]
