# fpe_top_r17: the engine's top partition of release 1.7 at 133 MHz, release
# 1.6's function with the clean stop, laid out afresh beside release 1.6's
# tile; the limits stand in the locked file
include = "signoff/fpe_top.limits.toml"
design = "designs/fpe_top_r17.json"

[files]
synth = "build/fpe_top_r17/synth/fpe_top.v"
def = "build/fpe_top_r17/fpe_top.def"
gds = "build/fpe_top_r17/fpe_top.gds"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "fpe_tile"
lef = "build/fpe_tile_base3/fpe_tile.lef"
gds = "build/fpe_tile_base3/fpe_tile.gds"
lib = { slow = "build/fpe_tile_base3/fpe_tile_slow.lib", typical = "build/fpe_tile_base3/fpe_tile_typ.lib", fast = "build/fpe_tile_base3/fpe_tile_fast.lib" }
report = "build/signoff/fpe_tile_base3/report.json"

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

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] tells a transfer; no register bit lies above bit 8, so the upper write data bits are ignored"

# Release 1.2's, 1.5's and 1.6's own runs on the release's copy of the
# bench, and the clean stop's runs
[[extra_bench]]
top = "fpe_tb"
files = ["build/r17/src/model/fpe_model_pkg.sv", "build/r17/src/tb/fpe_tb_pkg.sv", "build/r17/src/tb/fpe_tb.sv"]
inc = ["build/r17/src/tb"]
defines = ["FPE_SYNC_JITTER"]
timescale = "1ns/1ps"
plusargs = ["+test=indication_core", "+test=indication_core +seed=2 +sync_jitter=2", "+test=indication_core +seed=3 +sync_jitter=3",
            "+test=stop_nodes_ahead", "+test=stop_nodes_ahead +seed=2 +sync_jitter=2", "+test=stop_nodes_ahead +seed=3 +sync_jitter=3",
            "+test=stop_targets_ahead", "+test=stop_targets_ahead +seed=2 +sync_jitter=2", "+test=stop_targets_ahead +seed=3 +sync_jitter=3",
            "+test=indication_fab", "+test=indication_fab +seed=2 +sync_jitter=2", "+test=indication_fab +seed=3 +sync_jitter=3",
            "+test=reset_minimum", "+test=reset_minimum +seed=2 +sync_jitter=2", "+test=reset_minimum +seed=3 +sync_jitter=3",
            "+test=snapshot_hold", "+test=snapshot_hold +seed=2 +sync_jitter=2", "+test=snapshot_hold +seed=3 +sync_jitter=3",
            "+test=count_workload", "+test=count_random +seed=3", "+test=count_core_reset", "+test=count_fab_reset",
            "+test=count_lag", "+test=count_lag +seed=2 +sync_jitter=2", "+test=count_core_reset +seed=3 +sync_jitter=3",
            "+test=tile_specials"]

# Power of releases 1.1 to 1.5 with the four tiles, typical corner, sustained
# workload
[[goal]]
figure = "power_mw"
max = 246.0

# Chip integration changes only the GDS: ports, pins, pin order and outline
# are release 1.6's routed top's
[frozen]
start = "build/fpe_top_base3/fpe_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 keeps release 1.6's abstract, so chip integration exchanges only the GDS"

# Cell area of the routed top: the utilization window's edges, 50% and 54.0%
# after placement (150,031 and 221,668 um2 of cells beside the SRAMs), plus
# the 37,307 um2 that release 1.4's top gained from placement to its sign-off
# (the plan, Area recovery)
[[goal]]
figure = "cell_area_um2"
min = 187300
max = 259000
