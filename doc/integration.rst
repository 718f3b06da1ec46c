=================
Integration notes
=================

The engine is delivered as the partition ``fpe_top`` with four placed copies of
the hardened tile ``fpe_tile`` and eight 256 x 64 SRAMs inside it. It stands
in a corner of the die, with the SDRAM controller in its notch. The controller
drives the node stream into the pins on the notch's top edge, and the rest of
the chip reaches the target and result streams, the AHB-Lite slave, the second
clock and reset, and scan on the long outer edge. Every figure below names the
run that gave it. Sign-off runs are those recorded in ``runs/`` at the commit
given in the hand-off's manifest.

Release 1.7
===========

Release 1.7 mends the clean stop at both speed grades: with CTRL.ENABLE
written to 0, the port of the stream that is behind stays open until the
accepted work has its partners (Software sequence). Each grade's top is laid
out afresh beside its own tile, which does not change: ``fpe_top_r17`` with
release 1.6's tile at 133 MHz and ``fpe_top_150_r17`` with release 1.3's tile
at 150 MHz. For chip integration only the top's GDS, netlist and timing views
change:

* Sign-off holds the ports, pins, pin order and outline of ``fpe_top_r17``
  frozen against release 1.6's routed top and those of ``fpe_top_150_r17``
  against the grade's, and both LEF abstracts match release 1.2's pin for pin
  (327 pins and 658 shapes, ``make checks-r17``).
* Port budgets, clocks, resets and the register map are unchanged. At the
  slow corner the top's port registers see a mean ck_core insertion of
  3.3 ns at 133 MHz and 2.71 ns in the grade (sign-off's clock check), and
  the chip's trees must balance to release 1.7's views.
* The hand-offs are ``make handoff-1.7``: ``build/handoff_1_7`` at 133 MHz,
  with the spare lists of both levels, and ``build/handoff_150_1_7`` at
  150 MHz.

Release 1.6
===========

Release 1.6 is a third base of the 133 MHz engine: release 1.5's function,
with the status snapshot held through a core reset, laid out afresh with
spare cells at both levels and inside both utilization windows. For chip
integration the GDS, the timing views and one register outcome change:

* The outline, pin names, layers and pin shapes are release 1.2's. Sign-off
  holds the ports, pins, pin order and outline frozen against release 1.2's
  routed top, and the base's top LEF matches release 1.2's pin for pin (327
  pins and 658 shapes, ``make checks-base3``).
* Port budgets, clocks, resets and the register map are unchanged. After a
  core reset a status read at the second to fourth ck_fab edge can return the
  status of the round in flight, whole, where release 1.5 returned 0, and the
  first status round after the release starts one ck_core edge later
  (``doc/interface.rst``, Status snapshot through a core reset).
* The top's clock insertion is longer: the high end of ck_core's clock tree
  paths in the views is 3.95 ns slow, 2.50 ns typical and 1.68 ns fast
  (release 1.4 and 1.5: 3.67, 2.34 and 1.57 ns), and ck_fab's is 0.75, 0.50
  and 0.35 ns (0.97, 0.63 and 0.44 ns). The chip's trees must balance to the
  base's views.
* The tile's scan chains hold 51 fewer flops and the top's 208 fewer; the
  scan descriptions in the hand-off (``make handoff-1.6``) give the lengths.
* The spare lists of both levels come with the hand-off, as in release 1.4.

Release 1.5
===========

Release 1.5 is a change of the metal and via layers of release 1.4's top
alone: two spare flops and a spare buffer of the top now synchronize the
core's reset indication for the status copy, the status and overflow events
and the CTRL and SCALE launch (``doc/interface.rst``, Core reset
indication). For chip integration:

* Only the masks of Metal2 to Metal5 and Via1 to Via4 change. The flattened
  GDS was compared with release 1.4's layer by layer (``make mask-diff``,
  ``runs/fpe_top_eco2.rst``): the other 32 layers, the front end and
  Metal1 included, have no difference, and Metal1 holds six more shapes that
  lie inside its existing metal. Sign-off keeps the base layers, ports, pins,
  pin order and outline frozen against release 1.4's routed top, with no cell
  added, removed, resized or moved.
* The tile is release 1.4's, unchanged.
* The abstract is release 1.2's, as for release 1.4: the changed top's own
  abstract matches it pin for pin (327 pins and 658 shapes,
  ``make checks-eco2``), and the hand-off carries release 1.2's LEF.
