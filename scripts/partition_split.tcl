# Worst flat path through each tile port group, with its arrival where it crosses the tile's edge

foreach name {SPLIT_CELL_LIB SPLIT_SRAM_LIB SPLIT_TILE_NETLIST SPLIT_TILE_SPEF SPLIT_TOP_NETLIST SPLIT_TOP_SPEF SPLIT_SDC} {
  if {![file readable $::env($name)]} {
    puts "SPLIT FAIL missing $::env($name)"
    exit 1
  }
}

read_liberty $::env(SPLIT_CELL_LIB)
read_liberty $::env(SPLIT_SRAM_LIB)
read_verilog $::env(SPLIT_TILE_NETLIST)
read_verilog $::env(SPLIT_TOP_NETLIST)
if {![link_design -no_black_boxes fpe_top]} {
  puts "SPLIT FAIL fpe_top does not link"
  exit 1
}

# Parasitics of the top and of each tile, then the functional constraints with the trees built
read_spef $::env(SPLIT_TOP_SPEF)
set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == fpe_tile"] {get_full_name $tile}]]
foreach tile $tiles {
  read_spef -path $tile $::env(SPLIT_TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]

# The port delays count from this mean arrival at the registers
puts [format "SPLIT MEAN %.4f" [mean_clock_arrival ck_core]]

# A path's edge crossing is its first point on the other side of the tile's
# boundary; hierarchical pins are no points of a flat path.
set groups {nd_data nd_first nd_last nd_valid tl_data tl_word tl_valid rs_ready rst_n scan_in rs_data rs_valid rs_last rs_ovf scan_out}
foreach group $groups {
  foreach tile $tiles {
    set pins [get_pins -quiet "$tile/${group}*"]
    set path [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    if {[llength $pins] == 0 || [llength $path] == 0} {
      puts "SPLIT FAIL no path through $tile/$group"
      exit 1
    }
    set points [get_property $path points]
    set inside_first [expr {[string first "$tile/" [get_full_name [get_property [lindex $points 0] pin]]] == 0}]
    set crossing ""
    foreach point $points {
      set inside [expr {[string first "$tile/" [get_full_name [get_property $point pin]]] == 0}]
      if {$inside != $inside_first} {
        set crossing [get_property $point arrival]
        break
      }
    }
    if {$crossing eq ""} {
      puts "SPLIT FAIL the path through $tile/$group does not cross the tile's edge"
      exit 1
    }
    puts [format "SPLIT PATH %s %s %.4f %.4f %s %s" $group $tile [get_property $path slack] $crossing \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "SPLIT DONE"
