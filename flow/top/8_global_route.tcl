# fpe_top global route of the placed top: overflow and timing on routed estimates

source flow/top/common.tcl
read_db $::env(TOP_PLACED_DB)
read_top_constraints
source $platform/setRC.tcl

# Signals up to Metal5. The adjustments, all above the platform's 0.05, keep
# room for the detailed router, most on Metal2 beside the cells' pins.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set report_dir $::env(TOP_DIR)/reports
file mkdir $report_dir
# The router writes the report only when a route overflows, so an old one goes first.
file delete $report_dir/8_congestion.rpt
# Nets are routed for congestion alone: weighted by slack, a few of them
# overfilled the corridor's foot while every path met with over 0.4 ns.
# Wires keep to the tracks, which the detailed router will use, rather than
# taking the closer pitch that the router falls back to on a full die.
set global_route_options [list -allow_congestion -congestion_iterations 200 -critical_nets_percentage 0 \
  -congestion_report_file $report_dir/8_congestion.rpt -verbose]
source $::env(LAYOUT_HOOK_DIR)/global_route.tcl

# timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 3 > $report_dir/8_global_route_timing.rpt

write_db $::env(TOP_DIR)/8_global_route.odb
write_guides $::env(TOP_DIR)/8_global_route.guide
