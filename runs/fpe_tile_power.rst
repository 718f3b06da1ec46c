===============================
Power recovery, release 1.1
===============================

Release 1.1 lowers the engine's power on the sustained workload without a
change of function, clock, outline or limit. All figures are sign-off's power
check at the typical corner, on the activity of the workload run. The split
by category and unit is ``scripts/power_breakdown.py`` on each run's instance
report. It counts flops as registers, the clock tree's cells and every clock
gate as the clock tree, the SRAM macros as SRAM and every other cell as
combinational.

.. list-table::
   :header-rows: 1

   * - run
     - release
     - what it gives
   * - whole tile sign-off run 8
     - 1.0 (commit ``7795659``)
     - tile before
   * - whole top sign-off run 9
     - 1.0
     - top before
   * - whole tile sign-off run 9 (``runs/fpe_tile_signoff.txt``)
     - 1.1
     - tile after
   * - whole top sign-off run 10 (``runs/fpe_top_signoff.txt``)
     - 1.1
     - top after

Tile
====

.. list-table::
   :header-rows: 1

   * - category (mW)
     - release 1.0
     - release 1.1
   * - registers
     - 34.71
     - 26.99
   * - combinational
     - 14.07
     - 15.16
   * - clock tree
     - 9.44
     - 7.19
   * - total (goal at most 50.0)
     - 58.22
     - 49.34

.. list-table::
   :header-rows: 1

   * - unit (mW, clock gates included, the clock tree's buffers not)
     - release 1.0
     - release 1.1
   * - fpe_quad
     - 9.38
     - 8.46
   * - fpe_combine
     - 6.21
     - 5.00
   * - displacement lines (1, 6 and 10 stages)
     - 6.82
     - 3.40
   * - fpe_accum
     - 3.38
     - 3.34
   * - fpe_rsqrt
     - 2.92
     - 2.95
   * - mass line
     - 2.22
     - 0.91
   * - eps2 line
     - 0.76
     - 0.42
   * - fpe_displace
     - 0.45
     - 0.45
   * - the tile's own cells (input registers, valid, first and last, port,
       repair and clock tree buffers)
     - 26.08
     - 24.41

The five delay lines went from 9.79 to 4.73 mW. The q chain in fpe_quad,
now a ring of depth 5, and the w·q and g chains in fpe_combine (depths 5 and
7) account for the rest of the two units' savings. The valid, first and last
registers behind their own gate went from 0.43 to 0.09 mW, gate included.
All 1,781 flops of the seven rings, output registers included, draw 7.28 mW.

Delay lines
-----------

With the pipeline full, every stage register is clocked and every bit moves
on every cycle, so gating each stage by its valid bit saved nothing. A ring
of D - 1 entries, written in turn on every edge, and an output register on
the last stage's gated clock keep the latency and clock two registers a bit
in place of D (``doc/plan.rst``, Pipeline and timing). The held entries are
not free. sign-off's activity shows the entries of the displacement lines
clocked on 0.14 of cycles, yet each draws about 2.9 uW, against 8 to 10 uW for
a flop clocked on every cycle, because their D pins follow the line's input
while the gated clock is low. The read multiplexers add about 1.1 mW of
combinational power, and the clock tree's leaves behind the 48 entry gates
switch rarely.

Other registers
---------------

The remaining register groups of the tile, ranked by power in whole tile run
9, and the reason that each stays as it is. "Changes" is the share of cycles
on which a bit of the group changes, from sign-off's activity.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - mW
     - changes
     - kept because
   * - fpe_accum terms
     - 195
     - 1.89
     - 0.50
     - a new term on every node
   * - output registers of the displacement lines
     - 144
     - 1.29
     - 0.36
     - the last stage of each line, loaded per node
   * - fpe_accum accumulators
     - 192
     - 1.04
     - 0.10
     - the low bits change on every node. Holding the upper word would put
       the add's carry into a clock gate's enable inside the one-cycle
       accumulate loop, for at most about 0.5 mW
   * - node position and quadrupole at the input
     - 176
     - 1.85
     - 0.44 to 0.49
     - a new node on every cycle
   * - fpe_quad stage 1 quadrupole copy, third products
     - 176
     - 1.58
     - 0.37 to 0.44
     - a stage of one or two registers, where a ring saves nothing
   * - the other stage registers of fpe_quad, fpe_combine and fpe_rsqrt
       (alignments, products, sums, short chains of two stages)
     - 1,655
     - 12.30
     - 0.17 to 0.48
     - computed per node
   * - seed and its flags in fpe_rsqrt (3 stages)
     - 54
     - 0.39
     - 0.25
     - a ring of depth 3 would clock two registers a bit in place of three
       and add a mux and two gates
   * - result slots in fpe_accum
     - 384
     - 0.22
     - 0.00
     - already gated, loaded once a pass
   * - valid, first and last
     - 72
     - 0.08
     - 0.00 to 0.02
     - now behind one gate that opens only when a bit would change

