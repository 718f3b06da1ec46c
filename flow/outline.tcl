# Tile width shared by both levels
#
# Four tiles stand in one row along the upper arm of the L, so the tile width
# sets the bounding box's width (4W + 3c) and with it the notch. At the first
# synthesis's tile area (1.105 mm2 of core at 50%), 1,300 sites (624 um) give a
# tile about 1,780 um high and a notch of about a quarter of the box.
set tile_width_sites 1300

# Outline at RTL freeze
# From the freeze on, the tile's rows, the box, the notch and the tile
# origins stay as they are. The floorplan scripts take them from here and stop
# when the netlist or the macros no longer fit them. The notch was widened
# from 1,523.52 um once after the freeze, when the corridor beside the SRAM
# column was sized from its wires and cells, so that the top reaches 52% at
# the floorplan.
set tile_rows 471
set top_box {2570.40 3281.04}
set top_notch {1569.60 1304.10}
set tile_origins {{1942.56 1493.10} {1295.04 1493.10} {647.52 1493.10} {0.00 1493.10}}
