# Views and object queries shared by the stages of fpe_top

set platform $::env(PLATFORM_DIR)
# The SRAM's views come from the kit. The platform's Liberty gives A_DOUT a
# max_capacitance of 6.4e-14 pF, and sign-off times with a copy that reads
# 0.064 pF, which is the kit's file.
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tile_master fpe_tile

# Timing views: the slow corner up to the clock tree, then the slow and fast
# corners together, so that hold is repaired where it binds
if {[info exists ::env(TILE_FAST_LIB)]} {
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $sram_views/lib/${sram_master}_slow_1p08V_125C.lib
  read_liberty -corner slow $::env(TILE_LIB)
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib
  read_liberty -corner fast $::env(TILE_FAST_LIB)
} else {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_views/lib/${sram_master}_slow_1p08V_125C.lib
  read_liberty $::env(TILE_LIB)
}

# Settings of a speed grade, which a stage takes in place of its own
namespace eval ::grade {
  variable setting
  array set setting {}
  if {[info exists ::env(TOP_GRADE_SETTINGS)]} {
    foreach settings $::env(TOP_GRADE_SETTINGS) {
      source $settings
    }
  }
}
proc setting {name value} {
  if {[info exists ::grade::setting($name)]} {
    return $::grade::setting($name)
  }
  return $value
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Sizes on a grid of pitch, rounded up or down
proc grid_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc grid_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Top-level constraints, every file of the top. While they are read, a query
# that matches nothing stops the run, unless it is written with -quiet.
proc read_top_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach sdc $::env(TOP_SDC) {
      read_sdc $sdc
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Endpoints without constraints stop the run. The constraints leave scan_en
# untimed here, since every sign-off mode holds it constant, so the scan
# enable pins of flops, clock gates and tiles are left out; so are the scan
# data pins before the stitch, and inputs that nothing reads.
proc check_constrained {report_file stitched} {
  check_setup -verbose -unconstrained_endpoints > $report_file
  set report [open $report_file]
  set endpoints {}
  foreach line [split [read $report] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} {
      continue
    }
    if {[string match */SCE $line] || [string match */scan_en $line]} {
      continue
    }
    if {!$stitched && [string match */SCD $line]} {
      continue
    }
    # Behind the clock tree the port delays name a reference pin, and the
    # timer then lists the inputs that nothing reads as endpoints.
    set bterm [[ord::get_db_block] findBTerm $line]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      continue
    }
    lappend endpoints $line
  }
  close $report
  if {[llength $endpoints] > 0} {
    puts [join [lrange $endpoints 0 19] "\n"]
    error "[llength $endpoints] endpoints without constraints, listed in $report_file"
  }
}