No register group of the tile holds an operand for a whole target or reloads
a constant: the shadow and active targets in fpe_accum are loaded only by the
target stream, and the workload fills every field of a node.

Clock tree
----------

``flow/tile/7_cts.tcl`` rebuilt the tree on the new netlist with the same
settings. Its gates are 83 in place of 34 (the 48 entry gates and the control
registers' gate). Figures from the tree stage's report and whole tile run 9:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 8)
     - release 1.1 (run 9)
   * - tree cells
     - 914
     - 966
   * - levels
     - 11 to 13
     - up to 14
   * - mean latency slow, typical, fast (ns)
     - 1.367, 0.876, 0.602
     - 1.380, 0.880, 0.602
   * - skew (ns)
     - 0.099
     - 0.102
   * - clock tree power (mW)
     - 9.44
     - 7.19

Sizing
------

``flow/tile/7b_power_recovery.tcl`` sizes down cells on paths with slack
beyond 0.4 ns after the tree. On the final netlist it saved nothing that
sign-off can tell from the scatter between routes (49.318 mW without it,
49.340 mW with it, partial runs ``s11_tile_pt2`` and ``s11_tile_pt3``), since
the logic stands at the smallest drive nearly everywhere
(``runs/fpe_tile_power_recovery.rst``).

Top
===

.. list-table::
   :header-rows: 1

   * - category (mW)
     - release 1.0
     - release 1.1
   * - four tiles, from each run's tile sign-off
     - 232.88
     - 197.36
   * - SRAM
     - 24.05
     - 24.05
   * - the top's own registers
     - 12.29
     - 13.07
   * - the top's own combinational cells
     - 5.75
     - 5.03
   * - the top's own clock tree
     - 3.65
     - 4.81
   * - total (goal at most 246)
     - 278.6
     - 244.3

.. list-table::
   :header-rows: 1

   * - unit of the top (mW)
     - release 1.0
     - release 1.1
   * - fpe_list_buffer (SRAMs included)
     - 24.52
     - 24.53
   * - fpe_broadcast
     - 9.51
     - 10.29
   * - the top's own cells (clock tree included)
     - 7.45
     - 7.79
   * - fpe_ingest
     - 3.25
     - 3.33
   * - fpe_cdc, fpe_target_loader, fpe_result_unloader, fpe_ahb_regs,
       fpe_sequencer
     - 1.01
     - 1.00

The top's RTL did not change, but its own power rose from 45.74 to 46.96 mW.
The top's tree was built again on the tile's new timing views and came out
with 1,071 cells in place of 1,011, with more x8 and x16 buffers, and a mean
arrival at ck_core's registers of 3.215 ns at the slow corner against 3.055.
Its power went from 3.65 to 4.81 mW, and the broadcast registers, the tree's
largest load, drew 0.8 mW more. The tile's insertion delay moved by only
13 ps (1.367 to 1.380 ns), and the cause of the larger tree was not traced.
The top meets its goal with 1.7 mW to spare.

Equivalence
===========

The tile's netlist is proved equal to the release 1.1 RTL by the
equivalence check, and sign-off's register-level check pairs every register.
Release 1.0 and release 1.1 cannot be paired register by register, because
ring entries and chain stages hold different values in bubbles. The
equivalence check was run from reset on the release 1.0 RTL against the
release 1.1 netlist, once with the reset held for two cycles and once with
unreset registers chosen after the reset. Both ended without an answer
(exit 2, no relation between the registers found within 1,400 s), which is
not a pass. The claim of no change of function therefore rests on the locked
bench, which passes unchanged at RTL and gate level, and on the delay line's
unit bench against a chain of gated stage registers.

What did not work
=================

* Sizing for power after timing closure, as above.
* The sequential equivalence of the two releases, as above.
* The tile's utilization at the floorplan is 51.37%, outside the floorplan
  check's window of 50 +- 0.5%, because the read muxes, entry gates and
  pointers add 17,600 um2 of synthesized area on the frozen outline. It is a
  listed miss in ``signoff/pending``.
