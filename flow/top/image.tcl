# Picture of the placed top, from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $::env(TILE_LEF)
read_def $::env(TOP_IMAGE_DEF)

# cells and macros over the outline, without wires and supply straps
save_image -width 960 -display_option {Layers/* false} -display_option {Tracks/Pref false} \
  -display_option {Misc/Instances/Pins false} $::env(TOP_IMAGE)
