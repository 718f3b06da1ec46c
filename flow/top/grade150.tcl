# fpe_top at 6.666 ns: settings that replace the stages' own

# The grade's corridor holds more cells in the same frozen width
set setting(corridor_density) 0.73

