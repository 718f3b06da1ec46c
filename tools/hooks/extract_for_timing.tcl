# Extraction of the routed wires for the timing repairs that follow
# The router's own option keeps the parasitics in the timing session without writing them out.
extract_parasitics -for_timing
