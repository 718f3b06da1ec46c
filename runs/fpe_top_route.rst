===================================
fpe_top clock tree, routing and GDS
===================================

These runs take the top from its global route check through the clock trees,
global and detailed routing and the finishing stage to a GDS, and then
through sign-off. The stages are scripts in ``flow/top`` that
``make top-final`` runs after ``8_global_route``, each reading the database
of the one before. Both runs placed the top's synthesized netlist (5,917
cells) on the row floorplan (the fpe_top row floorplan record) with the routed
tile's abstract, GDS and timing views.

The stages
==========

``9_cts`` puts a buffer on every port that switches (166 inputs, 99
outputs), builds the trees for ck_core and ck_fab with at most 8 sinks on any
net, reads the constraints again with the trees built so that the port delays
count from the mean clock arrival, and repairs slew, load and fanout, then
setup, then hold with a margin of 0.1 ns, with the slow and fast libraries of
the cells, the SRAMs and the tile loaded together. It checks that scan_en
reaches its loads through a buffer tree (522 buffers and inverters, no net
above a fanout of 8). ``10_global_route`` puts an sg13g2_antennanp beside
each tile input and beside each gate that a tile output drives (1,304
diodes), connects their supplies, places them legally, routes on Metal2 to
Metal5 and repairs antennas of the top's own nets. ``11_detail_route`` routes
in detail on 4 threads. ``12_finish`` fills the rows with plain fill cells,
connects the supplies, checks the routes and writes ``12_finish.odb``,
``fpe_top.def``, the routed netlist with scan ``fpe_top.v``, one SPEF per
corner and ``fpe_top.gds``, merged by the router with the kit's cell GDS, the
SRAM's GDS and ``fpe_tile.gds``. ``make top-abstract`` now writes the
partition's abstract from the finished top, and ``make top-picture`` draws
``fpe_top_routed.png`` from the final DEF.

The ck_core tree balances each tile's clock pin against the insertion delay
that the tile's timing view gives (1.95 ns at the slow corner), so the tile
pins are reached about 1.2 ns after the root and the top's registers about
3.3 ns after it. The tree has 1,021 buffers in up to 39 levels for 2,507
sinks, and ck_fab has 19 buffers for 70 sinks.

Runs
====

WNS, TNS and hold are sign-off's, the worst over every mode and corner, with
the functional mode's setup in brackets. Overflow is the global router's
count at ``10_global_route``. DRC is the router's checker on the filled top
(sign-off's routing check in brackets), and area is sign-off's cell area
without fill. Each run took about 30 s from the floorplan to the GDS.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um²)
   * - 1
     - first pass to GDS
     - GDS, sign-off of slack, clocks and layout
     - -7.089 (+1.070)
     - -2,911 (recovery, shift, slow)
     - +0.064
     - 5 tracks on 5 edges, all with free tracks
     - 69 pin markers on the notch's edge (0)
     - 247,912
   * - 2
     - test-mode reset paths repaired
     - GDS, whole sign-off
     - -3.397 (+0.466)
     - -1,739 (recovery, shift, slow)
     - +0.038
     - 5 tracks on 5 edges, all with free tracks
     - 69 pin markers on the notch's edge (0)
     - 250,434

Run 1: the test-mode resets
---------------------------

Sign-off of run 1 passed placement, grid, macros, antenna, electrical,
routing and clocks, and the functional mode met setup (+1.070 ns) and hold
(+0.064 ns) at every corner. Slack failed in the shift and capture modes, all
on the reset ports:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -7.0892 ns, rst_fab_n to g_tile[2].u_tile_reset/stage_q$_DFF_PN0_/RESET_B; 581 of 628 endpoints miss
   fail setup/shift/slow_1p08V_125C: -6.8792 ns, rst_fab_n to g_tile[3].u_tile/rst_n; 4 of 6763 endpoints miss
   fail output_setup/shift/slow_1p08V_125C: -3.9457 ns, rst_core_n to ahb_hrdata[0]
   fail recovery/capture/slow_1p08V_125C: -3.5892 ns, rst_fab_n to g_tile[2].u_tile_reset/stage_q$_DFF_PN0_/RESET_B; 510 of 628 endpoints miss
   fail setup/capture/slow_1p08V_125C: -3.3792 ns, rst_fab_n to g_tile[3].u_tile/rst_n; 31 of 6763 endpoints miss
   fail output_setup/capture/slow_1p08V_125C: -2.1225 ns, rst_fab_n to ahb_hrdata[0]

