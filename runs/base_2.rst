=====================================
Second 133 MHz base, release 1.4
=====================================

The base lays release 1.2's RTL out afresh at 7.5 ns with release 1.1's
stage scripts, in ``build/fpe_tile_base2`` and ``build/fpe_top_base2``
(``flow/base2.mk``), with spare cells at both levels and the settings in
``flow/tile/base2.tcl`` and ``flow/top/base2.tcl``. Both synthesized
netlists are byte-identical to release 1.1's tile and release 1.2's
reference top (33,468 and 6,020 cells), and both are proved equal to their
RTL (``make b2-equiv``). The figures below come from the stage logs and from
the whole sign-off runs of the clean clone of commit ``9dfa4ff`` that the release run made
(``runs/fpe_tile_base2_signoff.txt``, ``runs/fpe_top_base2_signoff.txt``);
the release run from a clean clone is ``runs/release_1_4.rst``.

Spare cells
===========

``flow/spares.tcl`` adds the clusters after the detailed placement, ties
their inputs, legalizes them and holds them in place (doc/plan.rst, Spare
cells). Sign-off reads the spares without an allowance: a scratch layout of
release 1.1's tile with 16 clusters passed equiv, rtl, structure, crossings,
constrained, clocks, electrical, slack, parasitics, routing, antenna and
placement in a partial run before the base was built, and both base levels
then passed whole runs.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares, ties
     - area
     - share of the level's placed cells
     - power at sign-off
   * - tile
     - 16 (control 6, accumulator select 3, rounding 4, special operands 3)
     - 384, 128
     - 7,925 um2
     - 1.02% of 37,674 (1.4% of cell area)
     - 99.5 nW
   * - top
     - 10 (registers 1, crossings 2, target loader 2, result unloader 2,
       list control 1, broadcast 2)
     - 160, 60
     - 4,300 um2
     - 1.19% of 13,436
     - 63.7 nW

The top's clusters were first the tile's 24 spares each. The review found
that eight of them in the corridor would take it from 72.2% to 75.0% of its
frozen width (finding 53), so the top's clusters hold 16 spares each and
keep out of the SRAM column and the rise lane. Two clusters once chose the
same small gap between lane_0 and B1 and the legalizer pushed a spare into
the lane; the stage stopped on it ("stands in rise lane"), and a cluster now
takes every bin that its block covers. The spare lists are in the hand-off
(``make handoff-1.4``); ``scripts/spare_list.py`` fails on an untied input,
an output on a net and a tie over 8 loads (``make spare-list-bad``).

What limited each level
=======================

The tile met timing at placement with room (+0.63 ns at its global route)
and was limited by one track of vertical overflow at the top edge of the
input register band, under the node and target pins (x 360, y 57.6 um). The
pins' input buffers stood just above the band, so each node wire climbed
through the band to its buffer and dropped back to its register: 10 of the 15
nets on the overflowing edge were those wires. The buffers that drive a band
register now join the band (245 of 252), and the 54 that repair moved more
than 20 um along the band go back over their pins before the legalizer. The
tile's global route then ends with no overflow. The tile's first clock cell
is set to an x8 after the tree (the builder chose an x4 again); ck_core's
capacitance in the slow view is 50.9 fF (release 1.1: 46.1 fF, release
1.0: 53.8 fF with an x8).

The top was limited by its global route at two places.

Inner corner. Repair buffers on the tiles' long wires (results of tiles 2
and 3, targets) were placed on a straight line across the notch and
legalized onto the strip's lowest row: 53 of them stood there west of the
node pins, and the wires started on the notch's edge and ran into the node
pins' corner. The strip's lowest 36 um west of the node pins is closed to
cells (setting notch_edge_height). The node port's own gates and the node
pins' buffers stood east of its fence, and its inner wires crossed the
fence's east edge, where 646 nets cross the strip against 27 to 28 tracks a
gcell row; they now join the fence (setting node_port_logic). The band's
lowest rows over the SRAM column are closed too (setting
column_edge_height), for the same legalizing effect on the record data's
repair buffers. The corner's overflow is gone.

Rise lane. The lane beside the SRAM column (x 2366 to 2438 um) carries the
read data rising to B1 and holds free cells at 33% (release 1.1: 29%):
release 1.2's function adds about 6,500 um2 to the frozen corridor, whose
fences hold 73% in place of 70%. Each 7.2 um gcell column of the lane carries
15 to 21 vertical wires against about 21 along the whole column; at y 900,
162 wires cross it, 63 of them read data and 99 the free cells' own. A
single track over appears wherever a macro corner cuts the capacity (7 or 9
at the channel mouths) or a cell wires locally. These placement mends of the
lane were tried and judged at global route, and none is kept:

