# fpe_top, 150 MHz grade, in scan shift at 25 MHz

set core_period 6.666
source [file join [file dirname [info script]] fpe_top_shift.sdc]
