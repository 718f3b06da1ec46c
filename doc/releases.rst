========
Releases
========

Every release of the engine keeps the frozen outline and the pin names of the
one before. Releases 1.1 to 1.7 build and sign off side by side from one
checkout, while release 1.0 builds only from its own commit, since release 1.1
changed its tile in place. Each section below gives what a release changed,
its results and the runs that made them, newest first. The targets against
the measured figures of every release stand in the README.

Release 1.7
===========

Release 1.7 mends the clean stop at both speed grades. Writing 0 to
CTRL.ENABLE used to close each stream at its own boundary, so a stream that
ran ahead of the other left its accepted lists or groups without partners and
the engine hung with BUSY at 1. The core now counts lists started less groups
started, and the port of the stream that is behind stays open at its boundary
until the accepted work has its partners (``doc/interface.rst``, Where
requests meet; ``runs/release_1_7.rst``).

* RTL: ``eco/r17_rtl.patch`` after release 1.6's patches for the 133 MHz top
  and after release 1.2's for the grade's (23 and 28 cells, 4 registers
  each). Both netlists are proved equal to the release's RTL. The tiles do not
  change.
* Layout: both tops laid out afresh, ``fpe_top_r17`` beside release 1.6's
  tile and ``fpe_top_150_r17`` beside release 1.3's, with ports, pins, pin
  order and outline frozen against release 1.6's top and the grade's. The
  133 MHz top's rise lane is one more gcell wider (74.4 um), which clears its
  first global route. After the tree the global route keeps 3 and 5 tracks,
  listed with their bounds.
* Tests: ``stop_nodes_ahead`` and ``stop_targets_ahead`` in both tops' extra
  benches fail on the RTL before the mend and on two planted faults, and pass
  on the release's RTL and routed netlists (``check-r17`` in CI,
  ``checks-r17`` in ``make signoff``).
* Checks: the listed-miss check holds each listed figure to the bound that
  opens its row in ``signoff/pending``, and fails on a worse figure.
* Documents: the interface's register timing (SYNC_PENDING, LIST_LEN, BUSY,
  OVF and LIST_OVF near a core reset, the first bank, AHB-Lite in reset), the
  period-dependent figures in the Speed grades table, and the reset ports'
  paths through the scan-mode bypass, which no mode times (integration notes,
  Timing exceptions).

Figures, at 133 MHz and at 150 MHz: top setup +0.526 and +0.038 ns, hold
+0.088 and +0.103 ns, power 240.8 and 273.7 mW with the tiles, flat timing
+0.367 / +0.102 and +0.207 / +0.101 ns. Open: the grade top's thin setup
slack on its scan_in ports, the after-tree overflow of both tops, and the
cases that the clean stop's runs do not drive (README, Weaknesses).

Release 1.7 is commit ``a9b37cb``: from a clean clone of it ``make -j3
signoff`` took 10,231 s with exit 0, twelve whole sign-offs PASS and eight
hand-offs SIGNED (``runs/release_1_7.rst``). ``signoff run --release`` passed on both
tops (``runs/release_1_7_signoff.txt``).

Release 1.6
===========

Release 1.6 is a third base of the 133 MHz engine, ``fpe_tile_base3`` and
``fpe_top_base3``: release 1.5's function laid out afresh with release 1.4's
spare plan, with both levels inside their utilization windows (tile 49.89% at
the floorplan, top 53.6% after placement, against 51.39% and 54.3% in release
1.4), and with the mends that releases 1.4 and 1.5 left for a later base
(``doc/plan.rst``, Third 133 MHz base; ``runs/base_3.rst``).

