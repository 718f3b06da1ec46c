# Flat timing of fpe_top with the tiles as their routed netlists, one mode and one corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

# Every stop prints one FAIL line and leaves with a non-zero code.
proc fail {message} {
  global mode corner
  puts "FLAT FAIL $mode $corner: $message"
  exit 1
}

# A command whose error stops the check
proc read_or_fail {args} {
  if {[catch {uplevel 1 $args} message]} {
    fail "[lindex $args 0] stopped: $message"
  }
  return $message
}

# Figures are taken only from lines of the expected form.
proc parse_figure {text pattern what} {
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    fail "no $what in the report"
  }
  return $value
}

# Text that a report prints
proc report_text {args} {
  with_output_to_variable text $args
  return $text
}

# Least slack of the end-point table that report_checks -format end prints;
# with required set, no path at all stops the check
proc least_slack {arguments what {required 1}} {
  set text [report_text report_checks {*}$arguments -format end -group_path_count 1 -digits 3]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
      fail "unparsed line for $what: $line"
    }
  }
  if {[llength $slacks] == 0} {
    if {$required} {
      fail "no path found for $what"
    }
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# inputs
if {$corner ni {slow fast}} {
  fail "the corner is slow or fast"
}
foreach name {FLAT_CELL_LIB FLAT_SRAM_LIB FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
  if {![file readable $::env($name)]} {
    fail "missing $::env($name)"
  }
}
set sdc_prefix constraints/fpe_top
if {[info exists ::env(FLAT_SDC_PREFIX)]} {
  set sdc_prefix $::env(FLAT_SDC_PREFIX)
}
set top_sdc ${sdc_prefix}_$mode.sdc
if {![file readable $top_sdc]} {
  fail "missing $top_sdc"
}

# SPEF headers name the design they describe
proc spef_design {file} {
  set channel [open $file]
  set design ""
  while {[gets $channel line] >= 0 && $design eq ""} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
  }
  close $channel
  return $design
}
if {[spef_design $::env(FLAT_TOP_SPEF)] ne "fpe_top"} {
  fail "$::env(FLAT_TOP_SPEF) describes [spef_design $::env(FLAT_TOP_SPEF)], not fpe_top"
}
if {[spef_design $::env(FLAT_TILE_SPEF)] ne "fpe_tile"} {
  fail "$::env(FLAT_TILE_SPEF) describes [spef_design $::env(FLAT_TILE_SPEF)], not fpe_tile"
}

# libraries and netlists
read_or_fail read_liberty $::env(FLAT_CELL_LIB)
read_or_fail read_liberty $::env(FLAT_SRAM_LIB)
read_or_fail read_verilog $::env(FLAT_TILE_NETLIST)
read_or_fail read_verilog $::env(FLAT_TOP_NETLIST)
# Without -no_black_boxes a module missing from the netlists would link as an
# empty box and time as met.
if {![read_or_fail link_design -no_black_boxes fpe_top]} {
  fail "fpe_top does not link: a cell is in no netlist or library"
}

set tiles [get_cells -quiet -filter "ref_name == fpe_tile"]
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
if {[llength $tile_names] != $::env(FLAT_TILES)} {
  fail "[llength $tile_names] tile instances, not $::env(FLAT_TILES)"
}
puts "tiles: [join $tile_names {, }]"

# parasitics
# They are read ahead of the constraints, so that the mean clock arrival
# that the port delays count from is that of the extracted trees.
read_or_fail read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tile_names {
  read_or_fail read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# constraints
# With the top's tree built, port delays count from the mean clock arrival
# and every clock is propagated. The placed top has no tree yet, so its
# clocks stay ideal, the tiles' included: every register is then taken as
# balanced, as the top's tree is to make them.
set top_tree $::env(FLAT_TOP_TREE)
if {$top_tree} {
  set ::clock_tree_built 1
}
read_or_fail read_sdc $top_sdc
if {$top_tree} {
  set_propagated_clock [all_clocks]
}

# unannotated nets
# Tie cells and drivers without loads carry no timing, so they are not
# counted; the rest must stay within the limit.
set text [report_text report_parasitic_annotation -report_unannotated]
set drivers [parse_figure $text {^Found ([0-9]+) unannotated drivers} "count of unannotated drivers"]
set counted {}
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $port]
  }
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  lappend counted $name
}
set partial [parse_figure $text {^Found ([0-9]+) partially unannotated drivers} "count of partly annotated drivers"]
set unannotated [expr {[llength $counted] + $partial}]
puts "unannotated: $drivers drivers, $unannotated with loads and not tied, $partial in part"
if {[llength $counted] > 0} {
  puts "unannotated with loads: [join [lrange $counted 0 19] { }]"
}
if {$unannotated > $::env(FLAT_UNANNOTATED_LIMIT)} {
  fail "$unannotated nets with loads have no parasitics, above the limit of $::env(FLAT_UNANNOTATED_LIMIT)"
}

