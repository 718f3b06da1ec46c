==========================================
fpe_top node pins on the notch's top edge
==========================================

The node pins (node_valid, node_ready, node_last, node_data[63:0]), ck_core
and rst_core_n stand on the notch's top edge at y = 1,304.10 um, so that the
SDRAM controller in the notch can reach them. Each is a Metal4 shape of
0.30 x 2.00 um with its lower edge on the notch's edge, on a Metal4 track,
2.88 um from the next, between x = 1,277.13 and 1,473.27 um, that is within
250 um of the inner corner. The routed top of the fpe_top clock tree, routing
and GDS record left 69 markers of the router's checker on these pins, one
for each pin, while sign-off's routing check passed. These runs find the rule
and its cause and remove them.

The rule
========

Every marker is a short on Metal4 between the pin's net and an obstruction,
along the pin's lower edge, for example in the detailed route's check::

   violation type: Short
   	srcs: net:node_data[63] obstruction:
   	bbox = (1277.1300, 1304.0990) - (1277.4300, 1304.1010) on Layer Metal4

The marker is exactly as wide as the pin and has no height, so the pin
touches the obstruction without overlapping it.

The cause
=========

The L outline is given to the floorplan as a polygon, and the database
closes the polygon's missing corner, the notch, with obstructions of its own
on every layer, up to the notch's top edge. They are not written to the DEF.
The floorplan's own notch obstruction stopped 0.5 um short of the pins, as
intended, but it lay on top of the database's obstructions, which reach the
edge, so it had no effect. The pins' lower edges lie on that edge, and each
one touches the Metal4 obstruction.

The pin shapes themselves keep the rules. They are 0.30 um wide against
0.20 um, 0.60 um² against Metal4's least area of 0.144 um², on the Metal4
tracks (pitch 0.48 um) and on the 5 nm grid, and 2.88 um apart. Moving a pin
up from the edge does not help, since a gap under Metal4's spacing of
0.21 um only turns the short into a spacing marker, and a wider gap takes
the pin off the edge, which the plan does not allow. On a copy of the
finished layout, with the database's Metal4 obstruction replaced by one whose
top lies a given distance under the edge, the router's checker gave:

.. list-table::
   :header-rows: 1

   * - distance from the obstruction's top to the edge
     - markers
   * - 0 (as built)
     - 69 shorts
   * - 0.100 um
     - 69 metal spacing
   * - 0.209 um
     - 69 metal spacing
   * - 0.210 um, Metal4's spacing
     - 0
   * - 0.500 um
     - 0
   * - every obstruction of the database removed
     - 0

The fix
=======

The notch block of the floorplan now removes the database's obstruction on
the pin layer, Metal4, and closes that layer of the notch with its own
obstruction, whose top lies exactly one Metal4 spacing (0.21 um) under the
edge. Every other layer is closed up to the edge, as before. The pins then
keep their spacing to the obstruction, and no Metal4 shape can lie in the
0.21 um band under the edge without breaking the spacing itself, so no wire
of the partition enters the notch. The pins keep their shapes and places.

Two guards go with it. Pin placement stops when a node pin lies on another
layer, has its lower edge off the notch's top edge or lies more than 300 um
from the inner corner. Copies of the stage with the pins 0.5 um above the
edge and 0.5 um into the notch both stopped with
``pins: ck_core lies at (1472970, 1304600), not on the notch's top edge``
and at (1472970, 1303600). The detailed route stage now stops on any marker
of the router's checker or any wiring fault. Run on the global route of the
layout before the fix, it stopped with 69 violations and wrote no database.

Before and after
================

Both runs took the same synthesized top and tile views through
``make top-final`` and ``make top-check``. The router's figures are those of
the finishing stage, under the layout's constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - router's checker after the detailed route
     - 69 (shorts on Metal4, one a node pin)
     - 0
   * - router's checker on the filled top
     - 69
     - 0
   * - sign-off's routing check
     - PASS, 6 of 6 items, no violation
     - PASS, 6 of 6 items, no violation
   * - node pins on the notch's top edge, in the DEF and in the abstract
     - 69 of 69, Metal4, lower edge at 1,304.10 um
     - 69 of 69, the same shapes
   * - floorplan check
     - not run
     - PASS, 0 checks failed (pin sides, keep-outs, abstract among them)
   * - router's setup and hold slack
     - +0.53 ns, +0.04 ns
     - +0.43 ns, +0.04 ns
   * - wiring faults, antenna violations
     - 0, 0
     - 0, 0

The abstract is the same as before apart from the antenna figures of the
pins: the L as an OVERLAP polygon, no obstruction in the notch, and every
node pin with its lower edge on the notch's edge. The DEF now holds the
floorplan's Metal4 obstruction at (0, 0) to (1,523.52, 1,303.89) um.

The changed obstruction moves the global placement a little, and the
layout differs from there on (wire length 2,210,381 um before, 2,205,944 um
after). The router's setup figure fell from +0.53 to +0.43 ns with it.

What was not run
================

* Sign-off's slack check and a whole sign-off were not run on the new layout.
  The router's figures above are the only timing of it.
* Sign-off's lvs check reported ERROR on both layouts, with 11 of 12 items
  passed. The item that failed says that nothing shows the tile to be clean,
  since this build holds no signed-off run of the tile. That is unrelated to
  the pins.
* Sign-off's drc check ran on the new layout only; the run on the old layout
  was stopped before it ended.
* The finishing stage still counts markers on the notch's edge apart from the
  others. It now finds none, and that separate count can be removed.
