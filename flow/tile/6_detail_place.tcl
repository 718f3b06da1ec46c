# fpe_tile repair and detailed placement

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TILE_DIR)/5_scan_stitch.odb
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# slew, load and fanout, scan_en's buffer tree included
estimate_parasitics -placement
repair_design

# setup, with some slack in hand for the clock tree and the routes
repair_timing -setup -setup_margin 0.3
global_connect

detailed_placement
check_placement -verbose

# every cell on the supplies
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# every endpoint constrained
# The SDC cuts the paths from scan_en, so the SCE pins stay untimed.
set setup_report $::env(TILE_DIR)/reports/6_detail_place_setup.rpt
file mkdir [file dirname $setup_report]
check_setup -unconstrained_endpoints -verbose > $setup_report
set file [open $setup_report]
set lines [split [read $file] "\n"]
close $file
set untimed {}
foreach line $lines {
  if {[string match "  *" $line] && ![string match "*/SCE" $line]} {
    lappend untimed [string trim $line]
  }
}
if {[llength $untimed] > 0} {
  error "[llength $untimed] unconstrained endpoints, such as [lindex $untimed 0]"
}

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3 \
  > $::env(TILE_DIR)/reports/6_detail_place_checks.rpt

# worst paths with their logic depth
set report [open $::env(TILE_DIR)/reports/6_detail_place_paths.rpt w]
puts $report "slack_ns\tcells\tstartpoint\tendpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  puts $report [format "%.3f\t%d\t%s\t%s" [get_property $path_end slack] $cells \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report

write_db $::env(TILE_DIR)/6_detail_place.odb
write_def $::env(TILE_DIR)/6_detail_place.def
write_verilog $::env(TILE_DIR)/6_detail_place.v