.. list-table::
   :header-rows: 1

   * - change
     - last global route, total overflow (max H / max V)
   * - none (corner mended)
     - 10 (1 / 3)
   * - lane closed to free cells
     - 471, cells moved into the SRAM channels' east ends
   * - free cells held to 40% in the lane
     - 1,112
   * - cell keepouts at the channel mouths (best of five sizes)
     - 6 (1 / 2), and one new fanout violation
   * - no spare cluster in the corridor
     - 8
   * - B1's fence east of the lane
     - 9, overlapping lane_0's fence
   * - Metal2 reserve 0.30, Metal3 reserve 0.15
     - 8 and 5, with new overflow elsewhere

The base keeps 1 track at the first global route and 5 at the last, each
one track over its edge, listed in ``signoff/pending``
(``route_overflow-fpe_top_base2``) and checked by ``make
route-overflow-base2``, which reads each stage's final congestion table.
Detailed routing clears them with no violation. Fencing the crossings and
the target loader east of the lane would have to move about 7,000 um2 into
gaps that free cells already fill; it was not tried.

Congestion before and after (gcells over capacity at the last global
route, from the congestion reports):

.. code-block:: text

   release 1.1 top                   Horizontal 23/24 (1483.2, 1332.0)   inner corner
                                     Horizontal 23/24 (1483.2, 1404.0)   inner corner
                                     Vertical    7/8  (2361.6, 1231.2)   column's top corner
   150 MHz grade top                 Horizontal 27/29..28 (1504.8, 1317.6 to 1396.8), five rows   inner corner
                                     Vertical 9/9, 21/22, 17/18, 18/19 (2361.6 to 2404.8, 806 and 1044)   lane
   base top, first layout            Horizontal 22/23, 22/23, 27/28 (1497.6 to 1512.0, 1303.2 to 1339.2)   inner corner
                                     Vertical at x 2376 to 2404 (1116, 1231)   lane
   base top, final                   Vertical  9/10 (2361.6, 806.4)    channel 1's mouth
                                     Vertical  7/8  (2361.6, 1044.0)   channel 0's mouth
                                     Vertical 21/22 (2419.2, 1044.0)   channel 0's mouth
                                     Vertical 21/22 (2368.8 and 2376.0, 1231.2)   column's top corner
   base tile, first layout           Vertical 14/15, 22/23 (345.6 to 439.2, 57.6)   band top
   base tile, final                  none

Whether the same mends apply to the 150 MHz grade was not run. Its top's
overflow has the same two places (the inner corner with 8 of its 10 tracks),
so the notch edge and the node port's fence would be expected to serve it,
and its tile's 7 tracks lie at the same band (input buffers above it); the
grade's released layout stays as it is.

Clock tree and skew
===================

Release 1.2's registers join the tree when it is built. Measured as release
1.2's record measures it (the spread of ck_core's arrival at the top's
registers, slow corner, func mode, sign-off's figure):

.. list-table::
   :header-rows: 1

   * - layout
     - skew at the registers
     - top's clock power (typical, workload)
   * - release 1.1
     - 0.110 ns
     - 4.81 mW
   * - release 1.2 (ECO)
     - 0.219 ns
     - 5.08 mW (4.89 mW by category)
   * - base, builder's skew bound 0.15 ns
     - 0.133 ns
     - 4.13 mW
   * - base, bound 0.10 ns (kept)
     - 0.114 ns
     - 5.34 mW