In the test modes every reset pin follows its reset port through the bypass
multiplexers, bounded by set_max_delay 7.5 ns from the port, and that bound
counts the port's input delay too (4.5 ns in capture, 8.0 ns in shift for
rst_fab_n, which the constraints time as an AHB input). The layout's
constraints hold scan_mode at 0, so the flow had never timed these paths, and
the reset net behind the multiplexer in ``u_core_reset`` was buffered for slew
alone: the worst path took 5.8 ns from the port to a reset pin, through about
20 buffers one after another.

The fix in run 2 times the capture case in ``9_cts`` as well. After the setup
repair, scan_mode is set to 1 and scan_en to 0, setup is repaired again, and
the layout's case analysis is restored before hold repair. That repair took
the capture mode from -3.60 ns on 569 endpoints to one endpoint, and the
reset paths now reach their pins about 2.1 ns after the port.

Run 2 and sign-off
------------------

Capture recovery and setup are now met at every corner (the worst recovery
at slow is +0.10 ns). Functional setup at slow fell from +1.070 to +0.466 ns
and hold at fast from +0.064 to +0.038 ns, both still met. What fails is not
in reach of the layout:

* In shift, rst_fab_n carries an input delay of 8.0 ns against the bound of
  7.5 ns, so no path from it can meet the bound (-3.397 ns at slow after the
  repair). The output rst_core_n to ahb_hrdata[0] has an output delay of
  8.0 ns against the same bound (-3.372 ns).
* In capture, rst_fab_n reaches ahb_hrdata[0] through logic alone (the reset
  gate ``_1509_`` and five multiplexers of the read data), between an input
  and an output delay of 4.5 ns each in a 10 ns period, which leaves 0.78 ns
  for the path. It takes 2.35 ns at slow (-1.572 ns).

These need a change of the constraints or of the read path, not of the
layout.

The whole run on this layout passed 27 checks, among them drc (the kit's main
rules, with the tile and the SRAMs as black boxes), lvs, routing, antenna,
grid, ir (0.62% against the top's 2.0%), power (222.1 mW at typical, of
which 199.2 mW in the tiles and SRAMs and 5.1 mW in the top's clock network),
clocks, electrical, equiv, rtl, crossings, constrained, sdc, exceptions,
bench, gatesim, coverage and mutants. These failed:

* slack, in the shift and capture modes only, as above.
* structure. 23 AHB read data outputs are constant and 24 AHB inputs are
  unread (hwdata above the registers' width, htrans[0]), and none is listed
  under [[allow]].
* levels. The tile's own last whole run says FAIL (its mutants, rtl,
  structure and record).
* record (open). The top has no row in the sign-off record yet.

The router's own figures at the end of ``12_finish``, under the layout's
constraints with scan_en free, are +0.48 ns of setup and +0.03 ns of hold.

Open
====

* The router's checker marks 69 shorts where the node pins, ck_core and
  rst_core_n touch the notch's top edge, since it takes the die's notch for an
  obstruction. No wire can mend them. ``12_finish`` counts them
  apart from other markers, and sign-off's routing check passes.
* Hold into the SRAMs' write data at the fast corner has 38 ps to spare
  (lane_q[35] to A_DIN[35]), less than the 0.1 ns that the repair aimed at on
  placement estimates.
* The ck_core tree reaches the top's registers through up to 39 levels,
  because the delay that balances the tiles is built on each branch, not in
  one trunk. Sign-off's clock checks pass (skew 0.152 ns, port register skew
  0.083 ns, slew 74 ps at typical), and the top's clock network takes
  5.1 mW, but a trunk of its own was not tried.
* The capture repair cost functional setup 0.6 ns at slow (+1.070 to
  +0.466 ns, on the scan paths between the far tile and the right edge). A
  trial that kept it from sizing cells down ended worse (+0.14 ns in the
  router's figure against +0.48), and was dropped.
* Global route leaves 5 gcell edges over their adjusted capacity by one track
  each, with free tracks on all of them, and the detailed route is clean.
* The stricter antenna deck of the kit was not run on the GDS, so the diodes
  at the tiles' edges are unchecked beyond the router's own antenna check.

Run 3: resets held in the test modes
====================================

The constraints of shift and capture now hold both resets inactive, as the
tester does, so the reset paths of run 2 are no longer timed, and the AHB bits
that no register holds are listed for the structure check. A whole sign-off
run on the layout of run 2 passed 29 checks, slack in every mode among them
(+0.466 ns of setup, +0.038 ns of hold), and levels on the tile's SIGNOFF
PASS. It failed only on crossings, whose entry for the resets in the test
modes matched nothing once the resets were constant there. That entry was
removed, and the crossings check alone then passed.
