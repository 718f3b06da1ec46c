# fpe_tile constraints. The mode files set sdc_mode; without it (layout) scan_en stays free.

if {![info exists sdc_mode]} {
    set sdc_mode layout
}
set shift [expr {$sdc_mode eq "shift"}]

# Grade: the 133 MHz period and the top's shares of it, unless the 150 MHz grade's file has set its own
foreach {name value} {core_period 7.5 node_share 4.0 target_share 4.5 result_share 4.5 reset_share 4.5 scan_share 5.5} {
    if {![info exists $name]} {
        set $name $value
    }
}

# ck_core
create_clock -name ck_core -period [expr {$shift ? 40.0 : $core_period}] [get_ports ck_core]
set_clock_uncertainty -setup 0.225 [get_clocks ck_core]
set_clock_uncertainty -hold 0.05 [get_clocks ck_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
if {$sdc_mode eq "func"} {
    # Functional mode: the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift: every clock gate is open and the chains shift
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
    # Capture at the functional period, with the chains' flops loading their functional inputs
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Layout: scan_en is left free so that the shift paths are timed and repaired at the functional period.
    # The tile has no reset bypass. The top's bypass of the test modes is untimed in every sign-off mode.
    set_case_analysis 0 [get_ports scan_mode]
    # scan_en is held constant in every sign-off mode, so no path from it needs a period
    set_false_path -from [get_ports scan_en]
}

# Drive and load at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival ck_core]

# Node broadcast from the top's last stage, one hop of at most 1.2 mm away
set node_inputs [get_ports {nd_valid nd_first nd_last nd_data[*]}]
set_input_delay {*}$core_edge -max [expr {$shift ? 9.75 : $node_share}] $node_inputs
set_input_delay {*}$core_edge -min 0.0 $node_inputs

# Shadow target words from the target loader's output register
set target_inputs [get_ports {tl_valid tl_word[*] tl_data[*]}]
set_input_delay {*}$core_edge -max [expr {$shift ? 9.75 : $target_share}] $target_inputs
set_input_delay {*}$core_edge -min 0.0 $target_inputs

# Result beats into the result unloader
set result_outputs [get_ports {rs_valid rs_data[*] rs_last rs_ovf}]
set_output_delay {*}$core_edge -max [expr {$shift ? 9.75 : $result_share}] $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs
set_input_delay {*}$core_edge -max [expr {$shift ? 9.75 : $result_share}] [get_ports rs_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rs_ready]

# Reset from the top's reset register stage, released synchronously to ck_core
set_input_delay {*}$core_edge -max [expr {$shift ? 9.75 : $reset_share}] [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]

# Scan, straight from and to the top's scan ports, which take 3.75 ns in func and capture and 8 ns in
# shift, plus up to 1.75 ns of the top's wiring; every port takes that share in shift
set scan_budget [expr {$shift ? 9.75 : $scan_share}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