* RTL (``eco/base3_rtl.patch`` after release 1.5's patches): the displacement
  lines no longer store exponent bit 6, which equals bit 5 for every
  displacement (51 flops); the broadcast captures the SRAM read data in one set
  of flops per channel behind a bank multiplexer, with a clock gate per
  channel (208 flops); the status snapshot holds through a core reset, so a
  status event on the reset's first edges loads the round in flight whole.
  Synthesis maps both levels at high effort, and both netlists are proved
  equal to the base's RTL; comparison benches stand in for a proof against
  release 1.5 where registers were restructured.
* Layout: release 1.4's settings, and the rise lane one gcell wider with the
  corridor's fences at 78%. Three layout attempts at the top's area (shared
  SRAM ties, no repair in the placer, sizing recovered) gained nothing and
  stay in the record.
* Tests: release 1.5's indication runs go on until each kind of trial is met
  (120 of 120 draws pass on release 1.5's RTL and on the base's); the base's
  copy of them holds the new outcome, with the new run ``snapshot_hold``; CI
  runs them, the runs on release 1.5's RTL and on planted faults, and the
  comparison benches (``check-base3``); the probes run in ``make bench``. CI
  no longer lays out the 150 MHz grade or the second base.
* Sign-off in the working build: fpe_tile_base3 SIGNOFF PASS (28 checks,
  +0.342 and +0.086 ns, 48.26 mW), fpe_top_base3 SIGNOFF PASS (31 checks,
  +0.608 and +0.111 ns, 240.38 mW), goals on cell_area_um2 at the windows'
  figures. The release run from a clean clone of ``69ada54``
  (``runs/release_1_6.rst``): ``make signoff`` exit 0 in 7,417 s with ten
  whole sign-offs PASS (the base's tile with 29 checks and top with 32, each
  with its record check), own checks and six hand-offs SIGNED, and ``signoff
  run --release`` passed on both base levels; the layouts are byte-identical
  to the working build's.
* Open: 2 tracks of global-route overflow after the top's clock tree on the
  flow's draw (listed), the top's clock insertion and register skew (0.148 ns)
  above release 1.4's, untraced, and the scan blind spot at the bank
  multiplexers.

Release 1.5
===========

Release 1.5 (``fpe_top-eco2``) mends the mixed read at the core reset
indication's first edge as a metal-only change of release 1.4's routed top,
made with release 1.4's spare cells (``doc/plan.rst``, Release 1.5;
``doc/interface.rst``, Core reset indication). Two spare flops of the
crossings cluster next to the status copy now synchronize the indication for
the copy's clear, the status and overflow events and the CTRL and SCALE
launch, and the cluster's x8 buffer drives the four pins that moved.
STATUS.CORE_RESET and the ENABLE clear keep the indication itself. No cell
was added, removed, resized or moved; Metal2 to Metal5 and Via1 to Via4 are
the masks that change (``runs/fpe_top_eco2.rst``).

* RTL: ``eco/eco2_rtl.patch`` after release 1.2's patches, synthesized at
  7.5 ns into the reference netlist and proved equal to it. The change file
  comes from ``scripts/eco2_changes.py`` and is applied by the metal-only
  stage ``flow/metal_eco/1_reconnect.tcl``, which also runs release 1.4's
  trial from its own change file; the trial left ``make signoff``.
* Tests: nine new runs (``tb/README.rst``, Release 1.5) pass on the release's
  RTL and routed netlist and fail on release 1.4's RTL and netlist and on the
  sign-off fault; two of them also fail, in the check that a read is whole,
  on a copy whose clear is split in two halves. CI runs them
  (``check-eco2``).
* Results of the release run from a clean clone of ``bc63030``
  (``runs/release_1_5.rst``; the run of ``c34fb08`` gave the same layouts
  and figures): ``make signoff`` exit 0, SIGNOFF PASS at
  fpe_top-eco2 with 33 checks, setup +0.335 ns, hold +0.105 ns, 243.55 mW,
  flat timing +0.461 and +0.102 ns, the hand-off SIGNED, and ``signoff run
  --release`` passed; sign-off's clock skew 0.107 ns. ck_fab's skew of
  0.021 ns at the registers comes from the working build
  (``runs/fpe_top_eco2.rst``).
* The record also traces release 1.4's clock insertion growth to a change of
  the placer's draw, and lists what stays open: the snapshot's reset at an
  event edge, the whole-read check seen to fail only on a split clear, the
  new runs' aim, which misses an event trial in 6 of 120 other jitter draws
  (``bench-eco2-seeds``, a listed miss), the lag floor run at 6.666 ns with
  seed 1, and the kit's extra DRC rules (its antenna deck, run once by hand,
  found no violation on release 1.4's top or on the change).

