==========================
fpe_tile power recovery
==========================

On the sustained workload the routed tile draws 49.53 mW at the typical
corner, and most of it is fixed by the RTL and the clock tree. Sign-off's
instance report of the run ``base`` splits it as follows.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - power (mW)
   * - scan flops
     - 4,717
     - 27.38
   * - clock tree buffers and inverters
     - 944
     - 6.64
   * - logic
     - 28,353
     - 13.61
   * - buffers named ``rebuffer*``
     - 2,868
     - 1.43
   * - port buffers
     - 323
     - 0.42
   * - hold buffers
     - 97
     - 0.06

The logic is nearly all at the smallest drive already. Every non-clock cell
above drive 1 together draws 0.81 mW, so sizing down has little to work on.

Stage
=====

``flow/tile/7b_power_recovery.tcl`` runs between the clock tree and global
routing, and global routing now reads its database. It loads the slow, fast
and typical corners, reads the constraints again with the clock propagated and
works on placement estimates, as the clock tree stage does. The cells on every
port net are marked dont-touch first, because the top times its wires with
them. The recovery (``repair_timing -recover_power 100``) then sizes down or
unbuffers the cells of every path with slack beyond 0.4 ns. Hold is repaired
again to 0.1 ns, the cells are legalized, and the stage reports power at the
typical corner, the worst slacks and the cell area. It stops with an error if
setup ends under 0.4 ns (or under the slack the clock tree stage left, where
that is less), or if hold ends more than 15 ps under 0.1 ns. The 15 ps is what
legalization took in the clock tree stage's own session after its hold repair
(0.101 ns before it, 0.089 ns after). Both errors were seen to fire on a
scratch copy of the script, once with the recovery run to 0.0 ns (setup
+0.088 ns) and once with 0.1 ns of hold uncertainty and no hold repair (hold
+0.053 ns).

With the kept settings the stage reports::

   port buffers kept: 325
   [INFO RSZ-0051] Resized 542 instances: 30 up, 0 up match, 512 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   setup slack 0.4755 ns (0.6946 before recovery), hold slack 0.1027 ns

Its own power figure, with the timer's default activity, falls from 91.8 to
91.4 mW and the cell area from 605,601 to 603,869 um². That figure only
compares the two sides of the stage.

Runs
====

Each run was a partial sign-off on the routed tile from ``make tile-route
tile-views``::

   signoff run signoff/fpe_tile.toml --only power,timing --out build/signoff/NAME

Setup is the worst in every mode at the slow corner, hold at the fast corner.
Cells and area are counted from the run's instance report without fill cells,
so taps and antenna diodes are included.

.. list-table::
   :header-rows: 1

   * - run (NAME)
     - stage settings
     - power_mw
     - setup (ns)
     - hold (ns)
     - cells
     - area (um²)
   * - ``base``
     - no recovery stage
     - 49.529
     - +0.643
     - +0.0862
     - 37,378
     - 606,015
   * - ``recover_m200``
     - margin 0.2 ns, port buffers free
     - 49.428
     - +0.166
     - +0.0858
     - 37,210
     - 602,439
   * - ``recover_m400_ports``
     - margin 0.4 ns, port buffers kept (the kept settings)
     - 49.414
     - +0.365
     - +0.0808
     - 37,374
     - 604,261
   * - ``recover_m400_hold120``
     - as above, hold repaired to 0.12 ns
     - 49.465
     - +0.327
     - +0.0734
     - 37,392
     - 604,391

All four passed the nine checks run (parasitics, corners, electrical, slack,
power, exceptions, clocks, constrained, sdc). The kept flow rebuilds a DEF
identical to the one ``recover_m400_ports`` measured (same SHA-256).

The saving of the kept run is 0.115 mW, or 0.23%. Against ``base`` the 537
cells that were sized down save 0.068 mW of their own power, and their
lighter inputs save a little more in the cells that drive them. The saving is
only about twice the scatter between routes. The runs ``recover_m400_ports``
and ``recover_m400_hold120`` differ by 18 hold buffers and 34 input delay
cells one size larger, which account for 0.009 mW, yet their totals differ by
0.051 mW.

The runs above were made before the valid, first and last registers got
their clock gate. On the release 1.1 RTL the same partial sign-off read, with
and without the stage:

