# GDS of the routed level
# The router writes the GDS itself, with the cells' layouts copied from their GDS files. The caller gives the
# layer map in gds_tech, the cells' files in gds_cells, a pattern of cells that may be empty in gds_allow_empty
# (or nothing) and the output in gds_file.
set gds_options [list -tech $gds_tech -cells $gds_cells]
if {$gds_allow_empty ne ""} {
  lappend gds_options -allow_empty $gds_allow_empty
}
write_gds {*}$gds_options $gds_file
