# fpe_top power grid: TopMetal1 and TopMetal2 over the L, Metal5 down to the macros' Metal4

source flow/top/common.tcl
read_db $::env(TOP_DIR)/3_scan_swap.odb

# supply pins of cells, tiles and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, joined straight to the TopMetal1 straps
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Tiles: Metal5 across their Metal4 straps. Metal5 is the top's only signal
# layer over a tile, so these stripes take a twentieth of it.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_stripe -grid tiles -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid tiles -layers {Metal4 Metal5}
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMs: VDD! covers the lower third of the macro and VDDARRAY! the rest, so
# the stripes repeat every 20 um to cross both in either orientation.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# every supply pin on its net
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "power grid: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "power grid: $open_supplies supply pins are on no net"
}

write_db $::env(TOP_DIR)/4_power_grid.odb
