# fpe_top at 6.666 ns: settings that replace the stages' own

# The grade's corridor holds more cells in the same frozen width
set setting(corridor_density) 0.73


# The routed wires of long control nets cost more than the tree stage's
# setup margin of 0.2 ns at 6.666 ns: repair setup again after the route
set setting(route_setup_margin) 0.1
