# fpe_top in scan capture at the functional periods

set sdc_mode capture
source [file join [file dirname [info script]] fpe_top.sdc]

# Resets in test
# The tester holds both resets inactive while it shifts and captures, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n}]
