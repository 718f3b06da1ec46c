# fpe_top constraints. The mode files set sdc_mode; without it (layout) scan_en stays free.

if {![info exists sdc_mode]} {
    set sdc_mode layout
}
set shift [expr {$sdc_mode eq "shift"}]

# Grade: the 133 MHz period unless the 150 MHz grade's file has set its own
if {![info exists core_period]} {
    set core_period 7.5
}

# ck_core
create_clock -name ck_core -period [expr {$shift ? 40.0 : $core_period}] [get_ports ck_core]
set_clock_uncertainty -setup 0.225 [get_clocks ck_core]
set_clock_uncertainty -hold 0.05 [get_clocks ck_core]

# ck_fab
create_clock -name ck_fab -period [expr {$shift ? 40.0 : 10.0}] [get_ports ck_fab]
set_clock_uncertainty -setup 0.225 [get_clocks ck_fab]
set_clock_uncertainty -hold 0.05 [get_clocks ck_fab]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
if {$sdc_mode eq "func"} {
    # Functional mode: the clock gates follow their enables and the resets pass their synchronizers
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift: every clock gate is open and every reset pin follows its reset port
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
    # Capture at the functional periods, with the resets still straight from their ports
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Layout: scan_en is left free so that the shift paths are timed and repaired at the functional period.
    # scan_mode at 0 leaves the reset bypass of the test modes untimed here, as in every sign-off mode.
    set_case_analysis 0 [get_ports scan_mode]
    # scan_en is held constant in every sign-off mode, so no path from it needs a period
    set_false_path -from [get_ports scan_en]
}

# Drive and load at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival ck_core]
set fab_edge [at_mean_arrival ck_fab]

# Node ingest, facing the SDRAM controller
set node_budget [expr {$shift ? 8.0 : 3.0}]
set node_inputs [get_ports {node_valid node_data[*] node_last}]
set_input_delay {*}$core_edge -max $node_budget $node_inputs
set_input_delay {*}$core_edge -min 0.0 $node_inputs
set_output_delay {*}$core_edge -max $node_budget [get_ports node_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports node_ready]

# Targets
set stream_budget [expr {$shift ? 8.0 : 3.75}]
set target_inputs [get_ports {tgt_valid tgt_data[*] tgt_last}]
set_input_delay {*}$core_edge -max $stream_budget $target_inputs
set_input_delay {*}$core_edge -min 0.0 $target_inputs
set_output_delay {*}$core_edge -max $stream_budget [get_ports tgt_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports tgt_ready]

# Results
set result_outputs [get_ports {res_valid res_data[*] res_last res_ovf}]
set_output_delay {*}$core_edge -max $stream_budget $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs
set_input_delay {*}$core_edge -max $stream_budget [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]