.. list-table::
   :header-rows: 1

   * - run (NAME)
     - stage
     - power_mw
     - setup (ns)
     - hold (ns)
   * - ``s11_tile_pt2``
     - no recovery stage
     - 49.318
     - +0.485
     - +0.0926
   * - ``s11_tile_pt3``
     - recovery at 0.4 ns, port buffers kept
     - 49.340
     - +0.468
     - +0.1048

So on the final netlist the stage saves nothing that sign-off can tell from
the scatter between routes. It stays in the flow, since it costs little
slack and keeps both margins, and the tile meets its power goal without it.

Setup margin
============

The first run recovered to 0.2 ns, the margin of the setup repair after the
tree. The stage's estimate ended at +0.277 ns, but sign-off read +0.166 ns.
Its worst paths were all result outputs, from the beat counter through the
result mux at the south edge to ``rs_data``. The recovery had sized their
port buffers down to x1 and one long net's buffer too::

   1  102.4279    0.6457    0.5619    3.6539 ^ rebuffer1648/X (sg13g2_buf_1)
   1   32.9984    0.2195    0.4429    4.0968 ^ output5058/X (sg13g2_buf_1)
                                        0.1665   slack (MET)

These paths lose the most from the placement estimate to sign-off, up to
0.23 ns, where the other paths under 0.9 ns on the estimate lose up to
0.17 ns. In ``base`` the mux cell before ``rs_data[31]`` drives 128 fF at
sign-off against 82 fF in the estimate. To end at 0.2 ns or more at sign-off
the result outputs need about 0.43 ns on the estimate. The repair ends about
0.075 ns above its margin (0.277 ns at 0.2 ns, 0.476 ns at 0.4 ns), so a
margin of 0.36 ns would just do, and the stage keeps 0.4 ns. The worst result
output at sign-off then read +0.365 ns (``rs_data[31]``, 0.551 ns on the
estimate).

The same loss answers whether the clock tree stage's 0.2 ns setup margin
could be lower. That repair stops at +0.738 ns on its own estimate, far above
its margin, so a lower margin would not change what it spends. A lower margin
in this stage would leave the result outputs near zero at sign-off.

Buffers
=======

All 2,868 ``rebuffer`` cells are already in the placed netlist of
``6_detail_place``, and 2,575 of them are x1 buffers and inverters.
Timing-driven global placement adds 2,738 while it repairs slew, load and
fanout. The repair after the tree adds 42 buffers for slew and load, none for
setup and 97 for hold, so it does not over-buffer. The recovery at 0.2 ns
removed 372 ``rebuffer`` cells and added 277 new ones, a net saving of
0.005 mW.

What did not work
=================

Recovery to 0.2 ns (``recover_m200``) saved 0.101 mW and gave up 0.48 ns of
setup, and it left the port buffers at x1, which the top would then drive
through.

Hold did not reach the 0.086 ns of ``base`` in any run with the stage,
although the worst hold ends kept the same cells. These ends are all node
registers fed from ``nd_data`` through their port buffer, which the kept
stage does not touch. With identical cells ``node_position[85]`` read
+0.099, +0.089, +0.089 and +0.073 ns in the four runs in table order, and
``node_position[64]`` read +0.091, +0.086 and +0.081 ns in the first three.
The estimate sees 47 fF on the net from the port buffer of
``node_position[85]``, where sign-off saw 32 fF, and the routed clock of
these registers moved by up to 7 ps between routes. Repairing hold to
0.12 ns in this stage (``recover_m400_hold120``) added 18 hold buffers and
enlarged 34 input delay cells, yet sign-off read +0.073 ns with 0.051 mW
more power, so it was dropped. The plan's figure of +0.09 ns left by the
tile's 0.1 ns repair (section "Clock trees and hold margins") is the upper
end of what these routes gave. A repair of the remaining ends on extracted
wires after detailed routing, as the top has, would address this and was
not tried.

Not run
=======

* No whole sign-off ran, so equivalence, the RTL and gate-level checks,
  routing, antenna, IR drop, DRC and LVS have not seen the recovered tile.
  The flow's own router checks were clean (0 violations, 0 wiring faults,
  0 antenna violations) and global routing ended without overflow.
* At 0.4 ns the recovery only resized cells. A run of the stage at 0.2 ns
  with the port buffers kept, not taken to sign-off, rebuilt 336 cones of
  logic as well, which only the whole sign-off's equivalence check would
  cover.
* The top was not rebuilt on the new tile views, and flat timing was not run.
* ``runs/signoff.csv`` and the README's table still hold release 1.0's whole
  runs.
