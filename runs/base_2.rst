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
the whole sign-off runs of the clean clone of commit ``796c0dd`` that the release run made
(``runs/fpe_tile_base2_signoff.txt``, ``runs/fpe_top_base2_signoff.txt``),
and from ``make checks-base2`` on the working build at the same layouts;
the release run from a clean clone is ``runs/release_1_4.rst``. The first
release run, from ``9dfa4ff``, signed off an earlier top layout, whose
figures this record keeps where it compares them.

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
162 wires cross it, 63 of them read data and 99 the free cells' own. These
placement mends of the lane were tried first, judged at global route on the
flow's own draw of the placer, and none is kept:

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

The layout that the first release run signed off (commit ``9dfa4ff``) kept 1
track at the first global route and 5 at the last, each one track over its
edge. Read from the congestion reports of five draws of the placer (the
flow's own and seeds 2 to 5), its overflow stood in two kinds of place:

* the lane's first gcell column (x 2361.6 to 2368.8), which the column's
  right edge (x 2366.08) cut to 7 to 9 vertical tracks against 21 in a whole
  gcell, wherever a channel's mouth turns its wires up the lane (y 806,
  1044, 1116);
* the column's top corner (x 2361 to 2397, y 1231): B1's fence, centred on
  the band, reached 36 um down into the lane's top (from y 1204), so the
  read data turned into B1 between its cells and the column.

Two settings of the base mend these, both default off, so that releases 1.1
to 1.3 build as they did (their routed DEFs came out byte-identical):

* ``column_gcell`` 7.2: the column moves left by whole tracks (4.8 um) until
  its right edge (x 2361.28) meets the gcell edge below it; the lane's first
  gcell column gets its 21 tracks along the whole column, and the slit to
  the notch keeps 7.2 um. The lane's right edge, the corridor's fences and
  the outline stay.
* ``b1_above_lane`` 1: B1 keeps its area, its right and top edges, but
  starts above the column's top edge and the rows closed over it (y 1249.4)
  and widens to the left over the band (x 2288.2 to 2558.4, y 1249.4 to
  1340.3, 522 cells, 17,808 um2).

The overflow moves between neighbouring edges from one draw of the placer to
the next, so each change was judged on the flow's own draw and on seeds 2 to
5 (scratch runs of stages 1 to 10, global_placement -random_seed; total
tracks at the first and the last global route):

.. list-table::
   :header-rows: 1

   * - layout
     - flow's draw
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - before
     - 1, 5
     - 1, 2
     - 7, 7
     - 0, 4
     - 0, 3
   * - column on the gcells
     - 4, 11
     - 0, 4
     - 0, 4
     - 1, 2
     - not run
   * - B1 above the lane
     - 0, 5
     - 2, 6
     - 1, 2
     - 0, 2
     - not run
   * - both (kept)
     - 0, 0
     - 3, 3
     - 4, 4
     - 0, 4
     - 0, 4
   * - both, and no rail via stacks in the lane
     - 0, 3
     - 0, 2
     - 1, 1
     - 1, 3
     - not run

With both settings the column's top corner left the reports, and the first
global route is clean in three draws of five; the rest lie at the channel
mouths (y 806, 1116) and, after the tree, at horizontal edges in the strip
beside B2_0 (x 1936 to 2044, y 1411 to 1468, the bus from B1 to the far B2
stage and clock nets). The last step removed the stdcell rails' via stacks
to TopMetal1 inside the lane (2,001 shapes at x 2396.9 and 2434.7, each
column closing about four vertical tracks on Metal2 to Metal4); it lowered
the mean but left 3 tracks on the flow's draw, and was not kept.

The released layout, on the flow's own draw, has no overflow at either
global route (``make route-overflow-base2``: 0, 0 and 0 at the tile, the top
before the tree and the top after it), and the rows of
``route_overflow-fpe_top_base2`` left ``signoff/pending``. The margin is
thin: other draws of the same settings keep 2 to 4 tracks, each one track
over its edge, so a later change of the netlist or the placer may bring them
back; detailed routing cleared every such case without a violation.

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
   base top, release run of 9dfa4ff  Vertical  9/10 (2361.6, 806.4)    channel 1's mouth
                                     Vertical  7/8  (2361.6, 1044.0)   channel 0's mouth
                                     Vertical 21/22 (2419.2, 1044.0)   channel 0's mouth
                                     Vertical 21/22 (2368.8 and 2376.0, 1231.2)   column's top corner
   base top, released                none (no report written; final table 0 / 0 / 0)
   base tile, first layout           Vertical 14/15, 22/23 (345.6 to 439.2, 57.6)   band top
   base tile, final                  none

Whether the same mends apply to the 150 MHz grade was not run. Its top's
overflow has the same two places (the inner corner with 8 of its 10 tracks),
so the notch edge and the node port's fence would be expected to serve it;
its lane's 4 tracks stand in the same cut gcell column and mouths (x 2361.6
to 2404.8, y 806 and 1044), which the column's setting addresses, with the
same thin margin; its tile's 7 tracks lie at the same band (input buffers
above it). The grade's released layout stays as it is.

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
   * - base, bound 0.10 ns (layout of ``9dfa4ff``)
     - 0.114 ns
     - 5.34 mW
   * - base, bound 0.10 ns, column on the gcells, B1 above the lane (kept)
     - 0.107 ns
     - 4.94 mW

