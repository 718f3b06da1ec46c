# fpe_top abstract: the L as an OVERLAP polygon, and no obstruction in the notch

source flow/top/common.tcl
read_db $::env(TOP_ABSTRACT_DB)
source $::env(TOP_DIR)/floorplan_sizes.tcl

# The router's abstract closes every layer over the whole bounding box, and so
# over the notch, where chip integration places the SDRAM controller and wires
# it to the node pins. Each of its boxes is cut back to the L.
set outline [format "0 %.3f %.3f %.3f %.3f 0 %.3f 0 %.3f %.3f 0 %.3f" \
  $notch_height $notch_width $notch_height $notch_width $die_width $die_width $die_height $die_height]
set whole_box [format "RECT 0 0 %s %s ;" [format %g $die_width] [format %g $die_height]]
set bloated $::env(TOP_DIR)/fpe_top_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

set source [open $bloated]
set text [read $source]
close $source
set lines {}
set boxes 0
foreach line [split $text "\n"] {
  set shape [string trim $line]
  if {$shape eq "OBS"} {
    lappend lines $line "    LAYER OVERLAP ;" "     POLYGON $outline ;"
    continue
  }
  if {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $shape -> x0 y0 x1 y1]} {
    if {$x0 == 0 && $y0 == 0 && abs($x1 - $die_width) < 0.001 && abs($y1 - $die_height) < 0.001} {
      lappend lines "     POLYGON $outline ;"
      incr boxes
      continue
    }
    if {$x0 < $notch_width && $y0 < $notch_height} {
      error "abstract: obstruction $shape reaches into the notch"
    }
  }
  lappend lines $line
}
if {$boxes == 0} {
  error "abstract: no obstruction of the whole box was found to cut back"
}
set abstract [open $::env(TOP_DIR)/fpe_top.lef w]
puts -nonewline $abstract [join $lines "\n"]
close $abstract
file delete $bloated
puts "abstract: $boxes layers cut back to the L"
