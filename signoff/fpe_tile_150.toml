# fpe_tile_150: the tile of the 150 MHz grade; the limits stand in the locked file
include = "signoff/fpe_tile_150.limits.toml"
design = "designs/fpe_tile_150.json"

[files]
synth = "build/fpe_tile_150/synth/fpe_tile.v"
def = "build/fpe_tile_150/fpe_tile.def"
gds = "build/fpe_tile_150/fpe_tile.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fpe_tile_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_tile_150_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fpe_tile_150_capture.sdc"]

# Port budgets of the grade, split from the flat paths at 6.666 ns as the plan describes
[[timing.port]]
name = ["nd_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["tl_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["rs_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.95]
output_ns = [0.0, 3.95]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 9.75]
output_ns = [0.0, 9.75]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.95]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile's reset arrives already switched by the top's scan-mode mux, so the tile reads no scan_mode of its own; the port keeps every partition's test ports alike"

# Power of the grade: the energy of an interaction at most 3% above release
# 1.2's, at the typical corner on the sustained workload run at 6.666 ns
[[goal]]
figure = "power_mw"
max = 57.0
