# fpe_tile_base3: the tile of the third 133 MHz base, with spare cells; the
# limits stand in the locked file
include = "signoff/fpe_tile.limits.toml"
design = "designs/fpe_tile_base3.json"

[files]
synth = "build/fpe_tile_base3/synth/fpe_tile.v"
def = "build/fpe_tile_base3/fpe_tile.def"
gds = "build/fpe_tile_base3/fpe_tile.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fpe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fpe_tile_capture.sdc"]

# Port budgets, derived from the top's paths as the plan describes
[[timing.port]]
name = ["nd_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["tl_*", "rs_*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 9.75]
output_ns = [0.0, 9.75]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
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

# Power of release 1.1 and 1.2: the tile at the typical corner on the
# sustained workload
[[goal]]
figure = "power_mw"
max = 50.0

# Cell area of the routed tile: the utilization window's edges, 49.5% and
# 50.5% of the frozen core at the floorplan (549,924 and 561,033 um2), plus
# the 41,750 um2 that release 1.4's tile gained from the floorplan to its
# sign-off (the plan, Area recovery)
[[goal]]
figure = "cell_area_um2"
min = 591700
max = 602800
