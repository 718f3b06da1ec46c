=================
Integration notes
=================

The engine is delivered as the partition ``fpe_top`` with four placed copies of
the hardened tile ``fpe_tile`` inside it. Chip integration places it in the die
corner with the SDRAM controller in its notch, joins its power to the chip's
TopMetal grid, and drives its streams, AHB-Lite port, clocks, resets and scan.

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

Outline and pins
================

The top's abstract describes the L with an OVERLAP polygon and puts no routing
obstruction in the notch, so the controller can be placed there and wired to
the node pins. The node pins (node_valid, node_ready, node_data, node_last),
ck_core and rst_core_n sit on the notch's top edge within 300 um of the inner
corner. Targets, results, AHB-Lite, scan, ck_fab and rst_fab_n sit on the right
edge, the long outer edge. The partition's signals stay on Metal5 and below,
and its power straps run on TopMetal1 and TopMetal2 over the whole L.

Clocks and resets
=================

ck_core (133.3 MHz) and ck_fab (100 MHz) are asynchronous to each other.
rst_fab_n must be released synchronously to ck_fab, because the AHB-Lite slave
takes an address phase in the first cycle after the release. Each reset must
be held for at least 16 cycles of both clocks, with both clocks running. The
engine's port budgets count from the mean clock arrival at its port
registers, so the chip's clock tree should balance each clock pin against the
insertion delay that the views give (1.95 ns for the tile at the slow corner).

Software sequence
=================

After power-up or either reset, software writes SCALE, sets CTRL.ENABLE and
waits for STATUS.SYNC_PENDING to clear before the first group. A SCALE for a
later group is written between groups, and again the next group waits for
SYNC_PENDING to clear. After a reset in mid-traffic both stream sources must
restart at a list and group boundary before ENABLE is set again, since the
engine has discarded every partial list and group. To stop cleanly, software
writes 0 to ENABLE; each stream closes at its next boundary.

Scan
====

scan_mode and scan_en are 0 in functional use. The 19 chains use scan_in and
scan_out bit 4t+c for tile t's chain c, and bits 16 and 17 (ck_core) and 18
(ck_fab) for the top's own. No chain is longer than 1,500 flops.