Release 1.4
===========

Release 1.4 is a second base of the 133 MHz engine, ``fpe_tile_base2`` and
``fpe_top_base2``: release 1.2's function laid out afresh with spare cells at
both levels, for later fixes on the metal layers alone, with release 1.2's
outline and pins. Both base levels give SIGNOFF PASS in whole runs
(``runs/fpe_tile_base2_signoff.txt``, ``runs/fpe_top_base2_signoff.txt``),
beside releases 1.1 to 1.3, which still build and sign off as before.

Release 1.4 lays release 1.2's RTL (rtl/ with ``eco/eco1_rtl.patch``, no
change) out afresh at 7.5 ns in ``build/fpe_tile_base2`` and
``build/fpe_top_base2``, with the 133 MHz limits and release 1.1's power
goals (50.0 and 246 mW). The top's outline, pin names, layers and shapes are
release 1.2's, held by a frozen table in its sign-off configuration, so chip
integration changes only the GDS. The plan's sections Second 133 MHz base
and Spare cells give the design, and ``runs/base_2.rst`` the closure. What is
new:

* Spare cells (``flow/spares.tcl``, ``flow/tile/spares_plan.tcl``,
  ``flow/top/spares_plan.tcl``): clusters of scan flops with reset, two-input
  gates, AND-OR and OR-AND gates, multiplexers, XOR gates, inverters, strong
  buffers and delay cells beside the logic that they serve, 384 spares in
  16 clusters in a tile (1.02% of its cells) and 160 in 10 clusters in the
  top (1.19%), with every input tied through a tie cell of its cluster and
  every output open, named ``spare_*``. Their list is in the hand-off.
* ``flow/base2.mk`` with the base's settings (``flow/tile/base2.tcl``,
  ``flow/top/base2.tcl``): release 1.2's counter in B1's fence, the tile's
  first clock cell an x8, the tile's input buffers in its input band, the
  node port's logic in its fence, the strip's and the band's lowest rows
  over the notch and the column closed to cells, the top's tree built
  at a skew bound of 0.10 ns, the SRAM column's right edge on the global
  router's gcell grid and B1's fence above the rise lane.
* Sign-off configurations ``signoff/fpe_tile_base2.toml`` and
  ``signoff/fpe_top_base2.toml``. The floorplan checks judge utilization on
  the function's cells and report the spares apart, and the scan checks leave
  out spare flops whose clock is still tied.
* The first stage of a metal-only ECO flow (``make trial-eco``,
  ``flow/metal_eco/``), tried on a copy of the base's top: two spare
  inverters joined into one net by wiring alone, with a partial sign-off
  of its own (``signoff/fpe_top_trial.toml``) that passes frozen, equiv,
  routing, antenna, DRC and LVS.

Results of the base: tile setup +0.562 ns, hold +0.097 ns, 49.09 mW; top
setup +0.334 ns, hold +0.105 ns, 243.5 mW with its tiles, skew at its
registers 0.107 ns (release 1.1: 0.110 ns), top clock tree 4.94 mW (release
1.1: 4.81 mW); flat timing +0.461/+0.101 ns; no global-route overflow at
either level before detailed routing. What stays open: both levels'
utilization windows (tile 51.39% at the floorplan, top 54.3% placed, spares
left out), listed in ``signoff/pending``. The top's freedom from overflow
holds on the flow's own draw of the placer, and other draws keep 2 to 4
tracks (``runs/base_2.rst``).

``make signoff`` builds and signs off releases 1.1 to 1.3 as before, then
both base levels and the trial, runs every level's own checks and writes
every hand-off, ``build/handoff_1_4`` (``make handoff-1.4``) among them.
Release 1.4 is commit ``796c0dd``: from a clean clone of it ``make -j3
signoff`` exited 0 (``runs/release_1_4.rst``). What changes for chip
integration is in ``doc/integration.rst``, Release 1.4.

