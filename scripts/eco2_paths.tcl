# Timing of the paths that release 1.5's change touches, on one routed top at one corner and mode

set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$srams.lib
read_liberty $::env(PATHS_TILE_DIR)/fpe_tile_$corner.lib
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set report [open $::env(PATHS_REPORT) w]
proc line {text} {
  puts $::report $text
}

# Worst path through each pin, setup and hold
proc through {label pins} {
  set found [get_pins -quiet $pins]
  if {[llength $found] == 0} {
    line [format "%-44s %s" $label "no such pin"]
    return
  }
  foreach kind {max min} {
    set paths [find_timing_paths -through $found -path_delay $kind]
    if {[llength $paths] == 0} {
      line [format "%-44s %-5s unconstrained" $label [expr {$kind eq "max" ? "setup" : "hold"}]]
      continue
    }
    set path [lindex $paths 0]
    line [format "%-44s %-5s %7.3f ns  %s -> %s" $label [expr {$kind eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

line "corner $corner, [file tail $::env(PATHS_SDC)], [file tail $::env(PATHS_DB)]"

# clock arrival at the sinks of the leaf that the change joins
set leaf [get_nets -quiet clknet_leaf_13_ck_fab]
foreach pin [get_pins -quiet -of_objects $leaf -filter "direction == input"] {
  set arrival [get_property $pin arrival_max_rise]
  line [format "clock at %-40s %7.3f ns" [get_full_name $pin] $arrival]
}

# the moved uses, the synchronizer and the scan links
foreach {label pins} $::env(PATHS_PINS) {
  through $label $pins
}

close $report
