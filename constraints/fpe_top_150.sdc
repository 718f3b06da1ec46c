# fpe_top, 150 MHz grade

set core_period 6.666
source [file join [file dirname [info script]] fpe_top.sdc]
