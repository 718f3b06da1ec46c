# fpe_top in scan shift at 25 MHz

set sdc_mode shift
source [file join [file dirname [info script]] fpe_top.sdc]

# Resets in test
# The tester holds both resets inactive while it shifts and captures, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n}]