# AHB-Lite, with rst_fab_n, which the fabric releases synchronously to ck_fab
set ahb_budget [expr {$shift ? 8.0 : 4.5}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$fab_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fab_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$fab_edge -min 0.0 $ahb_outputs

# Scan: chains 0 to 17 on ck_core, chain 18 on ck_fab, and the enables into both
set scan_budget [expr {$shift ? 8.0 : 3.75}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$fab_edge -max $scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$fab_edge -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$fab_edge -max $scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$fab_edge -min 0.0 [get_ports {scan_out[18]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max $scan_budget $scan_controls
set_input_delay {*}$core_edge -min 0.0 $scan_controls
set_input_delay {*}$fab_edge -max $scan_budget -add_delay $scan_controls
set_input_delay {*}$fab_edge -min 0.0 -add_delay $scan_controls

# Asynchronous resets
# No mode times the reset ports through the scan-mode bypass to the reset pins, because the test modes
# hold both ports at 1 and func does not select the bypass. A tester must assert and release a reset in
# test mode with both clocks stopped.
# rst_core_n may change at any time. In func it reaches only the core's reset synchronizer, so its delay
# is bounded and its hold left out.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Hold of rst_core_n is not timed, as the port is asynchronous
set_false_path -hold -from [get_ports rst_core_n]
# rst_fab_n is a ck_fab input, but it also resets the core through the core's reset synchronizer. That
# path crosses into ck_core and is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_fab_n] -to [get_clocks ck_core]
# The crossing of rst_fab_n into ck_core has no hold relation
set_false_path -hold -from [get_ports rst_fab_n] -to [get_clocks ck_core]
# The core's reset enters ck_fab only at the first stages of its indicator synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cdc/u_core_reset/stage_q*}] -to [get_pins {u_cdc/u_core_indicator/stage_q*/RESET_B}]
# The indicator synchronizer's reset is asynchronous to ck_fab
set_false_path -hold -from [get_cells {u_cdc/u_core_reset/stage_q*}] -to [get_pins {u_cdc/u_core_indicator/stage_q*/RESET_B}]

# ck_fab to ck_core
# The CTRL and SCALE request toggle enters ck_core only at its synchronizer's first stage
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cdc/config_request_q*}] -to [get_pins {u_cdc/u_config_request_sync/stage_q[0]*/D}]
# The request toggle's synchronizer has no hold relation to ck_fab
set_false_path -hold -from [get_cells {u_cdc/config_request_q*}] -to [get_pins {u_cdc/u_config_request_sync/stage_q[0]*/D}]
# The status acknowledge toggle enters ck_core only at its synchronizer's first stage
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cdc/status_reference_q*}] -to [get_pins {u_cdc/u_status_ack_sync/stage_q[0]*/D}]
# The status acknowledge toggle's synchronizer has no hold relation to ck_fab
set_false_path -hold -from [get_cells {u_cdc/status_reference_q*}] -to [get_pins {u_cdc/u_status_ack_sync/stage_q[0]*/D}]
# The snapshot is held from its request until the acknowledge returns, so the core samples it stable
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cdc/config_snapshot_q*}] -to [get_pins {u_cdc/core_enable_q*/D u_cdc/core_scale_q*/D}]
# The snapshot's capture in ck_core has no hold relation to ck_fab
set_false_path -hold -from [get_cells {u_cdc/config_snapshot_q*}] -to [get_pins {u_cdc/core_enable_q*/D u_cdc/core_scale_q*/D}]

# ck_core to ck_fab
# The CTRL and SCALE acknowledge toggle enters ck_fab only at its synchronizer's first stage
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cdc/config_reference_q*}] -to [get_pins {u_cdc/u_config_ack_sync/stage_q[0]*/D}]
# The acknowledge toggle's synchronizer has no hold relation to ck_core
set_false_path -hold -from [get_cells {u_cdc/config_reference_q*}] -to [get_pins {u_cdc/u_config_ack_sync/stage_q[0]*/D}]
# The status request toggle enters ck_fab only at its synchronizer's first stage
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cdc/status_request_q*}] -to [get_pins {u_cdc/u_status_request_sync/stage_q[0]*/D}]
# The status request toggle's synchronizer has no hold relation to ck_core
set_false_path -hold -from [get_cells {u_cdc/status_request_q*}] -to [get_pins {u_cdc/u_status_request_sync/stage_q[0]*/D}]
# The status snapshot is held from its request until the acknowledge returns, so ck_fab samples it stable
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cdc/status_snapshot_q*}] -to [get_pins {u_cdc/status_copy_q*/D}]
# The status snapshot's capture in ck_fab has no hold relation to ck_core
set_false_path -hold -from [get_cells {u_cdc/status_snapshot_q*}] -to [get_pins {u_cdc/status_copy_q*/D}]
# The overflow toggles enter ck_fab only at their synchronizers' first stages
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cdc/overflow_toggle_q*}] -to [get_pins {u_cdc/g_overflow*u_sync/stage_q[0]*/D}]
# The overflow toggles' synchronizers have no hold relation to ck_core
set_false_path -hold -from [get_cells {u_cdc/overflow_toggle_q*}] -to [get_pins {u_cdc/g_overflow*u_sync/stage_q[0]*/D}]
