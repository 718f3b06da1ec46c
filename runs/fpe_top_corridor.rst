=====================================
fpe_top corridor and top utilization
=====================================

The row floorplan (the top row floorplan record) left the top at 50.6% at the
floorplan against the specification's 52%. Its corner region was 1,046.88 um
wide because the corridor beside the SRAM column kept the 250 um that the plan
had derived for the two-column floorplan, where the corridor ran between two
banks. In the row floorplan nothing derived that width, and about 48,000 um2
had to come out of the top's own area inside the locked box.

Cause and fix
=============

The corridor carries the vertical wires of the corner region and the cells
that serve the column from beside it. The wires were counted in the guides of
the first global route. Under B1, 438 nets cross the 250 um corridor: the
selected read data (208), the ingest's record data on its way down to the
slots (157), the target loader's words (36) and the rest. In the new corridor
the same cut finds 421 (208, 140 and 39). That takes about 165 um of Metal2
and Metal4 at three usable tracks per um and 85% fill, so the wires do not
set the width. The cells do. By instance name
the floorplan script now finds the cells of B1, the ingest but for its port,
the list buffer's control, the sequencer, the target loader, the AHB-Lite
registers and the clock crossings, 109,174 um2 with scan flops. At the 50% of
the old fences they need 252 um, close to the 250 um that had routed. At 70%
over the 1,301.0 um of the column and the band, with the 72 um lane beside
the column that the fences leave free and a 12 um halo at the right edge, the
corridor comes to 203.9 um, or 204.32 um on the site grid.

The floorplan script computes the corridor this way and stops if the read
data no longer fits the free lane or the counted wires the corridor. Run by
hand with 560 counted wires, and again with 230 wires of read data, it
stopped with "the corridor of 204.32 um is short of vertical tracks". The
placement fences of B1, the record slots and the list control take the
corridor's density from the floorplan, in place of a fixed half density, and
the free lane's 60 um moved from the placement script to the floorplan's
sizes. The notch widens from 1,523.52 to 1,569.60 um, and the box, the notch's
height and the tile origins stay. The floorplan check now asks for a corridor
of at least 200 um.

.. code-block:: text

   floorplan: corner region Xr 1000.80 x h 1304.10 frozen (needed 1315.8, least 1301.0), corridor 204.32
   floorplan: corridor cells 109174 um2 at 0.70 over 1301.0 um, 119.9 um wide, lane 72.0, least 203.9
   floorplan: die 2570.40 x 3281.04 um, notch 1569.60 x 1304.10 um (24.3% of the box)
   floorplan: top area sX + Xr h 1790949 um2, utilization 52.3%

Before and after
================

Both columns are runs of the same top netlist (5,917 cells) and tile views,
from ``make top-final top-check``. Global-route slacks are the flow's own at
the slow corner, on ideal clocks at the first global route and on the built
tree after it. Sign-off's slacks are from ``signoff run signoff/fpe_top.toml
--only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - figure
     - corridor of 250.40 um (frozen outline)
     - corridor of 204.32 um
   * - corner region Xr x h
     - 1,046.88 x 1,304.10 um
     - 1,000.80 x 1,304.10 um
   * - notch, fraction of the box
     - 1,523.52 x 1,304.10 um, 23.6%
     - 1,569.60 x 1,304.10 um, 24.3%
   * - top area s·X + Xr·h
     - 1.851 mm2
     - 1.791 mm2
   * - utilization at the floorplan
     - 50.6%
     - 52.3%
   * - utilization placed (floorplan check)
     - 52.2%
     - 54.0% (53.96%)
   * - overflow, first global route
     - 0
     - 1 track on 1 edge, in the strip under tile 1
   * - worst setup slack, first global route
     - +1.15 ns
     - +1.21 ns
   * - overflow, global route after the clock tree
     - 5 tracks on 5 edges, strip over the node pins
     - 4 tracks on 4 edges, strip over the node pins
   * - setup and hold slack, global route after the clock tree
     - +0.52 and +0.05 ns
     - +0.68 and +0.08 ns
   * - detailed route
     - 69 markers of ports on the notch's edge, no other violation
     - 69 markers of ports on the notch's edge, no other violation
   * - sign-off setup and hold slack
     - +0.478 and +0.038 ns
     - +0.654 and +0.049 ns
   * - sign-off electrical
     - pass, 28 items
     - pass, 28 items
   * - wire length after the clock tree
     - 2,207,822 um
     - 2,216,995 um
   * - cell area, routed (sign-off placement figure)
     - 260,160 um2
     - 254,740 um2

The worst setup path at sign-off is in both layouts a scan input port into
tile 2's scan input (scan_in[11] before, scan_in[10] after), so the gain in
setup slack comes from that path's placement and not from the corridor. Hold
is worst on a record slot's write into an SRAM at the fast corner in both.

Over the corridor's top the vertical tracks in use, the router's reserve
counted, rose from 77% to 88% after the clock tree, with no overflow in the
corridor. The congestion map shows the corridor yellow beside the upper two
channels' mouths and the strip over the notch as before. The placed and
routed pictures show the lanes' fences at the corridor's outer side and the
unfenced loader, crossings and buffers between the lanes. In the corridor's
upper half these also fill the lane beside the column, as they did in the
250 um corridor, because the fences keep only their own cells out of it.

The strip binds
===============

The overflow that remains lies in the strip at the inner corner, where the
250 um corridor had it too, and it moved east with the notch. At the first
global route, a vertical cut through the strip at x = 1,510 um, just west of
the inner corner, is crossed by 572 nets against the 530 that sized the
strip: the bus from B1 to the far B2 stage (208), the node port's beats (151),
the results of tiles 2 and 3 (129) and tile 1's and the scan wiring. Between
tiles 1 and 0 (x = 1,932 um) strip and band carry 736 nets against 700: the
bus from B1 to both B2 stages (197), the near stage's bus to tiles 0 and 1
(193), results (156) and the ingest's nets (73). With the 250 um corridor the
same cuts found 560 (at x = 1,464 um, as far from its inner corner) and 732
nets. The detailed router closes both places. A strip sized for 572 wires
would be 204 um, which the frozen tile origins and notch height do not leave.
Feeding the far B2 stage from the near one would take one 211-bit bus off the
strip under tile 1 between its node pins and the near stage, where the first
global route overflowed, but not off the strip over the notch, where the
overflow after the clock tree lies. That is an RTL change and was not made; with the detailed route closing
it is not needed for this outline.

What was not run or stays open
==============================

No whole sign-off was run on the new layout. Sign-off ran slack and
electrical, and placement, macros, bench and goals (die area at
8,433,600 um2, the interactions per tile and cycle at 1.0). The record check
of a whole run will compare against the last whole run's figures, and the
setup slack (+0.654 against +0.478 ns) and the cell area (254,740 against
260,161 um2) lie outside its 2%. Sign-off's DRC, LVS, antenna, IR and power
checks were not run on this layout; the flow's own antenna check found
nothing.

The placed utilization is 53.96%, 0.04 points inside the floorplan check's
window of 52% plus or minus 2 points, so a netlist that grows the top by
about 700 um2 fails that check while the floorplan still meets 52%. The
floorplan figure is 0.34 points over 52%, about 6,100 um2 of cells. The 69
markers of the node ports on the notch's edge are those of the frozen outline
too, and were not worked on here. Each size was run with one global
placement, and no other seed was tried.
