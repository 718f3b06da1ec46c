==========================================
fpe_top row floorplan and global route
==========================================

The first top floorplan (the fpe_top floorplan record) stacked the tiles in
two arms around a corner region of two tile footprints, so the top's
utilization by the architecture's definition stayed at 34.7% against the
specification's 52%. These runs replace it with a row floorplan: the four
tiles stand in one row along the upper arm, all in orientation N with their
pins south, over a strip of height s; the corner region under the strip at
the right holds the eight SRAMs as one column of pin-facing pairs beside the
notch and a logic corridor beside the right edge. The right edge is the long
outer edge and carries the targets, results, AHB-Lite, scan, ck_fab and
rst_fab_n; the node pins, ck_core and rst_core_n sit on the notch's top edge.

All runs placed the synthesized top (5,917 cells, 2,565 flops, the netlist of
the top's first synthesis) with the flow in ``flow/top`` through global route.
The final run, ``make top-route top-abstract top-picture top-check``, used the
tile's abstract and slow timing view written from the routed tile
(627.84 x 1,787.94 um, ``tile_width_sites`` 1,300). Earlier trials used a
stand-in of the same width placed from the tile's own scripts. Slacks on
paths that cross a tile's edge rest on that view and on ideal clocks, so they
are estimates. No clock tree, detailed route or hold analysis was run.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - two arms (first floorplan)
     - row floorplan (final run)
   * - die (bounding box)
     - 3,735.36 x 2,532.60 um
     - 2,570.40 x 3,281.04 um
   * - notch, fraction of the box
     - 1,867.68 x 1,205.82 um, 23.8%
     - 1,523.52 x 1,304.10 um, 23.6%
   * - tile W x H, channel c
     - 924.00 x 1,205.82 um, 19.68 um
     - 627.84 x 1,787.94 um, 19.68 um
   * - strip s
     - 120.96 um
     - 189.00 um
   * - corner region Xr x h
     - 1,867.68 x 1,327 um (two tile footprints)
     - 1,046.88 x 1,304.10 um
   * - SRAMs
     - two columns of four, corridor 274.72 um
     - one column of four pairs, channels 68.04 um, corridor 250.40 um
   * - top area (L less tiles and their channels)
     - 2.704 mm2
     - 1.851 mm2
   * - utilization, architecture's definition
     - 34.7% floorplan, 36.0% placed
     - 50.6% floorplan, 52.2% placed
   * - global route overflow
     - 0
     - 0
   * - worst setup slack, slow corner
     - +0.75 ns placed, +0.44 ns global routes
     - +1.14 ns placed, +1.24 ns global routes, TNS 0
   * - top scan chains
     - 1,247, 1,248 (ck_core), 70 (ck_fab)
     - 1,247, 1,248 (ck_core), 70 (ck_fab); no end on any of the 10
       synchronizer first stages

The worst path is now an SRAM read into its capture flop (5.4 ns from the
clock to DOUT). The floorplan's utilization counts the synthesized cells with
scan flops; placement adds tie cells beside the tied SRAM pins and the flops
without a reset (1,944 once repair has merged neighbours) and repair buffers,
which bring the placed figure to 52.2%. The floorplan check passes on every item and fails, as it
must, on a DEF whose tiles are flipped (``make top-check-bad``); by hand it
also failed on one SRAM turned to FS and on one node pin moved to x = 100 um.

What decided each change
========================

Each row is a full run of stages 1 to 8 on the stand-in tile and changes one
step from the row above; from the fourth row on, the runs were repeated with
other global placement seeds, and the range is given. Overflow is the
router's total on Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - where
   * - row floorplan, column at the top of the corner region, channels of
       79 um, s of 132 um
     - 8,091
     - the slit between the notch and the column, the strip over the
       column, the two upper channels' mouths
   * - slit closed to Metal1 to Metal4, column at the foot, band above it,
       channels of 60 um
     - 7,894
     - every channel, along its length
   * - B1 fenced in the corridor's top
     - 1,430
     - the strip between tiles 1 and 0
   * - record slots fenced at the channel mouths, node port at the node
       pins, read logic in the channels, B2 stages in the strip with the far
       one east of its tiles; constant buffer trees replaced by a tie per pin
     - 5 to 32
     - the fences' edges, the channel mouths
   * - read logic split along each channel's two edges, the middle left to
       buffers; list control fenced in the corridor; unloader under tile 1
     - 3 to 26
     - the strip at the inner corner
   * - s raised from 136 to 166 and 189 um, from the wires counted at the
       inner corner (530 at 85% fill)
     - 1 to 2, then 0 to 2
     - the node port
   * - 60 um of the corridor beside the column kept free of cells
     - 0 (seeds: 0 or 1)
     -

The corner region is reached only through the corridor, because no wire
crosses a macro below Metal5 and the slit beside the notch is closed. So
everything between the strip and the channels turns at the column's top right
corner, and the placer, which does not see the macros as walls, put B1 and
the record slots into the upper channels and the list buffer's control into
channel 1; their mouths then carried the lower slices' data too. The fences
give each channel only its slice's capture flops, bank select and tie cells,
and put the record slots, B1 and the list control in the corridor, so that
each mouth carries about 190 wires.

Between tiles 1 and 0 two 211-bit buses cross every x, the near B2 stage's
bus to tile 0 and B1's bus on to the far B2 stage, whatever the stages'
places. That needs 250 um of strip and band together. Over the notch the far
B2 stage stands east of tiles 2 and 3, so only one bus crosses there; at the
inner corner the strip still carries about 530 wires and needs 189 um.

The scan stitch first matched no synchronizer stage: its fragments for the
top were escaped patterns, and the stitch now compares plain fragments. With
``stage_q[0]`` it finds 10 first stages (the core reset and indicator, four
handshake toggles and four overflow toggles) and keeps them off chain ends.
The stitch now also orders the flops of each SRAM channel in and out of its
mouth, since a link between two channels' far ends crosses a macro.

What did not pass or was not run
================================

The result has little margin. With the same settings, global placement seeds
2, 3, 4 and 7 also routed with 0 overflow, seeds 5 and 6 with one edge. The
router's tightest area, in the strip under tile 2's node pins, is at 99% of
what detailed routing can fill.

At the floorplan the top is at 50.6% with the synthesized cells, under the
specification's 52%, because the strip and the band that the routes need
bind h; placed it is 52.2%.

The record slots of the ingest stand in the corridor at the channel mouths,
not in the strip; only the node port stands at the inner corner.

The netlist is the top's first synthesis; the RTL has changed since, so the
next synthesis must be placed again. No clock tree, detailed route, hold, IR
or early sign-off check was run on this layout.

A third attempt at 52%
======================

After the whole sign-off on this floorplan, one more run tried to close the
gap at the floorplan by narrowing the SRAM channels, the only size with
visible slack (25% of each channel holds cells). It sized each channel for
160 wires in place of 190, which gives channels of 60.48 um in place of
68.04, and ran the full flow to GDS on the routed tile's views.

.. list-table::
   :header-rows: 1

   * - figure
     - channels of 68.04 um (present)
     - channels of 60.48 um (trial)
   * - corner region h (needed at 52%, least for column and band)
     - 1,304.10 um (1,257.9, 1,301.0)
     - 1,273.86 um (1,257.9, 1,270.7)
   * - notch, fraction of the box
     - 23.6%
     - 23.2%
   * - utilization at the floorplan
     - 50.6%
     - 51.5%
   * - overflow left after the final global route
     - 5 tracks on 5 edges
     - 153 tracks on 152 edges
   * - the flow's setup and hold after routing
     - +0.48 and +0.03 ns
     - +0.57 and -0.00 ns (hold TNS -0.01 ns)

The band above the column then binds h instead of the column, so even
narrower channels gain nothing until the strip and the band carry fewer
wires, and the channels' mouths already route with 30 times the overflow.
The trial was not kept. With the tile 17% over the architecture's flop budget
(4,696 against 4,000), the Eskolaite-FPE architecture (section Floorplan) foresees a top
under 52% reported with its figure; the best figure is 50.6% at the
floorplan (52.2% placed), and it stays in the pending list.

The corridor record (``fpe_top_corridor``) later sized the corridor from the
wires and cells that it carries, 204.32 um in place of 250.40 um, which widened
the notch within the same box and brought the top to 52.3% at the floorplan.
