===============================
fpe_top clock tree power, 1.1
===============================

The top's own power rose from 45.74 mW in release 1.0 to 46.96 mW in
release 1.1 (``fpe_tile_power``), and its clock tree from 3.65 to 4.81 mW,
although the top's RTL and scripts did not change. This record traces that
rise to the tile's timing views, and within them to the description of the
tile's ck_core pin.

Runs
====

Release 1.0 (commit ``7795659``) was built in its own build folder from
synthesis through the tile's views and the top's clock tree stage
(``build/fpe_top/9_cts.odb``). Release 1.1 (commit ``7afb307``) is the built
main line. Both top runs read the same constraints and the same
``flow/top/9_cts.tcl``. The comparison read the two stages' logs and
``reports/9_cts_tree.rpt``, the tiles' ``fpe_tile.lef``, ``fpe_tile_slow.lib``
and ``fpe_tile_fast.lib``, and the two ``9_cts.odb`` databases. A scratch
script outside the repository walked each ck_core tree from the port and
counted cells by master, fanout and the span of the net they drive, then
timed the database at the slow corner on placement estimates and ran
report_power with the default activity. The tiles have no power in their
views, so that power covers the top's own cells only.

A second scratch script repeats the clock tree step of ``9_cts.tcl`` (port
buffers, estimates, the same tree options and skew bound, report_cts) on a
top's ``8_global_route.odb`` with a chosen set of tile views, and writes
nothing into the build. With each release's own views it gives exactly the
trees of the two builds (984 and 1,044 cells), so the step is reproducible.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - sinks seen by the tree builder
     - 2,507
     - 2,507
   * - of which registers, SRAM clock pins, tile pins
     - 2,495, 8, 4
     - 2,495, 8, 4
   * - top clock gates between the tree and the registers
     - 27
     - 27
   * - tile cell on the ck_core pin (``fpe_tile.v``)
     - sg13g2_inv_8
     - sg13g2_inv_4, then sg13g2_inv_16
   * - ck_core gate area in the LEF
     - 1.934 um²
     - 0.967 um²
   * - ck_core capacitance, slow / fast view
     - 53.8 / 49.6 fF
     - 46.1 / 39.9 fF
   * - max clock tree path at zero slew, rise / fall, slow
     - 1.247 / 1.235 ns
     - 1.268 / 1.283 ns
   * - min clock tree path at zero slew, rise / fall, slow
     - 1.176 / 1.063 ns
     - 1.173 / 1.145 ns
   * - max clock tree path rise at 0.174 ns and 2.50 ns of slew, slow
     - 1.316 / 1.612 ns
     - 1.367 / 1.864 ns
   * - tile mean latency at its port registers, slow (sign-off)
     - 1.367 ns
     - 1.380 ns
   * - top tree cells, ck_core + ck_fab (tree report)
     - 962 + 22 = 984
     - 1,021 + 23 = 1,044
   * - x8 / x16 buffers (tree report)
     - 16 / 6
     - 67 / 22
   * - ck_core cells with a single load
     - 360
     - 417
   * - of which x8 and x16 buffers, mean span of the driven net
     - 4 and 3, 538 and 682 um
     - 35 and 14, 22 and 24 um
   * - path depth, leaf cells (builder)
     - 20 to 36, 417
     - 21 to 40, 396
   * - latency and skew by the builder, slow
     - 1,790 to 3,093 ps, skew 175.0 ps
     - 1,875 to 3,235 ps, skew 46.9 ps
   * - tile pins, slow (estimate)
     - 1.59 to 1.62 ns
     - 1.68 to 1.70 ns
   * - top registers, slow (estimate), mean and range
     - 2.853, 2.639 to 3.039 ns
     - 3.046, 2.898 to 3.156 ns
   * - clock group power, slow, default activity (estimate)
     - 2.71 mW
     - 3.45 mW
   * - internal / switching part of it
     - 0.98 / 1.73 mW
     - 1.64 / 1.81 mW
   * - top mean arrival at ck_core registers, slow (sign-off)
     - 3.055 ns
     - 3.215 ns

The builder's log lines, release 1.0::

   [INFO CTS-0911] The tree is balanced: 235 ps are kept back ...
   [WARNING CTS-0912] The tree of ck_core has a skew of 175.0 ps, and routing may add 126.6 ps.
   [INFO CTS-0901]  Latency 1790.1 - 3092.7 ps, skew 1302.6 ps, largest slew at a register 92.3 ps, wire 79423 um

