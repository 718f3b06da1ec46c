# fpe_tile power grid: Metal1 rails, Metal4 straps as the supply pins

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TILE_DIR)/2_scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# No ring, since the top's Metal5 stripes land on these straps.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid tile -layers {Metal1 Metal4}
pdngen

write_db $::env(TILE_DIR)/3_power_grid.odb
