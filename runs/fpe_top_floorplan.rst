=====================================
fpe_top floorplan and global route
=====================================

These runs placed the first synthesized top (5,917 cells, 2,565 flops) in the
L and routed it globally, to settle the floorplan that the second design review
finding asks for. The tile abstract was the placed tile of the same day, 924 by
1,205.82 um. The tile had no timing view yet, so a stand-in model gave every
tile input 0.35 ns of setup and every output 0.9 ns after ck_core. Slacks that
cross a tile's edge are therefore estimates.

Final run
=========

``make top-route top-abstract top-picture top-check`` took 9 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die (bounding box)
     - 3,735.36 x 2,532.60 um, notch 1,867.68 x 1,205.82 um (23.8%)
   * - W, H, c, s
     - 924.00, 1,205.82, 19.68, 120.96 um
   * - corridor, SRAM channels
     - 274.72 um, 279.72 um
   * - utilization by the specification's definition
     - 34.7% at the floorplan, 36.0% placed (target 52%)
   * - worst setup slack, slow corner
     - +0.75 ns placed, +0.44 ns on global routes, TNS 0
   * - global route overflow
     - 0
   * - top scan chains
     - 1,247 and 1,248 flops on ck_core, 70 on ck_fab

The utilization is low because the tile is 1.11 mm2 against its budget of
0.75 mm2, so the corner region is 1,327 um high. The worst ck_core paths are a
tile's scan output to its port (+0.755 ns, on the stand-in's 0.9 ns) and an
SRAM read into its capture flop (+0.756 ns, 5.47 ns from the clock to DOUT).

Global route
============

Each row changed one thing from the row above it. The overflow is the router's
total over Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - where
   * - channels of 135 um, a 28.7 um lane between T0 and bank A, s of 113.4 um
     - 772
     - the lane, bank A's lower channel mouth
   * - channels take two fifths of the height that the macros leave
     - 536
     - the lane
   * - columns at both sides of the corner region, corridor 278.72 um
     - 632
     - the 10 um slit between T0 and bank A
   * - slit closed to Metal1 to Metal4
     - 32
     - the strip at the inner corner
   * - Metal3 adjustment 0.20
     - 14
     - the strip at the inner corner
   * - s of at least 120 um
     - 4
     - the corridor's foot
   * - nets routed for congestion alone
     - 1
     - one edge at bank A's lower right corner
   * - SRAM halo of 12 um
     - 0
     -

The write bus goes from the ingest near the node pins into bank A's channels,
which macros close on three sides. Narrow lanes beside T0 draw it and
overflow, so the only way in is the corridor. The strip at the inner corner
carries the node pins, the write bus and arm 1's broadcast together, and
113 um was short of tracks there.

The result is fragile. From the settings of the row with 4, placement densities
of 0.5 and 0.7 gave 5 and 57, and rows kept 10 um from the macros gave 38, so
each new netlist needs this route again.

What did not pass
=================

With the budgeted tile (930 x 820 um, the same netlist and settings) the route
ends with 1,758 overflow. Most of it is at bank A's lower channel mouth, which
is then 128 um high. A tile at its budget therefore needs another arrangement
of the banks. No detailed route, clock tree or hold analysis was run.
