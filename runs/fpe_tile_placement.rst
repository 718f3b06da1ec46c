===============================================
fpe_tile placement at the narrower tile width
===============================================

The top now stands its four tiles in one row, in orientation N, with their
pins on the south edge. The tile width therefore comes from the outline that
both levels share (``tile_width_sites``, 1,300 sites or 624 um), and the height
follows from the cell area at 50% utilization. These runs placed the tile at
the old width of 920 um and at the new one, on the same netlist, and wrote the
tile's abstract and its timing views for the top.

The tile flow
=============

``make tile-place`` runs six stages, each a script in ``flow/tile`` that reads
the database of the one before. The floorplan sizes the core from the
netlist's cell area with the scan flops counted in, and places the pins. The
scan stage swaps every flop for its scan twin. The power grid puts Metal1
rails and Metal4 straps on a 60 um pitch, which are the tile's supply pins.
Global placement is timing driven, and the scan chains are then stitched by
location into four chains. The last stage repairs slew, load and setup,
legalizes, and writes the DEF, the netlist and the abstract LEF. ``make
tile-views`` adds one Liberty view per corner, and ``make tile-check`` holds the
result to the floorplan and scan targets.

Pins
====

At 1,300 sites the south edge is 628 um long, too short for 326 pins on one
layer at the old spacing of four tracks (1.92 um). The pins now take slots two
tracks apart that alternate between Metal2 and Metal4, so each layer still
keeps four tracks between its pins, and the row of pins is 343 um long. The
groups are as before. The node pins stand in bit order around the middle of
the edge, from 213 to 415 um. Targets and results lie to the east, beside the
accumulators, and clock, reset and scan to the west. Each pin is 0.20 by
0.72 um, the layers' least width and area. The supply straps stay on Metal4
in the abstract.

Input registers
===============

The first run at the new width met timing, but its slow-corner view showed
nd_data[100] with 0.30 pF of input capacitance. The tall tile had pulled the
first stage of the mass and softening delay lines up to 1.7 mm north of their
pins, next to the combine stage that uses them. That moves a long wire into the
top's hop to the tile's input register, which the specification budgets at
about 1.2 mm. Global placement now keeps every flop that takes a stream
port straight on its D pin (314 of them) in a band of 17 rows along the south
edge. The long wire then runs between registers inside the tile, where it has
a whole cycle.

.. list-table::
   :header-rows: 1

   * - W = 624 um, same netlist
     - largest node pin capacitance
     - worst setup slack
   * - input registers placed freely
     - 0.296 pF
     - +0.882 ns
   * - input registers in the south band
     - 0.076 pF
     - +0.885 ns

Before and after
================

Both columns come from the same synthesized netlist, placed by the previous
floorplan script (1,917 sites) and by the present one, with the slow corner's
Liberty and placement estimates of the wires. Run time is the wall time of the
six stages on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - W = 920 um
     - W = 624 um
   * - cells, of which flops (netlist)
     - 32,273, 4,696
     - 32,273, 4,696
   * - placed cells, with repair buffers
     - 34,312
     - 34,413
   * - cell area with scan flops, at the floorplan
     - 555,578 um²
     - 555,578 um²
   * - cell area, placed
     - 570,692 um²
     - 571,429 um²
   * - core
     - 920.16 x 1,205.82 um (319 rows)
     - 624.00 x 1,780.38 um (471 rows)
   * - die
     - 924.00 x 1,213.38 um
     - 627.84 x 1,787.94 um
   * - utilization, floorplan and placed
     - 50.1%, 51.4%
     - 50.0%, 51.4%
   * - worst setup slack (WNS)
     - +0.941 ns
     - +0.885 ns
   * - total negative slack (TNS)
     - 0
     - 0
   * - run time
     - 5.6 s
     - 5.3 s

An earlier netlist (31,954 cells) gave +0.756 ns at 920 um and +0.652 ns at
624 um with the band. The width costs little, because the worst paths are made
of logic and not of wire.

Worst paths
===========

The twenty worst register paths all lie inside one pipeline stage and run
through about 30 to 40 cells, with 5.4 to 5.7 ns of cell delay and at most
0.02 ns of net delay. Most end in the alignment half of a BF16 add in the
quadrupole contraction, the force combine or the distance sum. The others are
the displacement's conversion to BF16, the quadrupole products and the Newton
step. These lines are from
``reports/6_detail_place_paths.rpt``:

.. code-block:: text

   slack_ns  cells  startpoint                  endpoint
   0.885     35     u_quad.dq[0][13]            u_quad.dq_xy_aligned[10]
   0.886     32     u_quad.dq_xy_sum[8]         u_quad.dqd_aligned[11]
   0.907     34     u_combine.md[1][7]          u_combine.f_aligned[1][10]
   0.919     35     u_combine.md[2][10]         u_combine.f_aligned[2][10]
   0.921     40     u_rsqrt.xyz_sum[12]         u_rsqrt.r2_aligned[10]

The port paths have more room. The worst node input has +1.47 ns (nd_valid),
the target inputs +1.91 ns, rs_ready +1.25 ns, the reset's recovery +1.17 ns
and the result outputs +0.99 ns.

Timing views
============

``make tile-views`` writes ``fpe_tile_slow.lib``, ``fpe_tile_typ.lib`` and
``fpe_tile_fast.lib`` from the placed database, one session per corner with
only that corner's cell Liberty loaded (slow_1p08V_125C, typ_1p20V_25C,
fast_1p32V_m40C). Their SDC is the tile's constraints without the ports'
driving cells, which would otherwise be counted into every arc. The result
clock-to-output reads 1.60, 1.01 and 0.68 ns at the three corners, so the fast
view carries its own corner's delays. The abstract ``fpe_tile.lef`` keeps its
Metal4 straps.

These views come from a placed tile without a clock tree or routes, so every
figure in them is an estimate. In particular:

* The clock is ideal, so the views give no insertion delay (0 ns), and the
  top's tree has nothing to balance against yet.
* Without a tree the clock gates drive up to 208 flops each, with slews of up
  to 4.7 ns at the flops. The views therefore ask for a minimum pulse width of
  6.9 ns at ck_core at the slow corner (4.6 ns typical, 3.3 ns fast) and a
  minimum period of 7.5 ns, which no 7.5 ns clock meets. The top must not
  judge pulse width against these views.
* The tile's constraints derate cell and net delays by 5%, and the views keep
  that, so the top's own derate counts the clock-to-output arcs twice.

Checks
======

``make tile-check`` passed all 29 items. The width now comes from the shared
outline, the pin layers are Metal2 and Metal4, and two new items check that
pins of one layer stand at least a track pitch apart and that the groups keep
their order and sides. ``make tile-check-bad`` saw the check fail on a placed
tile with nd_data[0] moved to the north edge (``FAIL pin side``) and on an
outline 100 sites wider than the tile (``FAIL width``). ``signoff run --early``
on the placed DEF gave SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passing. The placed netlist of this run was proved equal to the RTL
by the flow's equivalence stage.

Open
====

* No clock tree, routing or hold repair has been run at the new width, so
  routability on Metal2 to Metal4 is untested. At a clock slack of +0.9 ns
  placed, the tree and the routes should leave margin, but that is unmeasured.
* 13 of the 163 Metal4 pins lie under a Metal4 strap, 2.84 um below its end.
  They are legal, but the tile's router must leave them on Metal3.
* The views will need rewriting from the routed tile, with its tree, before the
  top's clock tree and sign-off can rely on them.
* The netlist is still changing, and each new one reruns these stages.
