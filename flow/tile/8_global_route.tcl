# fpe_tile global route on Metal2 to Metal4, with antenna repair

set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(TILE_DIR)/7b_power_recovery.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
source $::env(LAYOUT_HOOK_DIR)/extraction_rules.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# layers
# Metal1 holds the rails and the cells' pins, and the top owns Metal5.
# Metal2 keeps more than the usual 0.65 for the band of input registers
# under the pins, whose vertical gcell edges overflowed by 127 tracks at 0.65.
set_routing_layers -signal Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

set report_dir $::env(TILE_DIR)/reports
global_route -congestion_report_file $report_dir/8_global_route_congestion.rpt -verbose

# antennas
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 30]
puts "antenna repair: [llength $diodes] diodes"
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/8_global_route_antennas.rpt

# report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_wire_length -summary -global_route
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/8_global_route_setup.rpt

write_db $::env(TILE_DIR)/8_global_route.odb
