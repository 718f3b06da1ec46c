# fpe_top: implementation settings; the limits stand in the locked file
include = "signoff/fpe_top.limits.toml"
design = "designs/fpe_top.json"

[files]
synth = "build/fpe_top/synth/fpe_top.v"
def = "build/fpe_top/fpe_top.def"
gds = "build/fpe_top/fpe_top.gds"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "fpe_tile"
lef = "build/fpe_tile/fpe_tile.lef"
gds = "build/fpe_tile/fpe_tile.gds"
lib = { slow = "build/fpe_tile/fpe_tile_slow.lib", typical = "build/fpe_tile/fpe_tile_typ.lib", fast = "build/fpe_tile/fpe_tile_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fpe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fpe_top_capture.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "rst_core_n reaches ck_core only at the core's reset synchronizer, released after two ck_core edges"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_cdc/u_core_reset/stage_q*"]
modes = ["func"]
reason = "rst_fab_n is an input of ck_fab, released synchronously to it, and reaches ck_core only at the core's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift", "capture"]
reason = "in the test modes every reset pin follows its reset port through the reset multiplexers, and the tester holds both resets still while it clocks"

[[crossing]]
scheme = "reset"
from = ["u_cdc/u_core_reset/stage_q*"]
reason = "the core's reset reaches ck_fab only at the indicator's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc/config_request_q*", "u_cdc/config_reference_q*", "u_cdc/status_request_q*", "u_cdc/status_reference_q*", "u_cdc/overflow_toggle_q*"]
reason = "request, acknowledge and overflow toggles, each into a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc/config_snapshot_q*", "u_cdc/status_snapshot_q*"]
reason = "each snapshot is held from its request toggle until the acknowledge returns, and is taken only on the synchronized request"