CI runs sign-off's lock, design and bench of both base levels, lays the base
tile out to its views and its top to placement with the spares, runs the
early check on both, and feeds the faulty inputs of the spare list and of the
global-route overflow check. The base's coverage and mutants run in its whole
sign-off. CI passed on clean clones in 930 to 1,267 s with the base added,
the longer runs beside sign-off runs on the same machine. Nothing was left
out to meet its aim of 20 minutes.

Release 1.3
===========

Release 1.3 adds a second speed grade, ``fpe_tile_150`` and ``fpe_top_150``:
release 1.2's function at 150 MHz, with release 1.2's outline and pins. Both
grade levels give SIGNOFF PASS in whole runs (``runs/fpe_tile_150_signoff.txt``,
``runs/fpe_top_150_signoff.txt``) beside the 133 MHz releases, which still
build and sign off as before.

Release 1.3 is the 150 MHz grade of the engine for boards with faster SDRAM:
the same function, cycle for cycle, as release 1.2 (INTERACTIONS included),
the same four tiles, outline and pins, with ck_core at 6.666 ns at the slow
corner and ck_fab at 10 ns. Its RTL is release 1.2's unchanged, synthesized at
the grade's period, and no RTL change and no retiming were needed. The plan's
section 150 MHz grade derives the read's margin, the paths at risk and the
tile's port shares, which were split again from release 1.2's layout timed
flat at 6.666 ns. The grade's closure is recorded in ``runs/grade_150.rst``.
What is new:

* Constraints ``constraints/fpe_tile_150*.sdc`` and
  ``constraints/fpe_top_150*.sdc`` set the period and the tile's port shares
  and source the 133 MHz files, which take them as variables. The 133 MHz
  builds are byte-identical to before.
* ``flow/grade150.mk`` synthesizes both levels at 6.666 ns and runs release
  1.1's stage scripts in ``build/fpe_tile_150`` and ``build/fpe_top_150``
  through a second make. The top's grade settings
  (``flow/top/grade150.tcl``) place the corridor's fences at a density of
  0.73 in place of 0.70 and repair setup once more on the extracted wires
  after the route. Its edge pins are taken from release 1.2's abstract, and
  ``make lef-compare-150`` holds its abstract to release 1.2's.
* Sign-off configurations ``signoff/fpe_tile_150.toml`` and
  ``signoff/fpe_top_150.toml`` include the locked limits of the grade and
  carry its power goals (tile 57.0 mW, engine 284 mW). The top's extra bench
  is release 1.2's counter runs at 6.666 ns with the tile_specials run.
* The interface description gives every figure that depends on the period in
  cycles with its value at each grade. The counter runs take their lag bounds
  from the period, and a lag floor run at both periods tells the two grades'
  lower bounds apart (``tb/README.rst``).

Results of the grade: tile setup +0.189 ns, hold +0.090 ns, 54.96 mW; top
setup +0.103 ns, hold +0.098 ns, 273.0 mW with its tiles; flat timing
+0.161/+0.100 ns in every mode. Both grade levels miss their utilization
windows on the frozen outline (tile 51.84% at the floorplan, top 54.4%
placed), listed in ``signoff/pending``. ``make signoff`` builds and signs off
release 1.1, release 1.2's ECO and the grade, runs the own checks of every
level and writes the three hand-offs, the grade's in ``build/handoff_150``
(``make handoff-150``). What changes for chip integration is in
``doc/integration.rst``, Release 1.3. From a clean clone, ``make signoff``
gave SIGNOFF PASS at all five configurations, and ``signoff run --release``
passed at both grade levels and at release 1.2's configurations
(``runs/release_1_3.rst``, which names the release's commit and the two make
faults that the run showed and that were then fixed).

CI runs sign-off's lock, design and bench of both grade levels, lays the
grade's tile out to its views and its top to placement, and runs sign-off's
early check on both. The grade's coverage and mutants run only in its whole
sign-off, since its RTL is release 1.2's, which CI already draws mutants
from. CI passed on a clean clone in 987 s at release 1.3.

