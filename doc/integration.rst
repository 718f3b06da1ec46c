=================
Integration notes
=================

The engine is delivered as the partition ``fpe_top`` with four placed copies of
the hardened tile ``fpe_tile`` inside it. Chip integration places it in the die
corner with the SDRAM controller in its notch, joins its power to the chip's
TopMetal grid, and drives its streams, AHB-Lite port, clocks, resets and scan.

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - top
   * - GDS
     - ``build/fpe_tile/fpe_tile.gds``
     - ``build/fpe_top/fpe_top.gds``, with the tiles and SRAMs merged
   * - LEF abstract
     - ``build/fpe_tile/fpe_tile.lef``
     - ``build/fpe_top/fpe_top.lef`` (from the finished top)
   * - Liberty, slow, typical and fast
     - ``build/fpe_tile/fpe_tile_{slow,typ,fast}.lib``
     - ``build/fpe_top/fpe_top_{slow,typ,fast}.lib``
   * - netlist with scan
     - ``build/fpe_tile/fpe_tile.v``
     - ``build/fpe_top/fpe_top.v``
   * - SPEF per corner
     - ``build/fpe_tile/fpe_tile_{slow,typ,fast}.spef``
     - ``build/fpe_top/fpe_top_{slow,typ,fast}.spef``
   * - SDC by mode
     - ``constraints/fpe_tile_{func,shift,capture}.sdc``
     - ``constraints/fpe_top_{func,shift,capture}.sdc``

``make`` builds every view from the committed files, and ``make handoff``
gathers them in ``build/handoff/`` with a list of their checksums
(``MANIFEST.md5``). Each level's views come from its routed layout, each
Liberty file from a session with only its own corner loaded and from the
functional constraints without the ports' driving cells. The top's Liberty
views model its paths with the tiles' views of the same corner inside, and
they leave out the path exceptions that name inner pins, which the tool
warns of; those exceptions are the crossings' hold exclusions, so a view's
hold figures on such paths are tighter than the partition's own timing. The
SDC files source ``/opt/signoff/sdc.tcl`` of the sign-off installation for
the port delays that count from the mean clock arrival.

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
