======================================
First synthesis and the tile count
======================================

Both levels were synthesized at the slow corner (``make synth-tile synth-top``,
the RTL of commit 25e0f42 with the scripts of commit 9dea691), the tile alone and the top with the tile as a
black box. The figures are synthesis's own, before the scan swap; the scan
growth is the floorplan stage's sum over the flops swapped for their scan
versions.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
     - with scan flops
     - estimate in the plan
   * - fpe_tile
     - 32,273
     - 4,696
     - 487,300 um2
     - 555,578 um2
     - 19,000 cells, about 0.376 mm2, about 4,000 flops
   * - fpe_top (own logic)
     - 5,905
     - 2,565
     - 154,692 um2
     - about 192,000 um2
     - 12,000 cells, about 0.26 mm2

The top's count leaves out its eight SRAMs (745,444 um2) and four tiles.

Tile count
==========

With placed cells taken as the synthesized count plus 15%, NUM_TILES = 4 gives
6,800 + 4 x 37,100 = 155,200 placed cells and NUM_TILES = 5 gives 192,300. Four
is nearer 88,000, so NUM_TILES stays at 4, the smallest count that the plan
allows. The tile is 70% over its cell estimate and 48% over its area budget.
Flops are 54% of its area with scan. By unit they are: quadrupole contraction
1,080, accumulation with target registers and result slots 1,010, combine 734,
the displacement's delay line 816, the mass delay line 256, inverse square root
339, input register and control about 350. The arithmetic holds 29 BF16
multipliers and 17 adds. No function was cut to reach the estimate.

Consequence for the floorplan
=============================

At 555,578 um2 the tile's core is 1.111 mm2 at 50%. In the plan's floorplan the
corner region is always two tile footprints, so the top's area is
(2W + c)(H + 2s); with W = 924 um that gave 34.7% for the top against the
specification's 52% (record ``fpe_top_floorplan.rst``, on a tile of
1.114 mm2 from an earlier netlist). The floorplan was
therefore changed to the row arrangement described in the plan, in which both
utilization targets can hold.

Timing at synthesis
===================

Synthesis's layout estimate met 7.5 ns on the tile with 0.12 ns to spare (the
latest path runs from the active target register into the displacement). On the
top it reported a miss of 0.76 ns on a path from rst_fab_n to ahb_hrdata, which
runs through the reset bypass of the test modes; synthesis does not apply the
scan_mode case analysis there, and no such path exists in any sign-off mode.
