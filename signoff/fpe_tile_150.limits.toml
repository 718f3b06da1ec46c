# Eskolaite-FPE force-pipeline tile, 150 MHz grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                  # twice the planned 19,000 cells of one tile, as at 133 MHz

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal4"

[[timing.clock]]
name = ["ck_core"]
modes = ["func", "capture"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ck_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# The grade keeps the outline of the 133 MHz tile
[[goal]]
figure = "die_area_um2"
max = 1122550