* Port budgets, clocks, resets, the register map and the lag bounds are
  unchanged. STATUS.CORE_RESET and the ENABLE clear keep their timing; the
  status copy reads 0 from the fifth ck_fab edge after a core reset at the
  latest, instead of the second.
* The timing views change by at most 0.01 ns: ck_core's clock tree paths are
  release 1.4's (2.90 to 3.67 ns slow, 1.80 to 2.34 ns typical, 1.18 to
  1.57 ns fast), and ck_fab's high end grows from 0.97 to 0.98 ns slow and
  0.63 to 0.64 ns typical (views of ``make eco2-views``).
* The ck_fab scan chain (chain 18) holds 104 flops instead of 102; the scan
  description in the hand-off gives the order.
* The spare list marks the three spares that the change used
  (``spare_cdc_1_sdfrbp_1_0``, ``spare_cdc_1_sdfrbp_1_1`` and
  ``spare_cdc_1_buf_8_0``); cluster cdc_1 keeps 13 free spares.
* The views are in ``build/handoff_1_5`` (``make handoff-1.5``), with the top
  held to its fpe_top-eco2 report and the tile to fpe_tile_base2's.

Release 1.4
===========

Release 1.4 is a second base of the 133 MHz engine: release 1.2's function,
cycle for cycle, laid out afresh with spare cells at both levels. For chip
integration only the GDS and the timing views change:

* The outline, pin names, layers and pin shapes are release 1.2's. Sign-off
  holds the ports, pins, pin order and outline frozen against release 1.2's
  routed top, and the base's top LEF was compared with release 1.2's pin by
  pin (327 pins and 658 shapes alike, ``make checks-base2``), so the pin
  table below holds.
* Port budgets, clocks, resets, the register map and the lag bounds are
  release 1.2's.