# paths across the tile boundary and inside the tiles
set tile_inputs {}
set tile_outputs {}
set tile_registers {}
foreach tile $tiles {
  lappend tile_inputs {*}[get_pins -of_objects $tile -filter "direction == input"]
  lappend tile_outputs {*}[get_pins -of_objects $tile -filter "direction == output"]
}
set tile_inputs [lmap pin $tile_inputs {
  if {[string match */ck_core [get_full_name $pin]]} continue
  set pin
}]
foreach register [all_registers] {
  set name [get_full_name $register]
  foreach tile $tile_names {
    if {[string first $tile/ $name] == 0} {
      lappend tile_registers $register
      break
    }
  }
}
puts "boundary: [llength $tile_inputs] tile inputs, [llength $tile_outputs] tile outputs, [llength $tile_registers] tile registers"

# Setup, recovery and bounded delays are judged at the slow corner, hold and
# removal at the fast one.
if {$corner eq "slow"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}
set worst [parse_figure [report_text report_worst_slack -$side -digits 3] \
  "^worst slack $side (\\S+)" "worst $check slack"]
set total [parse_figure [report_text report_tns -$side -digits 3] \
  "^tns $side (\\S+)" "total negative $check slack"]
set into_tiles [least_slack [list -path_delay $side -through $tile_inputs] "paths into the tiles"]
set out_of_tiles [least_slack [list -path_delay $side -through $tile_outputs] "paths out of the tiles"]
set inside_tiles [least_slack [list -path_delay $side -from $tile_registers -to $tile_registers] "paths inside the tiles"]

# reports
report_checks -path_delay $side -group_path_count 10 -digits 3 -fields {slew cap fanout} > $report_dir/${check}_paths.rpt
report_checks -path_delay $side -through $tile_inputs -group_path_count 5 -digits 3 > $report_dir/${check}_into_tiles.rpt
report_checks -path_delay $side -through $tile_outputs -group_path_count 5 -digits 3 > $report_dir/${check}_out_of_tiles.rpt
report_checks -path_delay $side -from $tile_registers -to $tile_registers -group_path_count 5 -digits 3 \
  > $report_dir/${check}_inside_tiles.rpt

# least slack at each tile port, over the four tiles
set ports {}
foreach pin [concat $tile_inputs $tile_outputs] {
  regsub {\[[0-9]+\]$} [get_property $pin name] {} port
  dict lappend ports $port $pin
}
set file [open $report_dir/${check}_tile_ports.rpt w]
foreach port [lsort [dict keys $ports]] {
  set slack [least_slack [list -path_delay $side -through [dict get $ports $port]] "paths through $port" 0]
  puts $file [format "%-10s %8s" $port [expr {$slack eq "" ? "no path" : [format %.3f $slack]}]]
}
close $file

# result
set result [format "%-8s %-5s %-6s worst %7.3f  tns %9.3f  into tiles %7.3f  out of tiles %7.3f  inside tiles %7.3f" \
  $mode $corner $check $worst $total $into_tiles $out_of_tiles $inside_tiles]
set file [open $report_dir/result.txt w]
puts $file $result
close $file
puts "FLAT RESULT $result"
foreach {what slack} [list "worst $check" $worst "$check into the tiles" $into_tiles \
    "$check out of the tiles" $out_of_tiles "$check inside the tiles" $inside_tiles] {
  if {$slack < 0} {
    fail "negative slack, $what $slack ns"
  }
}
puts "FLAT PASS $mode $corner"
