# fpe_tile first global placement, for the scan stitch

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TILE_DIR)/3_power_grid.odb
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# input registers
# The flops that take the stream ports straight on their D pins stay in a
# band along the south edge, so that the top's hop ends at the tile's pins.
# Left free, the tall tile pulled the first stage of the mass and softening
# delay lines up to 1.7 mm from their pins, and 0.3 pF onto the top's drivers.
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set input_registers {}
set register_area 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {ck_core rst_n scan_en scan_mode}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "D" && [$master findMTerm CLK] ne "NULL"} {
      lappend input_registers [$iterm getInst]
      set register_area [expr {$register_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
if {[llength $input_registers] == 0} {
  error "global placement: no input register found"
}

# The band holds them at the floorplan's 50%, in whole rows.
set core [$block getCoreArea]
set row_height 3.78
set band_rows [expr {int(ceil($register_area / 0.50 / ([$core dx] / $dbu) / $row_height))}]
set band_top [expr {[$core yMin] + round($band_rows * $row_height * $dbu)}]
set region [odb::dbRegion_create $block input_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $region input_registers]
foreach inst $input_registers {
  $group addInst $inst
}
puts [format "global placement: %d input registers, %.0f um2, in the lowest %d rows" \
  [llength $input_registers] $register_area $band_rows]

# Timing-driven placement runs with the scan flops swapped in by database
# edit, which the stock scan insertion does not allow on this kit.
global_placement -timing_driven -density 0.60

write_db $::env(TILE_DIR)/4_global_place.odb