* The top's clock insertion differs from release 1.2's (about the same at
  the low end, up to 0.09 ns longer at the high end at the slow corner, and
  longer on ck_fab), so the chip's trees must balance to the base's views. Clock tree paths in the views that ``make b2-top``
  writes, low to high end of their minimum and maximum tables (release
  1.2's read the same way):

  .. list-table::
     :header-rows: 1

     * - clock, corner
       - release 1.4
       - release 1.2
     * - ck_core, slow
       - 2.90 to 3.67 ns
       - 2.96 to 3.58 ns
     * - ck_core, typical
       - 1.80 to 2.34 ns
       - 1.84 to 2.24 ns
     * - ck_core, fast
       - 1.18 to 1.57 ns
       - 1.22 to 1.50 ns
     * - ck_fab, slow
       - 0.64 to 0.97 ns
       - 0.44 to 0.89 ns
     * - ck_fab, typical
       - 0.41 to 0.63 ns
       - 0.29 to 0.58 ns
     * - ck_fab, fast
       - 0.28 to 0.44 ns
       - 0.20 to 0.41 ns

* Power on the sustained workload at the typical corner is 243.5 mW with the
  four tiles (release 1.2: 245.2 mW), the tile 49.1 mW.
* Each level holds spare cells named ``spare_*`` (384 in a tile, 160 in the
  top), with their tie cells. Their list, with cell, place, cluster and the
  unit that each serves, is ``fpe_tile_spares.tsv`` and
  ``fpe_top_spares.tsv`` in the hand-off. A later fix may use them by a
  change of the metal layers alone; such a change comes with new views of
  the level, and the GDS alone changes again at the chip. Spare flops stand
  outside the scan chains; the chains hold 1,179 or 1,180 flops in a tile
  and 1,283, 1,284 and 102 in the top's chains 16, 17 and 18, as the
  scan description gives.
* The base's views are in ``build/handoff_1_4`` (``make handoff-1.4``),
  each level held to its fpe_tile_base2 or fpe_top_base2 report.

Release 1.3
===========

Release 1.3 adds the 150 MHz grade: release 1.2's function, cycle for cycle,
with ck_core at 6.666 ns. The 133 MHz views of release 1.2 stay as they are.
For chip integration the grade changes only timing views:

* The outline, pin names, layers and pin shapes are release 1.2's. The
  grade's top LEF was compared with release 1.2's pin by pin (327 pins and
  658 shapes alike, ``make lef-compare-150``), so the pin table below holds
  for both grades.
* ck_core runs at 6.666 ns; ck_fab stays at 10 ns. The port budgets are
  unchanged: ingest 3.0 ns, targets and results 3.75 ns, AHB-Lite 4.5 ns of
  ck_fab, scan 3.75 ns in func and capture and 8 ns in shift.
* The top's clock insertion differs, so the chip's trees must balance to the
  grade's views. Clock tree paths in the timing views that ``make g150-top``
  writes, low to high end of their tables (release 1.2's from its ECO's views):

  .. list-table::
     :header-rows: 1

     * - clock, corner
       - grade
       - release 1.2
     * - ck_core, slow
       - 2.54 to 2.81 ns
       - 3.32 to 3.58 ns
     * - ck_core, typical
       - 1.63 to 1.79 ns
       - 2.09 to 2.24 ns
     * - ck_core, fast
       - 1.11 to 1.20 ns
       - 1.40 to 1.50 ns
     * - ck_fab, slow
       - 1.08 to 1.10 ns
       - 0.75 to 0.89 ns
     * - ck_fab, typical
       - 0.73 to 0.74 ns
       - 0.49 to 0.58 ns
     * - ck_fab, fast
       - 0.51 to 0.52 ns
       - 0.35 to 0.41 ns

* Power on the sustained workload at the typical corner is 273.0 mW (tile
  54.96 mW), against 245.2 mW at 133 MHz; the energy of an interaction is
  1% lower.
* Software reads INTERACTIONS at least every 7.16 s at the full rate in place
  of 8.05 s, and the status copies' lag is 1 ck_core and 4 ck_fab cycles at
  the least and 5 ck_core and 10 ck_fab cycles at the most (interface
  description, Speed grades). Reset lengths are unchanged (160 ns).
* The top's chains 16, 17 and 18 hold 1,283, 1,284 and 102 flops and the tile
  chains 1,179 or 1,180 (floorplan checks of ``make checks-150``); the
  grade's scan description gives the order.
* The grade's views are in ``build/handoff_150`` (``make handoff-150``): the
  top's GDS, LEF, netlist with scan, DEF, parasitics, timing views and SDC by
  mode, and the grade tile's GDS, LEF, netlist, parasitics and timing views
  by corner. Its manifest holds each level to its fpe_tile_150 or
  fpe_top_150 report.

Release 1.2
===========

Release 1.2 adds INTERACTIONS at 0x14, read-only, the interactions issued
modulo 2^32 (interface description, Registers and Status copies). For chip
integration:

* Ports, pin shapes, pin order and the outline are those of release 1.1;
  sign-off's frozen table checked them against release 1.1's routed top
  (whole run of fpe_top-eco1). The LEF abstract's pins are unchanged, and the
  pin table below still matches it.
* Software may read 0x14; it reads 0 after either reset and must read at
  least every 8.05 s at the full rate, taking differences modulo 2^32. 0x18
  and 0x1C still read 0.
* Power on the sustained workload at the typical corner is 245.2 mW in place
  of 244.3 mW (whole run of fpe_top-eco1).
* The top's chains 16, 17 and 18 hold 1,287, 1,280 and 102 flops in place of
  1,247, 1,248 and 70; the hand-off's scan description gives them.
* Release 1.2's views are in ``build/handoff_1_2``: the ECO'd top's GDS, LEF,
  netlist, DEF, parasitics, timing views and SDC by mode, with release 1.1's
  tile views. Its manifest holds the top to the fpe_top-eco1 report.

Placement and outline
=====================

The engine's origin is its lower left corner, and it is placed unrotated (N)
with its notch at the lower left. The outline is an L in a bounding box of
2,570.40 x 3,281.04 um:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 2,570.40 x 3,281.04 um
   * - L, counterclockwise from the notch's top left
     - (0, 1,304.10), (1,569.60, 1,304.10), (1,569.60, 0), (2,570.40, 0),
       (2,570.40, 3,281.04), (0, 3,281.04)
   * - notch, free for the controller
     - x from 0 to 1,569.60 um, y from 0 to 1,304.10 um (24.3% of the box)
   * - tiles, orientation N, lower left corners
     - (1,942.56, 1,493.10), (1,295.04, 1,493.10), (647.52, 1,493.10),
       (0, 1,493.10), each 627.84 x 1,787.94 um

The abstract describes the L with an OVERLAP polygon and has no obstruction in
the notch, so the controller can be placed there. No shape of the engine
reaches into the notch. The engine uses Metal1 to Metal5 for signals and
TopMetal1 and TopMetal2 for power over its whole area, so the chip may route
over it only where the abstract leaves a layer free.

Pins
====

Every signal pin stands on the outline's edge. The node pins, ck_core and
rst_core_n stand on the notch's top edge (y = 1,304.10 um) within 300 um of
the inner corner, on Metal4. All other signals stand on the right edge
(x = 2,570.40 um) on Metal3. The table gives each bus by edge, layer and span,
written from the abstract (``make pin-tables``).

.. include:: fpe_top_pins.rst

The tile's pins, which only the top's own wiring reaches, all stand on its
bottom edge on Metal2 and Metal4:

.. include:: fpe_tile_pins.rst

Power
=====

VDD and VSS are one supply of 1.2 V (1.08 V at the slow corner). The engine's
grid has straps 2.2 um wide every 75.6 um on TopMetal1 (vertical) and
TopMetal2 (horizontal) over the whole L, and the chip joins them from its own
grid on TopMetal2 or above. The sign-off analysis feeds each rail at the
TopMetal2 pin shapes as an ideal supply. The specification allows 3% of
static drop per rail, shared as 2.0% in the top and 1.0% in the tile. The
engine's drops were 0.70% in the top (whole top sign-off run 10)
and 0.127% in the tile (whole tile sign-off run 9), so the chip's grid must
keep its own drop up to the TopMetal2 pins within 2.08% per rail for
the 3% to hold.

On the sustained workload at the typical corner the engine takes
244.3 mW with its four tiles (49.3 mW each, whole tile sign-off
run 9), of which the SRAMs take 24.1 mW (whole top sign-off run 10).

Clocks
======

ck_core runs at 133.3 MHz (7.5 ns) and ck_fab at 100 MHz (10 ns). They are
asynchronous to each other, and every crossing between them goes through the
engine's own synchronizers. The engine's port budgets count from the mean
clock arrival at its port registers, so the chip's tree must balance each
clock pin of the engine against these insertion delays (mean arrival at the
port registers, whole top sign-off run 10):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ck_core
     - 3.215 ns
     - 2.017 ns
     - 1.353 ns
   * - ck_fab
     - 0.553 ns
     - 0.361 ns
     - 0.258 ns

Inside the top, each tile's ck_core pin is balanced against the tile's own
insertion delay (1.380, 0.880 and 0.602 ns at the slow, typical and fast
corners, whole tile sign-off run 9).

Resets
======

rst_core_n is asynchronous. It resets the core through the engine's
synchronizer and raises STATUS.CORE_RESET. rst_fab_n is asserted
asynchronously and must be released synchronously to ck_fab, because the
AHB-Lite slave takes an address phase in the first cycle after its release.
It resets the ck_fab logic directly and the core as well. Each reset must be
held for at least 16 cycles of ck_core and of ck_fab (160 ns) with both
clocks running. A reset with either clock stopped throughout is outside this
rule (``doc/interface.rst``, Where requests meet). Either reset may come at
any time, and ``doc/interface.rst`` gives what each one discards.

Scan
====

scan_mode and scan_en are held at 0 in functional use. In test, scan_mode is
1, both resets are held inactive, and the chains shift with scan_en = 1 at
25 MHz (40 ns) on both clocks. Capture runs with scan_en = 0 at the
functional periods. In scan mode every reset pin follows its reset port, and
while the chains shift every clock gate is open. There are 19 chains. Tile t's chain c uses
scan_in[4t+c] and scan_out[4t+c], the top's ck_core chains use ports 16 and
17, and its ck_fab chain port 18. No chain is longer than 1,500 flops, and the
hand-off's scan description lists each chain's length and order. The
project's scan check shifts every chain through the routed netlists of both
levels and shifts them out after each reset port with the clocks stopped
(``make signoff``, scan checks on the routed netlists).

Timing exceptions
=================

No exception touches the stream paths or the accumulate loop, and the tile
has none in its sign-off modes. The exceptions of the top are the clock
crossings and the asynchronous resets:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - exception
     - reason
   * - rst_core_n, and rst_fab_n into ck_core
     - the core's reset synchronizer, in the functional mode
     - max delay of one ck_core period, no hold
     - the ports are asynchronous to ck_core
   * - rst_core_n, rst_fab_n
     - every reset pin, through the scan-mode bypass
     - untimed in every sign-off mode
     - the test modes hold both ports inactive, and the functional mode does
       not select the bypass. In test mode a reset must be asserted and
       released with both clocks stopped, as the project's scan check does
       for each port alone in shift. That check simulates without cell
       delays, so no time from the release to the next clock edge is
       checked either.
   * - the core's reset synchronizer
     - the reset pins of the indicator synchronizer in ck_fab
     - max delay of one ck_core period, no hold
     - the reset is asynchronous to ck_fab
   * - request and acknowledge toggles, overflow toggles
     - the first stage of their synchronizers
     - max delay of one ck_core period, no hold
     - the toggles cross between the asynchronous clocks
   * - CTRL and SCALE snapshot, status snapshot
     - their capture registers in the other domain
     - max delay of one ck_core period, no hold
     - each snapshot is held from its request until the acknowledge returns
   * - scan_en
     - everything
     - false path in the layout's constraints only
     - scan_en is held constant in every sign-off mode

The hand-off SDC files of each mode carry these exceptions and the port
delays with the values resolved.

Software sequence
=================

After power-up or either reset, software writes SCALE, sets CTRL.ENABLE and
waits for STATUS.SYNC_PENDING to clear before the first group. A SCALE for a
later group is written between groups, and again the next group waits for
SYNC_PENDING to clear. After a reset in mid-traffic both stream sources must
restart at a list and group boundary before ENABLE is set again, since the
engine has discarded every partial list and group. To stop cleanly, software
writes 0 to ENABLE. The node stream then closes at its first list boundary
at which every accepted group has its list, and the target stream at its
first group boundary at which every accepted list has its group. The accepted
work completes. The sources must go on offering their lists and groups up to
those boundaries, because the accepted work waits for them.

Hand-off views
==============

``make handoff`` gathers the views of both levels from their routed layouts
in ``build/handoff/``, one folder a level (``fpe_tile/``, ``fpe_top/``).
LEVEL stands for ``fpe_tile`` or ``fpe_top``.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - what it is
   * - ``fpe_tile.gds``
     - tile
     - layout of the routed tile
   * - ``fpe_top.gds``
     - top
     - layout of the routed top, with the four tiles and eight SRAMs merged
   * - ``fpe_tile.lef``
     - tile
     - abstract, Metal1 to Metal4 obstructed over the whole tile
   * - ``fpe_top.lef``
     - top
     - abstract, the L as an OVERLAP polygon and no obstruction in the notch
   * - ``LEVEL.v``
     - both
     - netlist with scan, from the routed layout
   * - ``LEVEL.def``
     - both
     - DEF of the routed layout
   * - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - both
     - parasitics of each corner
   * - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - both
     - timing view of each corner, written in a session with only that corner
       loaded
   * - ``LEVEL_func.sdc``, ``_shift``, ``_capture``
     - both
     - constraints of each mode, with the port delays resolved
   * - ``LEVEL_scan.txt``
     - both
     - scan description: test protocol, and each chain with its ports, clock,
       length and order
   * - ``MANIFEST.txt``, ``SHA256SUMS``
     - both
     - commit, sign-off verdict of each level, results of the hand-off checks
       and the checksum of every file

The hand-off stops unless both levels passed sign-off on exactly these files,
that is, unless each level's report (``build/signoff/LEVEL/report.json``)
says SIGNOFF PASS and its inputs, the GDS and DEF among them, match the files
gathered. ``make handoff HANDOFF_UNSIGNED=1`` gathers an unsigned hand-off,
and its manifest then says UNSIGNED. ``make handoff-bad`` feeds each check of
the hand-off a faulty input, which it must reject.

Each Liberty file comes from a session with only its own corner loaded, and
from constraints without the ports' driving cells: the functional ones for
the top, and for the tile its layout constraints, which hold scan_mode at 0
and leave scan_en free. The top's
Liberty views model its paths with the tiles' views of the same corner
inside, and they leave out the path exceptions that name inner pins, which
the tool warns of; those exceptions are the crossings' hold exclusions, so a
view's hold figures on such paths are tighter than the partition's own
timing.

The project's constraints source the sign-off installation's helper for the
port delays, which count from the mean clock arrival at the port registers.
The hand-off SDC files carry the result instead. Each port delay names the
register clock pin (``-reference_pin``) that the helper chose with the slow,
typical and fast parasitics loaded together, so the files read without the
helper. Read back that way, they give the same slack as the project's
constraints at every endpoint and corner. A session with one corner loaded
may choose another register near the mean, so its slack can differ slightly.