With release 1.1's bound the base's tree was smaller than release 1.1's
(the tile's x8 input cell), but the skew was 0.133 ns, from the broadcast's
capture flops in the channels (2.861 ns) to the record slots of lane 1
(2.994 ns). At a bound of 0.10 ns the builder reports 36.9 ps for its own
tree (96.6 ps at 0.15) and 80.8 ps that routing may add; a bound of 0.08 ns
built the same tree. The 0.114 ns left lies between slice 2's capture flops
(bank 1, 2.656 ns) and the record slots of slot 2, lane 0 (2.770 ns): the
routed leaf wires in the crowded corridor add about 78 ps beyond the
builder's figure. It stays 4 ps above release 1.1's, and the kept bound
costs 1.2 mW of clock power, within the engine's goal (243.9 of 246 mW).

Timing, power and area
======================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - base
   * - tile setup / hold, every mode
     - +0.468 / +0.105 ns
     - as release 1.1
     - +0.562 / +0.097 ns
   * - top setup / hold, every mode
     - +0.638 / +0.097 ns
     - +0.521 / +0.090 ns
     - +0.567 / +0.103 ns
   * - flat timing, setup / hold
     - +0.619 / +0.090 ns
     - +0.467 / +0.094 ns
     - +0.505 / +0.098 ns
   * - tile power: registers, combinational, clock tree
     - 49.34 mW: 26.99, 15.16, 7.19
     - as release 1.1
     - 49.09 mW: 26.98, 15.08, 7.03
   * - top's own power: registers, combinational, clock tree, SRAM
     - 46.96 mW: 13.07, 5.03, 4.81, 24.05
     - 47.84 mW: 13.60, 5.31, 4.89, 24.05
     - 47.58 mW: 13.15, 5.04, 5.34, 24.05
   * - engine power, typical corner, workload (goal 246 mW)
     - 244.3 mW
     - 245.2 mW
     - 243.9 mW
   * - static IR drop, tile / top
     - 0.127% / 0.70%
     - 0.127% / 0.70%
     - 0.068% / 0.69%
   * - tile utilization at the floorplan (window 50 +-0.5%)
     - 51.37%
     - 51.37%
     - 51.39%; placed 52.88%, 53.59% with the spares
   * - top utilization placed (52% within 2 points)
     - 54.0%
     - not measured (ECO)
     - 54.3%, 54.6% with the spares
   * - top cell area, fill aside
     - 252,731 um2
     - 262,467 um2
     - 266,265 um2

Both utilization misses are listed in ``signoff/pending`` with their cause.
The router's antenna check runs on both levels (the tile's global route
stage and the top's check before its finish), and sign-off's antenna check
passed at both.

Own checks
==========

``make checks-base2`` on the working build: scan shift through the tile's 4
chains and the top's 19 (21,537 flops, each chain as reset by each reset
port, the 48 and 30 tied spare flops outside them), the four-state check
(2,159 samples, none unknown), flat timing in every mode at both corners
(+0.505 / +0.098 ns), the floorplan checks of both levels with their listed
utilization misses, the top's LEF against release 1.2's (327 pins and 658
shapes alike), the spare lists, the scan trace failing on a clocked spare
left off the chains (``make scan-spare-bad``) and the global-route overflow
check with its listed misses.

Trial of a metal-only change
============================

``make trial-eco`` (``flow/metal_eco.mk``, ``flow/metal_eco/1_reconnect.tcl``)
is the first stage of the metal-only ECO flow. On a copy of the base's routed
top it joined two spare inverters of the AHB-Lite registers' cluster,
``spare_regs_0_inv_2_0`` and ``_1``, in series into ``u_ahb_regs/_056_`` (the
scale register's write strobe, ck_fab, one nand2 driving three loads), by
taking their inputs off tie nets ``spare_regs_0_tielow_3`` and ``_4`` and
reconnecting the loads. No cell was created, removed, moved or resized;
the touched nets were routed incrementally (5 nets, 0 router violations,
0 antenna violations).

.. list-table::
   :header-rows: 1

   * - the net's loads
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - before
     - 6.382 ns
     - 1.231 ns
     - 8.520 ns
     - 0.449 ns
   * - after
     - 5.684 ns
     - 1.605 ns
     - 8.301 ns
     - 0.576 ns

``signoff/fpe_top_trial.toml`` (fpe_top-trial) holds logic, base layers,
pins and outline frozen against the base's routed top. Its partial run of
frozen, equiv, routing, antenna, DRC and LVS passed
(``runs/fpe_top_trial_signoff.txt``): frozen figures 0 cells added,
removed, resized and moved, 5 nets rerouted. In the first trial on an
earlier layout, LVS stopped because the tile's own sign-off report was not
yet given for its macro; with it, LVS passed. ``make signoff`` runs the
trial after the base's levels.

What failed or went unchecked
=============================

* The top's global route keeps 1 and 5 tracks of overflow in the rise lane
  (listed); the done condition of no overflow is not met at the top.
* The top's register skew is 0.114 ns against release 1.1's 0.110 ns,
  traced above.
* No fix of the function was made with the spares; the trial's inverter
  pair changes no logic. The clock join, scan splice and antenna rules of
  the plan rest on the review's figures, not on a run.
* The clock tree keeps no free leaf slots for spare flops (finding 51).
* The grade's layout was not rebuilt with the base's mends.
* The kit's stricter antenna deck and extra DRC rules were not run.
