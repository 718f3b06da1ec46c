# Picture of the placed or the routed top, from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $::env(TILE_LEF)
read_def $::env(TOP_IMAGE_DEF)

# cells and macros over the outline, without supply straps; the routed top
# shows its signal wires too, and no fill
set options {-display_option {Layers/* false} -display_option {Tracks/Pref false} \
  -display_option {Misc/Instances/Pins false}}
if {[info exists ::env(TOP_IMAGE_WIRES)]} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    lappend options -display_option [list Layers/$layer true]
  }
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false]
}
save_image -width 960 {*}$options $::env(TOP_IMAGE)
