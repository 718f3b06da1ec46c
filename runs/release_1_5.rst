===========
Release 1.5
===========

Release 1.5 is a metal-only change of release 1.4's routed top
(``fpe_top-eco2``, with release 1.4's tile): the status copy's clear, the
status and overflow events and the CTRL and SCALE launch take the core's reset
indication through a ck_fab synchronizer (``runs/fpe_top_eco2.rst``). Its
patches, stage, scripts and configuration are in commit ``c34fb08``. Later
commits add a second bench fault (``bench-eco2-split``, in CI) and a probe
outside CI (``bench-eco2-seeds``), make the content stamps read the files
inside listed folders, and change documents and run records. The release
run below is of ``bc63030``, which holds all of these but the last
documents.

Release run
===========

``make -j3 signoff`` ran from a clean clone of ``bc63030`` in a folder beside
the locked limits, with an empty build folder: 6,540 s, exit 0. It rebuilt
every level, release 1.4's base and release 1.5's change on it, and gave:

* SIGNOFF PASS fpe_tile, 29 checks (49.34 mW, setup +0.468 ns, hold +0.105 ns)
* SIGNOFF PASS fpe_top (release 1.1), 31 checks (244.3 mW, +0.638, +0.097 ns)
* SIGNOFF PASS fpe_top-eco1, 32 checks (245.2 mW, +0.521, +0.090 ns)
* SIGNOFF PASS fpe_tile_150, 29 checks (54.96 mW, +0.189, +0.090 ns)
* SIGNOFF PASS fpe_top_150, 31 checks (273.0 mW, +0.103, +0.098 ns)
* SIGNOFF PASS fpe_tile_base2, 29 checks (49.09 mW, +0.562, +0.097 ns)
* SIGNOFF PASS fpe_top_base2, 32 checks (243.54 mW, +0.334, +0.105 ns)
* SIGNOFF PASS fpe_top-eco2, 33 checks (243.55 mW, +0.335 ns, +0.105 ns,
  clock skew 0.107 ns, 6,030 synthesized cells, 2.235 m of wire; frozen,
  goals, faults and record included)

then, one at a time, the own checks of every release, and for release 1.5
(``make checks-eco2``): the floorplan checks with the listed utilization
miss (56.1% on the routed top, spares left out), chain 18 at 104 flops on
ck_fab, scan shift through the 19 chains (21,539 flops), the four-state check
(2,159 samples, none unknown), flat timing with release 1.4's tile (func
+0.461 ns setup at the slow corner and +0.102 ns hold at the fast corner;
shift +6.063 and +0.102 ns), the abstract equal to release 1.2's (327 pins,
658 pin shapes), the nine new runs passing on the change's routed netlist and
failing on release 1.4's, and the layer comparison: 40 layers, 32 the same,
8 differing (Metal2 to Metal5 and Via1 to Via4), 299.07 um2 of XOR area.
The five hand-offs ``build/handoff``, ``build/handoff_1_2``,
``build/handoff_150``, ``build/handoff_1_4`` and ``build/handoff_1_5`` were
each SIGNED. Every figure above equals that of the working build's second
whole run of release 1.5, of the run of ``c34fb08`` below and of release
1.4's release run; the changed top's DEF, netlist and GDS and the base's
tile and top DEF are byte-identical to those of the run of ``c34fb08``.

``signoff run signoff/fpe_top_eco2.toml --release`` (``runs/release_1_5_signoff.txt``) then ran in the same
build with an out folder of its own (``build/signoff_release/fpe_top-eco2``),
in 412 s: SIGNOFF PASS with the release bars, 33 checks. It notes that the
kit's extra DRC rules were not run, since the release has over 10,000 cells.
The kit's antenna deck (``run_drc.py --antenna_only``), run by hand on the
GDS of the changed top and of release 1.4's top from the run of ``c34fb08``
(byte-identical to this run's, tiles and SRAMs merged), reported no violation
on either.
``make signoff-release-1.5`` runs the same command into sign-off's default
folder.

Earlier runs
============

* From a clean clone of ``9b7f5bf``, ``make -j3 signoff`` stopped at once:
  the change's stages were rules of the top's make and read release 1.4's
  routed top before any make had built it. ``c34fb08`` makes them in a make
  of their own after the base's layout.
* From a clean clone of ``c34fb08``, ``make -j3 signoff`` gave exit 0 in
  6,907 s with the same eight SIGNOFF PASS, own checks and five SIGNED
  hand-offs, and ``signoff run --release`` on fpe_top-eco2 passed (33
  checks, 450 s).
* An earlier clean run of ``c34fb08`` was cut off with the machine it ran
  on, after SIGNOFF PASS at fpe_tile and fpe_top; the run of ``c34fb08``
  above was started afresh.

CI
==

``.ci/run`` on clean clones with an empty HOME and an empty build folder
passed in 1,269 s (``c34fb08``, on an earlier machine), 1,197 s
(``e365885``, beside the run of ``c34fb08``) and 1,096 s (``bc63030``),
with release 1.5's lock, design and bench, the new runs on release 1.5's and release 1.4's RTL, sign-off's
fault and the split clear (``check-eco2``).
