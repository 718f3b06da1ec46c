# Eskolaite-FPE force-pipeline tile: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                  # twice the planned 19,000 cells of one tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal4"

[[timing.clock]]
name = ["ck_core"]
modes = ["func", "capture"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ck_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Outline at RTL freeze: 627.84 x 1,787.94 um, the tile at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 1122550
