# Global route on the tracks
# The router's own option keeps the global route's wires to the tracks that the detailed router uses, where
# it would otherwise take a closer pitch on a full die. The caller gives the OpenROAD options in
# global_route_options.
global_route {*}$global_route_options -keep_to_tracks