and release 1.1::

   [INFO CTS-0911] The tree is balanced: 202 ps are kept back ...
   [WARNING CTS-0912] The tree of ck_core has a skew of 46.9 ps, and routing may add 107.8 ps.
   [INFO CTS-0901]  Latency 1874.8 - 3234.5 ps, skew 1359.7 ps, largest slew at a register 105.4 ps, wire 76545 um

Exchanged views
===============

The clock tree step was run on both top placements with the tile views
exchanged, and then with only the ck_core pin exchanged (its capacitance and
its two clock tree path tables, in the slow and fast views, the rest of the
view left as it was). Power is the top's clock group as above.

.. list-table::
   :header-rows: 1

   * - top placement
     - tile views
     - tree cells
     - clock power
   * - release 1.0
     - release 1.0
     - 984
     - 2.69 mW
   * - release 1.0
     - release 1.1
     - 1,062
     - 3.77 mW
   * - release 1.0
     - release 1.0 with 1.1's ck_core pin
     - 1,062
     - 3.77 mW
   * - release 1.1
     - release 1.0
     - 1,031
     - 2.80 mW
   * - release 1.1
     - release 1.1 with 1.0's ck_core pin
     - 1,031
     - 2.79 mW
   * - release 1.1
     - release 1.0 with 1.1's ck_core pin
     - 1,033
     - 3.51 mW
   * - release 1.1
     - release 1.1
     - 1,044
     - 3.44 mW

With the ck_core pin exchanged the builder gives the same tree as with the
whole view exchanged (the same cell count and the same latency range in its
log), so the rest of the view (data pin loads, setup and hold arcs) plays no
part. Exchanging only the tables or only the capacitance was not enough on
the release 1.1 placement (3.60 and 3.77 mW), so the two act together.

Cause
=====

The top's tree serves the same sinks in both releases and its scripts are
the same. What changed is the tile's ck_core pin. In release 1.1 the tile's
tree starts with an x4 inverter at the pin in place of an x8, so the pin is
lighter (46.1 against 53.8 fF) but the view's insertion delay is 35 ps
longer at zero slew and climbs faster with the slew at the pin (51 ps more at
0.174 ns, 252 ps more at 2.5 ns). The top's builder reaches the tile pins
first and balances its own registers against each pin's arrival plus this
insertion delay. On the release 1.1 view it balanced them tighter (skew
46.9 against 175.0 ps by its own count) and about 0.16 ns later. Most of the
extra delay comes from chains of x8 and x16 buffers with a single load on
nets of about 20 um, 49 of them against 7. Of ck_core's x8 and x16 buffers, 78
of 88 sit in branches that serve only the top's own registers. Such cells add
delay at a high internal power, which is where the clock group's rise lies
(internal 0.98 to 1.64 mW, switching 1.73 to 1.81 mW). Why the builder picks
strong buffers as delay cells was not found. The exchange runs show
only that the pin's description sets the choice.

The sign-off comparison in ``fpe_tile_power`` used the tile's mean latency
at its port registers, which moved by 13 ps. That figure does not show the
steeper table or the smaller first cell, which are what the top's tree
reads.

Not checked
===========

* All power figures here come from placement estimates at the slow corner
  with the default activity and no tile power. They rank the trees and do
  not replace sign-off's typical corner on the workload's activity. No
  sign-off run was made.
* The top was taken only to its clock tree stage in release 1.0. The routed
  and finished tops of both releases were not compared.
* The fast corner's tree and hold repair after the tree were not compared.
* The broadcast registers' 0.8 mW rise in ``fpe_tile_power`` was not traced.
  The tile's nd_data pins became lighter (18.2 against 19.4 fF on average at
  the slow corner), so the tile's data pin loads do not explain it.
* No fix was tried.

Fix for a later release
=======================

The evidence points to the tile's first clock cell. Giving ck_core an x8 or
stronger inverter at the pin, as in release 1.0, should bring back a view
whose insertion delay depends little on the slew, and the exchange runs
suggest that the top's tree then returns to about 2.8 mW. A fix in the top
alone would be to give its ck_core tree a list of inverters of drive 4, 8
and 16 and buffers only where needed, as the tile's tree has, so that delay is
not built from x8 and x16 buffers. Either fix needs the top's tree to be
built again and the power sign-off to be run on both releases' workload.
The comment in ``flow/top/9_cts.tcl`` quotes 1.37 ns for the tile's insertion
delay, while the slow view gives 1.24 to 1.28 ns at zero slew.
