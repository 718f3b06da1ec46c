=================================
fpe_top hold repair after routing
=================================

The top's worst hold path runs from a record-slot register of the ingest
into the write data of an SRAM, and it met hold with little to spare at the
fast corner. A new stage, ``11b_hold_eco``, now repairs hold on the routed
top with its extracted wires, between the detailed route and the finish.
These runs took the unchanged netlist, floorplan and clock tree of the
present layout through it to the GDS, and then through sign-off's slack and
electrical checks and ``make flat-timing``.

Cause
=====

Sign-off on the layout without the stage read, for every mode:

.. code-block:: text

   hold/func/fast_1p32V_m40C: 0.041602 ns (at least 0),
     u_ingest/g_slot[2].g_lane[3].lane_q[30]$_DFF_P_/Q to
     u_list_buffer/g_bank[0].g_macro[3].u_sram/u_macro/A_DIN[30]

The clock tree stage repairs hold to a margin of 0.15 ns on placement
estimates. This path was timed at the fast corner on those estimates (the
clock tree stage's database) and on the routed wires, extracted and scaled
by 0.88 as at the finish:

.. list-table::
   :header-rows: 1

   * - figure
     - placement estimate
     - extracted
   * - launch register's clock (ns)
     - 1.192
     - 1.157
   * - data path to A_DIN[30] (ns)
     - 0.527
     - 0.431
   * - load on ``u_ingest/_1472_/Y`` (pF)
     - 0.076
     - 0.047
   * - slew at A_DIN[30] (ns)
     - 0.080
     - 0.055
   * - SRAM clock after pessimism removal (ns)
     - 1.223
     - 1.180
   * - SRAM hold time (ns)
     - 0.354
     - 0.374
   * - hold slack (ns)
     - +0.142
     - +0.034

The estimates overstate the load of these short nets, so the data arrives
0.1 ns earlier on the real wires than the repair assumed. The SRAM also
asks for 20 ps more hold time as the data's slew sharpens. The clock changes
little. The flow's own figure along the stages falls the same way: +0.15 ns
after the clock tree, +0.09 ns on global routes, +0.05 ns on the router's
nominal extraction and +0.03 ns at the finish.

Fix
===

``11b_hold_eco`` reads the routed database, extracts the wires and reads
them as two corners (capacitance times 1.12 for slow, 0.88 for fast, as the
finish does). It then repairs hold to 0.1 ns inside an incremental global
route, locks every cell that kept its master while it legalizes the rest,
destroys the wires of every net whose pins changed or moved, and routes
those nets again. It stops on a router violation or wiring fault, on setup
that falls below zero, or on a new slew, load or fanout violation. The
repair takes the router's own option to pad only the ends that miss the
margin (``tools/hooks/hold_repair.tcl``). Without it, the repair also pads
every end near the margin:

.. list-table::
   :header-rows: 1

   * - hold repair
     - buffers added
     - cells resized
     - setup at slow (ns)
     - hold at fast (ns)
   * - none
     - 0
     - 0
     - +0.643
     - +0.034
   * - margin 0.06 ns, every end
     - 169
     - 39
     - +0.638
     - +0.133
   * - margin 0.08 ns, every end
     - 276
     - 58
     - +0.615
     - +0.132
   * - margin 0.1 ns, every end
     - 412
     - 97
     - +0.414
     - +0.142
   * - margin 0.1 ns, ends under the margin (kept)
     - 9
     - 18
     - +0.643
     - +0.100

These are the stage's own figures on the flow's extraction, and only the
kept setting went on to sign-off. At a margin of 0.1 ns over every end, a
delay cell of 1.0 ns at the slow corner went in before A_DIN[13] of
``g_bank[0].g_macro[2]``, on the SRAM's path from the read index, and that
path then set the setup slack.

The kept repair found 42 ends under 0.1 ns: 41 write data pins spread over
all eight SRAMs and one scan data input in the ingest. It added 9 buffers
(sg13g2_buf_1, seven in ``u_ingest`` and two beside ``g_bank[0].g_macro[1]``)
and made 18 resizes, which leave 16 cells on a new master, mostly buffers
turned into delay cells. The repair shifted two of those by under 4 um, and
the legalization moved no cell. The router took 49 nets again and ended
clean:

.. code-block:: text

   hold repair: 9 cells added, 16 resized, 49 nets to route again
   hold repair route: 0 violations, 0 wiring faults, 0 antenna violations
   hold repair timing: setup 0.643 to 0.643 ns, hold 0.100 ns, limit violations 0 to 0

The stage takes 4 s, and the whole layout of both levels about a minute.
The stage's check was seen to fail on two bad inputs: a slew limit of
0.01 ns set after the repair (35,617 violations) and a setup uncertainty of
1.0 ns (setup at -0.132 ns). Each run stopped with the error and left no
database behind.

The finish now counts every marker of the router's checker as a failure,
as the detailed route stage does. Its separate count of markers on the
notch's edge had read 0 since the floorplan closes the notch's Metal4 below
the edge (the fpe_top node pins record).

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off hold, fast corner, every mode (ns)
     - +0.0416
     - +0.1062
   * - sign-off hold, typical corner (ns)
     - +0.0760
     - +0.1719
   * - sign-off hold, slow corner (ns)
     - +0.1258
     - +0.2715
   * - sign-off setup, slow corner, func and capture (ns)
     - +0.5028
     - +0.5028
   * - sign-off electrical
     - 28 of 28
     - 28 of 28
   * - worst slew against its limit, slow corner (ns)
     - 0.3496 of 0.5952
     - 0.3501 of 0.5952
   * - flat timing, hold, fast corner, every mode (ns)
     - +0.034
     - +0.100
   * - flat timing, setup, slow corner, func and capture (ns)
     - +0.466
     - +0.466
   * - flow's figures at the finish, setup and hold (ns)
     - +0.64, +0.03
     - +0.64, +0.10
   * - design area with macros and tiles (um²)
     - 5,482,984
     - 5,483,120

The worst hold path at sign-off is now lane_q[47] into A_DIN[47] of
``g_bank[0].g_macro[3]``. In flat timing the worst hold stays on the top's
own paths (+0.100 ns), with +0.245 ns into the tiles, +0.276 ns out of them
and +0.122 ns inside.

Not run or open
===============

* The whole sign-off was not run on this layout. Placement, routing and
  clocks passed when run alone on it.
* Antenna fails on it when run alone, on net ``_0434_`` at the tile input
  ``g_tile[0].u_tile/tl_data[6]`` (Metal2, ratio 223.04 against 200). The
  layout before the stage fails the same way, with the same ratio, and the
  stage left that net's pins and wire unchanged. Its cause is not yet known.
* Equivalence, the netlist benches and the scan shift were not run on the
  repaired netlist.
* The stage times with the flow's extraction, scaled by 12%. Sign-off reads
  6 ps more hold than the stage at the fast corner.
