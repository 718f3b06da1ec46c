# fpe_tile fill, final DEF, netlist, GDS, abstract and parasitics

set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(TILE_DIR)/9_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill
# Plain fill cells only, because the kit's decap cells break rule M1.b.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# router's checks with the fill in
set report_dir $::env(TILE_DIR)/reports
drt::check_drc -output_file $report_dir/10_finish_drc.rpt
set file [open $report_dir/10_finish_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set faults [check_wiring]
set antennas [check_antennas -report_file $report_dir/10_finish_antennas.rpt]
puts "finish: $violations router violations, $faults wiring faults, $antennas antenna violations"
if {$violations > 0 || $faults > 0} {
  error "the routed tile has $violations router violations and $faults wiring faults"
}

# hand-off views
# The database and DEF are written ahead of the extraction, which drops the
# router's patches. Pins stay on the kit's pin purpose (datatype 2) with their
# labels (datatype 25).
write_db $::env(TILE_DIR)/10_finish.odb
write_def $::env(TILE_DIR)/fpe_tile.def
write_verilog -remove_cells $fillers $::env(TILE_DIR)/fpe_tile.v
set gds_tech $platform/sg13g2.lyt
set gds_cells [list $platform/gds/sg13g2_stdcell.gds]
set gds_allow_empty ""
set gds_file $::env(TILE_DIR)/fpe_tile.gds
source $::env(LAYOUT_HOOK_DIR)/write_gds.tcl
# The top routes only Metal5 over the tile, so Metal1 to Metal4 are closed whole.
write_abstract_lef -bloat_occupied_layers $::env(TILE_DIR)/fpe_tile.lef

# parasitics by corner
# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast one 12% less, the spread of the kit's other rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $::env(TILE_DIR)/fpe_tile_nominal.spef
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set file [open $::env(TILE_DIR)/fpe_tile_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
}
read_spef -corner slow $::env(TILE_DIR)/fpe_tile_slow.spef
read_spef -corner fast $::env(TILE_DIR)/fpe_tile_fast.spef

# timing at both corners
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_finish_limits.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/10_finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/10_finish_hold.rpt