Release 1.2
===========

Release 1.2 adds the INTERACTIONS register as an ECO on release 1.1's
routed top. The tile, release 1.1's top (the ECO's start) and the ECO'd top
each give SIGNOFF PASS in whole sign-off runs on the present layouts
(``runs/fpe_tile_signoff.txt``, ``runs/fpe_top_signoff.txt``,
``runs/fpe_top_eco1_signoff.txt``), with the outline's die area goals, the
power goals of release 1.1 and the ECO's own goals, and flat timing, the scan
shift through every chain and the four-state check pass on both tops. At
release 1.2, ``signoff/pending`` listed four open items of the project's own
checks, none of them a sign-off check.

INTERACTIONS is one read-only register at 0x14: the interactions that the
broadcast has issued, modulo 2^32, read through the status copies with their
lag (``doc/plan.rst``, Interaction counter; ``doc/interface.rst``). The tile
does not change. The top's change is an ECO on release 1.1's routed top, so
release 1.1 stays buildable as it is. The RTL and bench changes are patches in
``eco/`` that make applies to copies under ``build/eco1/src``, and the ECO is a
scripted flow of its own (``flow/eco1/``, ``runs/fpe_top_eco1.rst``). What
changed:

* The broadcast carries each pass's target count with its nodes and counts
  at each node that it hands the tiles. The status snapshot and its copy grow
  from 14 to 46 bits, and the AHB-Lite slave reads the copy at 0x14.
* The ECO copies the 422 cells of the new registers' and the read data's
  cones from the resynthesized netlist into the routed top, removes the 72
  cells that become dead, clocks the new registers from existing leaves and
  13 new leaf drivers, splices them into the top's scan chains of their
  clock, places them with every other cell locked, repairs and routes only
  the touched nets, and returns release 1.1's fill. No cell of release 1.1
  moved. 523 cells were added and 994 nets rerouted (sign-off's frozen
  figures).
* Its sign-off configuration ``signoff/fpe_top_eco1.toml`` (fpe_top-eco1)
  includes the top's locked limits and holds ports, pins, pin order,
  outline, placement and clock tree frozen against release 1.1's routed top,
  with every removed cell and every new clock tree cell listed.
* The bench's new runs (the count after the workload and random groups,
  each reset alone in traffic, the lag bounds) stand in the ECO
  configuration's extra bench, and a unit bench of the counter checks the
  wrap (``tb/README.rst``, Release 1.2).

``make signoff`` builds release 1.1, then the ECO, runs the three whole
sign-offs and writes both hand-offs: release 1.1's in ``build/handoff`` and
release 1.2's (the ECO'd top with release 1.1's tile) in
``build/handoff_1_2``. What changes for chip integration is in
``doc/integration.rst``, Release 1.2. Release 1.2 is the commit named in
``runs/release_1_2.rst``.

CI applies the patches and runs the ECO configuration's lock, design and
bench with the counter runs at both periods.

Release 1.1
===========

Release 1.1 lowers the engine's power on the sustained workload, with the
same function, clock, outline and limits. The tile takes 49.34 mW at the
typical corner in place of 58.22 mW, and the top with its four tiles
244.3 mW in place of 278.6 mW, each under the goal that its sign-off
configuration sets (50.0 and 246 mW). Its RTL and flow are commit
``7afb307``, and the whole sign-off runs, flat timing, scan checks and
hand-off below were made on layouts built from it. What changed:

* The tile's five delay lines, and the chains of q, w·q and g, are rings
  written once a cycle, each entry behind its own clock gate, with the
  latency unchanged (``doc/plan.rst``, Pipeline and timing and Freeze).
* The tile's valid, first and last registers sit behind one clock gate that
  opens only when a bit would change.
* The tile's flow has a power recovery stage after the clock tree
  (``runs/fpe_tile_power_recovery.rst``). It saves nothing measurable on
  this netlist and keeps both timing margins.
* The delay line has a unit bench of its own against a chain of gated stage
  registers (``make delay-line-bench``, in CI).

