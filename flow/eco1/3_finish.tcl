# fpe_top ECO 1: release 1.1's fill back where nothing stands, fill in the new gaps,
# final DEF, netlist, parasitics and GDS with the tiles and SRAMs merged

source flow/top/common.tcl
read_db $::env(ECO_DIR)/2_route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set report_dir $::env(ECO_DIR)/reports
source $::env(ECO_DIR)/1_eco_fill.tcl

# Spans of the placed cells along each row
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc overlaps {spans y x_low x_high} {
  if {![dict exists $spans $y]} {
    return 0
  }
  foreach span [dict get $spans $y] {
    if {[lindex $span 0] < $x_high && [lindex $span 1] > $x_low} {
      return 1
    }
  }
  return 0
}

# release 1.1's fill, under its own names, wherever it is still free
set restored 0
set dropped 0
foreach entry $eco_fill {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  if {[overlaps $spans $y $x [expr {$x + [$master getWidth]}]]} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "finish: $restored fill cells of release 1.1 back, $dropped under new cells"

# the rest of the gaps
# Plain fill cells only, because the kit's decap cells break rule M1.b.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set before [llength [$block getInsts]]
filler_placement $fillers
puts "finish: [expr {[llength [$block getInsts]] - $before}] new fill cells"
global_connect
check_placement -verbose

# router's checks with the fill in
drt::check_drc -output_file $report_dir/3_finish_drc.rpt
set file [open $report_dir/3_finish_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set faults [check_wiring]
set antennas [check_antennas -report_file $report_dir/3_finish_antennas.rpt]
puts "finish: $violations router violations, $faults wiring faults, $antennas antenna violations"
if {$violations > 0 || $faults > 0} {
  error "the ECO's top has $violations router violations and $faults wiring faults,\
    listed in $report_dir/3_finish_drc.rpt"
}

# hand-off views
# The database and DEF are written ahead of the extraction, which drops the
# router's patches. The GDS takes the kit's cells, the SRAMs and the routed
# tile from their own GDS files.
write_db $::env(ECO_DIR)/3_finish.odb
write_def $::env(ECO_DIR)/fpe_top.def
write_verilog -remove_cells $fillers $::env(ECO_DIR)/fpe_top.v
# The SRAM's GDS holds its bit-cell kit's edge, corner and tap cells empty,
# as the kit ships them.
set gds_tech $platform/sg13g2.lyt
set gds_cells [list $platform/gds/sg13g2_stdcell.gds $sram_views/gds/$sram_master.gds $::env(TILE_GDS)]
set gds_allow_empty {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set gds_file $::env(ECO_DIR)/fpe_top.gds
source $::env(LAYOUT_HOOK_DIR)/write_gds.tcl

# parasitics by corner
# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast one 12% less, as release 1.1's finish does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $::env(ECO_DIR)/fpe_top_nominal.spef
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set file [open $::env(ECO_DIR)/fpe_top_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
}
read_spef -corner slow $::env(ECO_DIR)/fpe_top_slow.spef
read_spef -corner fast $::env(ECO_DIR)/fpe_top_fast.spef

# timing at both corners
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_finish_limits.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/3_finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/3_finish_hold.rpt
puts [format "eco finish timing: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
