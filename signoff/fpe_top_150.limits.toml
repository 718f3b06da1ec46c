# Eskolaite-FPE engine top partition, 150 MHz grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["ck_core"]
modes = ["func", "capture"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ck_fab"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ck_core", "ck_fab"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Port budgets are the neighbors' own delays, as at 133 MHz
[[timing.port]]
name = ["node_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["tgt_*", "res_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_interactions_per_tile_cycle"
min = 1.0

# The grade keeps the L's bounding box of the 133 MHz engine, 2,570.40 x 3,281.04 um
[[goal]]
figure = "die_area_um2"
max = 8433600
