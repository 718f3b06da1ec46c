# fpe_top, second base: settings that replace the stages' own

# Release 1.2's select stage index and interaction counter stand in B1's
# fence with the select stage, and so does the counter's adder
set setting(b1_registers) {^u_broadcast/(select_(data|valid|first|last|last_tile)_q|interactions_q)}
set setting(b1_cones) {^u_broadcast/interactions_q}

# Release 1.2's counter and wider snapshot add to the corridor's cells, and
# the frozen corridor holds them at 73%, as at the 150 MHz grade
set setting(corridor_density) 0.73

# Repair buffers stay off the strip's lowest 36 um west of the node pins, so
# that the tiles' long wires do not start on the notch's edge
set setting(notch_edge_height) 36.0

# The node port's gates and its pins' buffers stand in the port's fence with
# its registers, so that the port's own wires stay west of the inner corner
set setting(node_port_logic) 1

# Repair buffers stay off the band's lowest rows over the SRAM column too, so
# that the record data's wires do not run along the column's top edge
set setting(column_edge_height) 9.0

# The tree builder's skew bound at 0.10 ns in place of 0.15: release 1.2's
# registers join the tree, and the wider bound left 0.133 ns of skew at the
# top's registers after the route (0.08 ns builds the same tree)
set setting(clock_tree_max_skew) 0.10

# The SRAM column's right edge on the global router's gcell grid (7.2 um,
# 15 tracks of 0.48 um): the column moves 4.8 um left, and the rise lane's
# first gcell column, which the macro edge cut to 7 to 9 vertical tracks
# where the channels' mouths meet it, gets its full 21
set setting(column_gcell) 7.2

# B1 starts above the column's top edge and its closed rows, with its area
# kept, and widens to the left over the band: centred on the band, its lower
# rows stood in the rise lane's top beside the column's top corner, where
# the read data turns into it and the lane's global route overflowed
set setting(b1_above_lane) 1