With release 1.1's bound the base's tree was smaller than release 1.1's
(the tile's x8 input cell), but the skew was 0.133 ns, from the broadcast's
capture flops in the channels (2.861 ns) to the record slots of lane 1
(2.994 ns). At a bound of 0.10 ns the builder reports 36.9 ps for its own
tree (96.6 ps at 0.15) and 80.8 ps that routing may add; a bound of 0.08 ns
built the same tree. In the layout of ``9dfa4ff`` the 0.114 ns lay between
slice 2's capture flops (bank 1, 2.656 ns) and the record slots of slot 2,
lane 0 (2.770 ns): the routed leaf wires in the crowded corridor added about
78 ps beyond the builder's figure. With the lane's two mends (Global route
above) the same bound gives 0.107 ns, 3 ps under release 1.1's 0.110 ns, and
a tree of 4.94 mW, 0.13 mW over release 1.1's 4.81 mW (sign-off's figures of
the release run). Why the mends took 7 ps and 0.40 mW off the tree was not
traced. The tree's insertion grew with them: the builder reports 2.01 to
3.23 ns of latency at ck_core's sinks (1.50 to 2.70 ns in the layout of
``9dfa4ff``) with 983 buffers against 960, and the top's views give 2.90 to
3.67 ns of clock tree path at the slow corner (2.48 to 2.98 ns before;
release 1.2: 2.96 to 3.58 ns, doc/integration.rst). That growth was not
traced either; every mode's timing and the port budgets pass with it.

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
     - +0.334 / +0.105 ns (+0.567 / +0.103 at ``9dfa4ff``)
   * - flat timing, setup / hold
     - +0.619 / +0.090 ns
     - +0.467 / +0.094 ns
     - +0.461 / +0.101 ns
   * - tile power: registers, combinational, clock tree
     - 49.34 mW: 26.99, 15.16, 7.19
     - as release 1.1
     - 49.09 mW: 26.98, 15.08, 7.03
   * - top's own power: registers, combinational, clock tree, SRAM
     - 46.96 mW: 13.07, 5.03, 4.81, 24.05
     - 47.84 mW: 13.60, 5.31, 4.89, 24.05
     - 47.18 mW: 13.21, 4.97, 4.94, 24.05
   * - engine power, typical corner, workload (goal 246 mW)
     - 244.3 mW
     - 245.2 mW
     - 243.5 mW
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
     - 54.3%, 54.5% with the spares
   * - top cell area, fill aside
     - 252,731 um2
     - 262,467 um2
     - 264,313 um2

Both utilization misses are listed in ``signoff/pending`` with their cause.
The top's worst setup path now runs from tile 2's ``rs_last`` output across
the notch to ``u_sequencer/outstanding_q[1]`` in the corridor (+0.334 ns,
slow corner, func mode); flat timing's worst setup is out of the tiles
(+0.461 ns).
The router's antenna check runs on both levels (the tile's global route
stage and the top's check before its finish), and sign-off's antenna check
passed at both.

Own checks
==========

``make checks-base2`` on the working build: scan shift through the tile's 4
chains and the top's 19 (21,537 flops, each chain as reset by each reset
port, the 48 and 30 tied spare flops outside them), the four-state check
(2,159 samples, none unknown), flat timing in every mode at both corners
(+0.461 / +0.101 ns), the floorplan checks of both levels with their listed
utilization misses, the top's LEF against release 1.2's (327 pins and 658
shapes alike), the spare lists, the scan trace failing on a clocked spare
left off the chains (``make scan-spare-bad``) and the global-route overflow
check, which finds none.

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
     - 6.553 ns
     - 0.928 ns
     - 8.571 ns
     - 0.342 ns
   * - after
     - 6.116 ns
     - 1.271 ns
     - 8.452 ns
     - 0.454 ns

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

* The top's global route has no overflow on the flow's own draw of the
  placer, but other draws of the same settings keep 2 to 4 tracks (Global
  route above); the margin is thin.
* The top's register skew, 0.107 ns, meets release 1.1's 0.110 ns by 3 ps
  only; the cause of the 7 ps gained with the lane's mends was not traced.
* No fix of the function was made with the spares; the trial's inverter
  pair changes no logic. The clock join, scan splice and antenna rules of
  the plan rest on the review's figures, not on a run.
* The clock tree keeps no free leaf slots for spare flops (finding 51).
* The grade's layout was not rebuilt with the base's mends.
* A copy of the kit's antenna deck made stricter, so that a driver joined
  only through a higher metal no longer counts as a diode (as sign-off's
  notes on IHP describe), ran on the base top's GDS with its four tiles
  (working build, 1,119 s): no item in any rule. It was not seen to fail on
  a faulty input here, and the kit's extra DRC rules were not run.