The locked testbench passes unchanged at RTL and gate level. The power
record, by category and unit for both levels, is ``runs/fpe_tile_power.rst``.
Open from this release: the tile's utilization at the floorplan (51.37%)
leaves the floorplan check's window, and a new tile mutant survives. Both
are listed in ``signoff/pending``. Release 1.0 and release 1.1 were not
proved equal by an equivalence check (no answer within its time).

From a clean clone of commit ``e9c6b76`` (``7afb307`` with records and
documents only) with an empty build folder, ``make signoff`` rebuilt both
levels with the same figures, SIGNOFF PASS at both levels, the checks, flat
timing and a signed hand-off, and ``signoff run --release`` ran at both
levels (``runs/release_1_1.rst``).

Release 1.0
===========

Release 1.0 is commit ``7795659``. From a clean clone of it
with an empty build folder, ``make signoff`` rebuilt both levels and gave
SIGNOFF PASS in the whole sign-off of the tile and of the top, with the
four-state check, the scan checks, flat timing and a signed hand-off, and
``signoff run --release`` passed at both levels (``runs/release_1_0.rst``).
Signed off are ``fpe_tile`` and ``fpe_top`` with its four tiles, at every mode
and corner that the limits name. Nothing stood in ``signoff/pending`` then.
What remained open then is among the open items below. Commits after
``7795659`` up to ``903c72d`` change only documents and run records.

RTL freeze
==========

The RTL was frozen at commit ``25e0f42``. Later RTL changes need a reason from
a report, a review or a failing test. Three were made. The accumulator's
registers were named alike in the RTL and the netlist, so that sign-off's
register-level check pairs the accumulate loop (``d723e9c``). The
synchronizer wrappers gained a simulation-only model of late resolution for
the testbench (``d6fc23a``). For release 1.1 the tile's delay lines became
rings and its control registers got a clock gate, for the power that
sign-off's power report showed (``27a0552``, ``abbb4ed``). The outline (box
2,570.40 x 3,281.04 um, notch 1,569.60 x 1,304.10 um, tile origins) is fixed
in ``flow/outline.tcl``, and the floorplan scripts stop when the netlist or
the macros no longer fit it. The notch was widened once from 1,523.52 um,
when the corridor beside the SRAM column was sized from what it carries,
because the frozen outline missed the specification's top utilization.
``doc/plan.rst`` (Floorplan, Freeze) lists the figures.

Open items
==========

The README lists each of these in one line.

Listed in ``signoff/pending``
-----------------------------

These are all misses of the project's own checks, which sign-off leaves to the
project.

* The tile's utilization at the floorplan is 51.39% in the current build
  (51.37% in release 1.1's run), outside the floorplan check's window of
  50 +- 0.5%. The delay-line rings of release 1.1 add
  17,600 um2 of cells to the frozen outline, which stays as it is. The check
  keeps its window, and ``make tile-check`` passes only while the miss is
  listed.
* Tile mutant 101 of release 1.1's draw (a ring's write pointer never reset)
  survives the locked bench. It only renames the ring's entries, so no port
  shows it (``tb/README.rst``, Release 1.1 mutants).
* The grade tile's utilization at the floorplan is 51.84%, because synthesis
  at 6.666 ns adds 4,930 um2 of cells on the same frozen outline.
* The grade top's placed utilization is 54.4%, above the 52% plus 2 points
  of the floorplan check. Its cells are 229,476 um2 against release 1.1's
  221,105 um2 on the same outline.
* The second base's tile is at 51.39% at the floorplan (release 1.1's
  netlist), and its top at 54.3% placed, both judged without the spares.
* Release 1.7's grade top is at 54.4% placed, as the grade's.
* After the clock tree the global route keeps 2 tracks on release 1.6's top,
  3 on release 1.7's 133 MHz top and 5 on its grade top. The first global
  route of release 1.7's tops has none, and detailed routing clears them.

Each row opens with the bound that the listed-miss check holds the measured
figure to (``scripts/listed_misses.py``), so a figure worse than the listed
one fails.

