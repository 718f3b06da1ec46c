# fpe_tile, second base: settings that replace the stages' own

# The tree's first cell at ck_core, an x8 as in release 1.0. Release 1.1's
# builder chose an x4, whose view delay climbs with the top's slew at the pin
# and grew the top's tree (run record fpe_top_clock_tree_power).
set clock_input_cell sg13g2_inv_8

# The input ports' buffers stand in the band with the registers they feed,
# so that the input wires do not cross the band's top edge twice
set input_buffers_in_band 1
