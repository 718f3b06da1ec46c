# Tile width shared by both levels
#
# Four tiles stand in one row along the upper arm of the L, so the tile width
# sets the bounding box's width (4W + 3c) and with it the notch. At the first
# synthesis's tile area (1.105 mm2 of core at 50%), 1,300 sites (624 um) give a
# tile about 1,780 um high and a notch of about a quarter of the box.
set tile_width_sites 1300