Weaknesses that no check fails on
---------------------------------

* Release 1.7's clean-stop runs do not aim a list start at the cycle of a
  group boundary, reach pairing counts of +3 and -1 only, and drive neither a
  core reset during a stop nor ENABLE set again while a stream is behind.
* Release 1.7's grade top keeps +0.038 ns of setup slack on its scan_in ports
  into tiles 2 and 3, where one input buffer drives a long wire.
* The simulator's Verilator builds in ``tools/bench.mk`` missed an RTL
  assertion failure that sign-off's Verilator build reported, so they do not
  stand in for sign-off's bench check.
* rst_core_n alone can leave OVF set for a result beat that never left, since
  the overflow toggle fires when the beat enters the result port's register.

* The 150 MHz grade's top global route ends with 10 tracks of overflow on 10
  gcell edges (77 at the first route), beside the node port at the inner
  corner and two in the corridor. Detailed routing clears them
  (``runs/grade_150.rst``). The grade's tile port shares were split from
  release 1.2's layout and not split again from the grade's own.
* The lag floor run needs the synchronizers' late resolution, which
  sign-off's netlists and mutant builds leave out, so it runs only in the
  project's bench (``make -f tools/bench.mk bench-eco1-grades``, in CI).
* Three survivors of the second mutant draw (21, 90, 109) are argued
  equivalent at the ports (survivor 90 by argument alone, since the run that
  was tried for it is not kept) and stay survivors in sign-off's count, and
  by the locked bench alone that draw gives 25 of 30 (``tb/README.rst``).
* Release 1.2's top clock skew of 0.219 ns from the ECO's leaf drivers and
  the mixed read at the core reset indication's first edge are unchanged.
  The second base's top has 0.107 ns, 3 ps under release 1.1's.
* The second base's top has no global-route overflow on the flow's own draw
  of the placer, but the same settings on four other draws keep 2 to 4
  tracks, each one over its edge, at the SRAM channels' mouths and in the
  strip beside B2_0 (``runs/base_2.rst``). A later change may bring them
  back, and ``make route-overflow-base2`` then fails.
* No fix has been made with the spares yet. How a spare flop joins the
  clock tree and a scan chain, and the wire and antenna rules of a change,
  rest on the plan and its review, not on a run. The tree keeps no free leaf
  slots for spare flops.
* Release 1.0 and release 1.1 of the tile were not proved equal: the
  equivalence check from reset ended without an answer in 1,400 s, twice.
  The claim of no change of function rests on the locked bench, which passes
  unchanged, and on the delay line's unit bench.
* The tile's power recovery stage saves nothing that sign-off can tell from
  the scatter between routes on this netlist.
* The top's own power rose from 45.7 to 47.0 mW with a larger clock tree
  (1,071 cells against 1,011, mean arrival 3.215 ns against 3.055 ns at the
  slow corner) after the rebuild on the tile's new views. The cause was not
  traced.
* Top mutant 110 of release 1.0's draw (a tile reset mux's scan-mode select
  inverted) was not drawn in release 1.1's run, but no port of the RTL can
  show it. The scan check on the routed netlist catches its gate-level form.
* Two tile mutants survive, each choosing between an infinity and a NaN that
  every port treats alike (``tb/README.rst``).
* The jitter model delays a synchronizer's output change by a whole edge. A
  first stage that stays metastable for part of a cycle is not modelled, so
  review finding 14 rests partly on reasoning. The model takes its enable
  and seed from the RTL's unconnected scan inputs, in simulation only.
* The top's placed utilization (54.0%) lies at the edge of the floorplan
  check's window of 52% plus 2 points.
* The top's global route is not free of overflow: 1 track on 1 gcell edge
  at the first global route and 3 on 3 after the clock tree, in the strip at
  the inner corner, where the strip carries about 570 wires against the 530
  it was sized for. Detailed routing clears them with no violation.
* The register-level check leaves 392 of the tile's 14,215 compare points,
  all multiplier outputs, to random cycles. The equivalence check proves the
  whole netlist.
