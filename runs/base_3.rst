====================================
Third 133 MHz base, release 1.6
====================================

The base lays release 1.5's function out afresh at 7.5 ns in
``build/fpe_tile_base3`` and ``build/fpe_top_base3`` (``flow/base3.mk``),
with release 1.4's spare plan and the settings in ``flow/tile/base3.tcl`` and
``flow/top/base3.tcl`` beside release 1.4's. Its sources are release 1.5's
with ``eco/base3_rtl.patch`` and ``eco/base3_tb.patch`` (``make b3-src``).
Synthesis maps at high effort, and both netlists are proved equal to the
base's RTL (``make b3-equiv``). The figures below come from the stage logs
and reports of the working build, from the whole sign-off runs
(``runs/fpe_tile_base3_signoff.txt``, ``runs/fpe_top_base3_signoff.txt``) and
from ``make checks-base3``, all in the working build with the layouts of
commit ``69ada54`` (the tile's unchanged since ``97b022f``); the release run
from a clean clone is ``runs/release_1_6.rst``.

Cell area by unit and kind
==========================

Synthesis by unit (modules kept, medium effort, a diagnostic run; the flow
maps flat at high effort):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.5
     - release 1.6
   * - fpe_tile's own registers and logic
     - 16,206 um2, 280 flops
     - 16,161 um2, 280 flops
   * - delay lines (5 kinds, 7 lines)
     - 69,037 um2, 1,182 flops
     - 66,160 um2, 1,131 flops
   * - fpe_quad
     - 153,683 um2, 1,082 flops
     - 152,853 um2, 1,082 flops
   * - fpe_combine
     - 111,292 um2, 741 flops
     - 111,200 um2, 741 flops
   * - fpe_accum
     - 79,154 um2, 1,010 flops
     - 78,840 um2, 1,010 flops
   * - fpe_rsqrt
     - 70,939 um2, 374 flops
     - 70,662 um2, 374 flops
   * - fpe_displace
     - 20,665 um2, 48 flops
     - 20,378 um2, 48 flops
   * - top: fpe_broadcast
     - 58,799 um2, 1,098 flops
     - 48,594 um2, 889 flops
   * - top: fpe_ingest
     - 55,350 um2, 916 flops
     - 55,312 um2, 916 flops
   * - top: others (registers, crossings, ports, list control, SRAMs left
       out)
     - 46,078 um2, 657 flops
     - 46,120 um2, 658 flops

The delay lines' and fpe_quad's rows of release 1.5 include the lines inside
fpe_quad and fpe_combine. The flow's own synthesis (flat, as laid out):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.4 and 1.5
     - release 1.6
   * - tile
     - 33,468 cells, 4,717 flops, 502,337 um2
     - 31,835 cells, 4,666 flops, 486,438 um2
   * - top (SRAMs included; release 1.5's reference)
     - 6,042 cells, 2,671 flops, 905,670 um2
     - 5,819 cells, 2,463 flops, 895,302 um2

Cell counts are synthesis's own; sign-off's synth_cells counts 12 fewer
(6,030 for release 1.5). The placed top by kind, from the placed DEF
(spares apart; the floorplan check's total also counts 114 to 343 um2 of
cells that this split leaves out):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.4
     - release 1.6
   * - scan flops
     - 170,086 um2
     - 156,922 um2 (208 fewer)
   * - logic
     - 24,106 um2
     - 23,685 um2 (the bank multiplexers in, B1's select out)
   * - tie cells
     - 14,014 um2
     - 14,102 um2
   * - repair buffers and inverters
     - 17,850 um2
     - 18,859 um2
   * - clock gates
     - 833 um2
     - 895 um2
   * - floorplan check's total
     - 227,003 um2, 54.3%
     - 214,805 um2, 53.6%

Changes, gains and costs
========================

Each change was measured alone before the next one was chosen
(doc/plan.rst, Third 133 MHz base):

.. list-table::
   :header-rows: 1

   * - change
     - measured
     - kept
   * - tile: synthesis at high effort
     - 502,337 to 489,560 um2, 51.39% to 50.24% at the floorplan
     - yes
   * - tile: the displacement lines do not store exponent bit 6
     - 51 flops, to 486,438 um2, 49.89%
     - yes
   * - top: synthesis at high effort
     - no change (6,042 cells either way)
     - yes, at no cost
   * - top: the SRAMs' tied pins share tie cells (runs of 8 pins within
       45 um)
     - 1,392 ties removed, 1,419 buffers put back behind them by the
       placement repair (RSZ-9912, "Tie cells held too many pins or too
       much wire"); 54.4%
     - no
   * - top: no repair of the placer's own (-keep_resize_below_overflow 0)
     - the repair after placement adds more; 54.5%
     - no
   * - top: sizing recovered after the setup repair, to 0.5 ns
     - 1,596 um2 at placement, then -0.747 ns of setup on the rst_fab_n
       recovery paths and two fanout misses at the hold stage
     - no
   * - top: one capture set per channel behind a bank multiplexer
     - 208 flops, 228,335 to 214,839 um2, 54.4% to 53.6%
     - yes
   * - top: the rise lane one gcell wider, corridor at 78%
     - no overflow at the first global route (1 track before), 53.6%
     - yes

The first revision of the snapshot's fix took the core's reset net into the
snapshot's load enable. The reset tree then carried a data pin, the repair
rebuilt it, and the rst_fab_n recovery paths to the core's flops missed by
1.32 ns after the tree (``rst_fab_n`` to ``u_ingest/u_port/skid_data_q[60]``,
8.51 ns against 7.29 ns); release 1.5's RTL at the same effort gave +1.23 ns.
The kept revision loads through a flop of its own and passed.

Utilization
===========

.. list-table::
   :header-rows: 1

   * - level
     - window
     - release 1.4
     - release 1.6
   * - tile, floorplan
     - 50% +- 0.5
     - 51.39%
     - 49.89% (554,288 um2 of 1,110,957 um2)
   * - tile, placed, not judged
     -
     - 52.88% (53.59% with spares)
     - 51.57% (52.28% with spares)
   * - top, placed
     - 52% + 2, aim 53.5%
     - 54.3%
     - 53.6% (53.9% with spares)

Sign-off's goals hold the routed cells to the windows: tile 594,733 um2
against 602,800 um2, top 251,460 um2 against 259,000 um2.

Timing and power
================

Whole sign-off runs (``--record``, working build):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.6
   * - tile setup, hold
     - +0.562 ns, +0.097 ns
     - +0.342 ns, +0.086 ns
   * - tile power (typical, workload)
     - 49.09 mW
     - 48.26 mW
   * - top setup, hold
     - +0.334 ns, +0.105 ns
     - +0.608 ns, +0.111 ns
   * - engine power with four tiles
     - 243.54 mW
     - 240.38 mW
   * - skew at the top's registers (sign-off's figure)
     - 0.107 ns
     - 0.148 ns
   * - mutants, coverage (top)
     - 30 of 30, 20 of 20; 99.2%, 99.1%
     - 30 of 30, 20 of 20; 99.2%, 99.1%

The tile's worst path lost 0.22 ns against release 1.4 with the smaller
high-effort netlist; it still meets with 0.342 ns. The top's own power by
category (sign-off's power check, the engine less four tiles at their own
runs' figure; release 1.4's from a partial run of its power check on the
working build's layout):

.. list-table::
   :header-rows: 1

   * - category
     - release 1.4
     - release 1.6
   * - clock tree
     - 4.94 mW
     - 5.19 mW
   * - registers
     - 13.21 mW
     - 13.55 mW
   * - logic
     - 4.97 mW
     - 4.55 mW
   * - SRAMs
     - 24.05 mW
     - 24.06 mW
   * - top's own
     - 47.18 mW
     - 47.35 mW

The registers' share rose by 0.34 mW with 208 fewer flops: the one capture
set now loads on every read, where release 1.5's two sets each loaded on
their own bank's reads, so the same 208 bits switch as before, while the
per-channel gates and the multiplexers' select add load on ck_core's leaves;
the logic fell with B1's old bank select. This split was not traced further.
The top's own 45.7 mW of release 1.2 against 47.2 mW of release 1.4 was not
traced either.

Flat timing with both levels' extracted wires (``make checks-base3`` in the
release run): func +0.367 ns setup at the slow corner, +0.101 ns hold at the
fast corner, and the same in capture; shift +5.748 and +0.102 ns.

Clock insertion, skew and overflow on five draws
================================================

The tree builder's largest ck_core latency at the top (release 1.4's figures
from release 1.5's record, same measure), and the global route's overflow
before the tree and after it (tracks), on the flow's draw and on scratch
draws 2 to 5 (global_placement -random_seed, stages 5 to 12):

.. list-table::
   :header-rows: 1

   * - layout
     - flow's draw
     - draw 2
     - draw 3
     - draw 4
     - draw 5
   * - release 1.4: insertion
     - 3.23 ns
     - 2.76
     - 3.31
     - 2.92
     - 3.05
   * - 1.6, lane 60 um: insertion
     - 3.46 ns
     - 3.19
     - 2.95
     - 3.35
     - 2.98
   * - 1.6, lane 60 um: overflow before, after the tree
     - 1, 2
     - 0, 4
     - 2, 3
     - 3, 3
     - 1, 1
   * - 1.6 (kept): insertion
     - 3.47 ns
     - 3.09
     - 3.30
     - 4.38
     - 4.54
   * - 1.6 (kept): overflow before, after the tree
     - 0, 2
     - 0, 1
     - 1, 3
     - 0, 1
     - 1, 4
   * - release 1.4: overflow before, after the tree
     - 0, 0
     - 3, 3
     - 4, 4
     - 0, 4
     - 0, 4
   * - release 1.4: skew at the registers, tree power, top's own power
     - 0.107 ns, 4.94 mW, 47.18 mW
     - 0.091, 4.49, 46.63
     - 0.137, 5.78, 48.10
     - 0.139, 5.70, 47.94
     - 0.115, 5.28, 47.50
   * - 1.6 (kept): skew at the registers, tree power, top's own power
     - 0.148 ns, 5.19 mW, 47.35 mW
     - 0.162, 5.18, 47.33
     - 0.173, 4.44, 46.56
     - 0.143, 6.60, 48.81
     - 0.115, 5.82, 48.09

Skew and power on draws 2 to 5 come from partial sign-off runs (clocks and
power) on each scratch layout, with the level's tile at its own run's power;
the release 1.4 overflow figures of the flow's draw are this build's
(release 1.4's record gave 1 and 5 tracks for its release run's layout).

One capture gate per channel took the capture gates off the slowest branch:
on the flow's draw the gates now reach their flops 0.67 ns after the clock
reaches them (1.56 ns for release 1.4's two gates), and no branch stands out.
The builder balances every group to the same arrival instead (tiles, SRAMs,
captures, record slots, arms and the target loader within 0.2 ns of each
other on draw 5), through a tree of 24 to 36 levels, and the insertion moves
with the draw by up to 1.4 ns. What sets the depth on draws 4 and 5 was not
traced. The overflow after the tree stands in the lane at the channels'
mouths in every draw; the lane holds about 1,300 unfenced cells (the target
loader, the crossings, the registers and clock buffers) beside the read
data, and release 1.4's record lists five lane mends that made it worse.

Status snapshot and the indication runs
=======================================

The snapshot holds through a core reset (doc/interface.rst, Status snapshot
through a core reset). Release 1.5's indication runs, which expect 0 after a
status event at E1 or E2, fail on the base's RTL as they should; the base's
copy of them (``eco/base3_tb.patch``) expects the round in flight whole, and
the new run ``snapshot_hold`` checks it exactly. Release 1.5's runs now go
on until each kind of trial is met, and the probe over seeds 4 to 43 passes
120 of 120 on release 1.5's RTL (it failed 6 before); the base's probe
(``bench-base3-seeds``) also passes 120 of 120. Both run in ``make bench``
(after the release run, in the working build: 0 of 120 failed each).

What failed or went unchecked
=============================

* The base's netlists are proved equal to the base's RTL, not to release
  1.5's: the displacement lines, the broadcast's capture and the snapshot's
  reset differ by design. Comparison benches stand in for the first two
  (tb/README.rst); the third is a change of function that the interface
  states.
* The global route after the tree keeps 2 tracks of overflow on the flow's
  draw (listed); detailed routing cleared them.
* The clock insertion grew on the flow's draw (3.47 ns against 3.23 ns) and
  on draws 4 and 5, and the skew at the top's registers is 0.148 ns against
  release 1.4's 0.107 ns (0.115 to 0.173 ns on the other draws); the cause
  was not traced.
* The bank multiplexers' data inputs lie outside scan's reach; no test
  coverage figure was computed.
* The working build's whole sign-off runs had the cell_area_um2 goals as
  ceilings only; the release run has both edges.
* The broadcast comparison shows release 1.5 and 1.6 differing in RTL with
  scan_en at 1, on data that no arm marks valid; not simulated on netlists.
* A fresh review of the revised plan (doc/design_review.rst, findings 71 to
  81) ran no tool; the reset landing within the reset tree's delay before a
  launch edge rests on the plan's argument, since no simulation here has
  delays.
