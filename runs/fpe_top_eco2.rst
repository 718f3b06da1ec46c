======================================================
fpe_top ECO 2: the core reset indication, metal only
======================================================

Release 1.5 passes the core's reset indication through a two-flop ck_fab
synchronizer before it clears the status copy, masks the status and overflow
events and holds back the CTRL and SCALE launch (``doc/plan.rst``, Release
1.5; ``doc/interface.rst``, Core reset indication). It is made on release
1.4's routed top, ``build/fpe_top_base2/12_finish.odb``, with release 1.4's
spare cells and no other cell, so that chip integration changes metal and via
masks alone. The tile is release 1.4's. ``make eco2-all`` builds it,
``make checks-eco2`` runs the own checks and ``make signoff`` signs it off
after release 1.4. Figures below come from the working build at 9b7f5bf (the
stage's log and reports, ``make eco2-paths``, ``make checks-eco2`` and the
second whole sign-off run of ``signoff/fpe_top_eco2.toml``,
``runs/fpe_top_eco2_signoff.txt``); the release run is in
``runs/release_1_5.rst``.

The patch and the reference
===========================

``eco/eco2_rtl.patch`` changes ``fpe_cdc`` only: a ``fpe_sync`` of two
stages takes the raw indication, and the copy's clear, the status and
overflow events and the launch take its output. STATUS.CORE_RESET and the
ENABLE clear keep the raw indication (the locked bench's runs of CORE_RESET
after a release failed while they took the decision). Synthesis of the
patched RTL at 7.5 ns gives the reference netlist: 6,030 cells against
release 1.4's 6,020, and exactly two new registers, proved equal to the
patched RTL (``make eco2-equiv``).

The change
==========

``scripts/eco2_changes.py`` reads the reference netlist against release
1.4's reference and routed netlists. It checks that the new registers are a
ck_fab chain without a reset whose first stage alone takes the raw
indication, finds the indication in the routed top (the x8 inverter after
the indicator, net ``net7672``) and walks its tree of buffers and inverters:
four pins in the crossings unit move, two in the registers unit stay. It
chooses the cluster, the clock leaf and the scan link by distance and room,
and writes the change file (``build/fpe_top_eco2/changes.tsv``, generated):

.. code-block:: text

   cut	spare_cdc_1_sdfrbp_1_0	CLK	spare_cdc_1_tielow_0
   cut	spare_cdc_1_sdfrbp_1_0	D	spare_cdc_1_tielow_0
   cut	spare_cdc_1_sdfrbp_1_0	SCD	spare_cdc_1_tielow_0
   cut	spare_cdc_1_sdfrbp_1_0	SCE	spare_cdc_1_tielow_0
   cut	spare_cdc_1_sdfrbp_1_1	CLK	spare_cdc_1_tielow_0
   cut	spare_cdc_1_sdfrbp_1_1	D	spare_cdc_1_tielow_0
   cut	spare_cdc_1_sdfrbp_1_1	SCD	spare_cdc_1_tielow_0
   cut	spare_cdc_1_sdfrbp_1_1	SCE	spare_cdc_1_tielow_0
   cut	spare_cdc_1_buf_8_0	A	spare_cdc_1_tielow_4
   cut	u_cdc/_329_	B1	u_ahb_regs/_079_
   cut	u_cdc/_444_	A	u_ahb_regs/_079_
   cut	u_cdc/_446_	B	u_ahb_regs/_079_
   cut	u_cdc/u_core_indicator/rebuffer4648	A	u_ahb_regs/_079_
   cut	u_cdc/status_copy_q[19]$_DFFE_PN0P_	SCD	_0483_
   join	spare_cdc_1_sdfrbp_1_0	CLK	clknet_leaf_13_ck_fab
   join	spare_cdc_1_sdfrbp_1_1	CLK	clknet_leaf_13_ck_fab
   join	spare_cdc_1_sdfrbp_1_0	D	net7672
   join	spare_cdc_1_sdfrbp_1_0	Q	eco2_indication_first
   join	spare_cdc_1_sdfrbp_1_1	D	eco2_indication_first
   join	spare_cdc_1_sdfrbp_1_1	Q	eco2_indication
   join	spare_cdc_1_sdfrbp_1_1	Q_N	eco2_running
   join	spare_cdc_1_buf_8_0	A	eco2_running
   join	spare_cdc_1_buf_8_0	X	eco2_running_buffered
   join	u_cdc/_329_	B1	eco2_running_buffered
   join	u_cdc/_444_	A	eco2_running_buffered
   join	u_cdc/_446_	B	eco2_running_buffered
   join	u_cdc/u_core_indicator/rebuffer4648	A	eco2_running_buffered
   join	spare_cdc_1_sdfrbp_1_0	SCD	_0483_
   join	spare_cdc_1_sdfrbp_1_1	SCD	eco2_indication_first
   join	u_cdc/status_copy_q[19]$_DFFE_PN0P_	SCD	eco2_indication
   join	spare_cdc_1_sdfrbp_1_0	SCE	net5663
   join	spare_cdc_1_sdfrbp_1_1	SCE	net5663

.. list-table::
   :header-rows: 1

   * - item
     - choice
     - why
   * - flops
     - ``spare_cdc_1_sdfrbp_1_0`` and ``_1``
     - cluster cdc_1 beside the copy: 275 um of estimated wire against 563 um
       from cdc_0
   * - driver of the moved pins
     - ``spare_cdc_1_buf_8_0`` on the second flop's Q_N (running high)
     - the pins lie up to 200 um from the cluster
   * - clock
     - ``clknet_leaf_13_ck_fab``, an ungated ck_fab leaf behind an x8
       inverter, 6 sinks before and 8 after
     - nearest leaf with room for both flops (189 um)
   * - reset
     - none; RESET_B stays on the cluster's tie-high net
     - the synchronizer wrapper has no reset
   * - scan
     - chain 18 (ck_fab) between ``status_copy_q[21]`` and
       ``status_copy_q[19]``; SCE on ``net5663`` (3 loads before)
     - nearest link and nearest scan enable net with room; the chain grows
       from 102 to 104 flops

The metal-only stage applied 14 cuts and 18 joins on 8 cells, made four new
nets and routed 11 nets incrementally, with no router violation, wiring fault
or antenna violation. No cell was added, removed, resized or moved (the
stage's own check and sign-off's frozen figures). The tie net
``spare_cdc_1_tielow_0`` lost all eight loads and its wire and stays on its
tie. The new and changed wires:

.. list-table::
   :header-rows: 1

   * - net
     - wire after
     - pins
   * - ``net7672`` (raw indication, now also to the first stage)
     - 672 um
     - 4
   * - ``eco2_indication_first`` (first to second stage)
     - 29 um
     - 3
   * - ``eco2_indication`` (second stage's Q to the scan link)
     - 70 um
     - 2
   * - ``eco2_running`` (Q_N to the x8 buffer)
     - 13 um
     - 2
   * - ``eco2_running_buffered`` (to the four moved pins)
     - 205 um
     - 5
   * - ``clknet_leaf_13_ck_fab``
     - 206 um
     - 9
   * - ``_0483_`` (scan link into the first stage)
     - 196 um
     - 4
   * - ``net5663`` (scan enable)
     - 151 um
     - 7

Masks
=====

``make mask-diff`` flattens release 1.4's and the changed top's GDS and
compares them layer by layer (``build/checks_eco2/masks.txt``):

.. list-table::
   :header-rows: 1

   * - layer
     - shapes before
     - shapes after
     - XOR polygons
     - XOR area, um2
   * - Metal2 (10/0)
     - 4,621,432
     - 4,621,449
     - 42
     - 54.5
   * - Via1 (19/0)
     - 2,718,669
     - 2,718,675
     - 7
     - 0.25
   * - Via2 (29/0)
     - 1,743,307
     - 1,743,317
     - 45
     - 1.62
   * - Metal3 (30/0)
     - 2,227,412
     - 2,227,464
     - 38
     - 66.2
   * - Via3 (49/0)
     - 685,077
     - 685,105
     - 30
     - 1.08
   * - Metal4 (50/0)
     - 385,274
     - 385,351
     - 27
     - 139.2
   * - Via4 (66/0)
     - 242,544
     - 242,564
     - 26
     - 0.94
   * - Metal5 (67/0)
     - 57,012
     - 57,049
     - 12
     - 35.2

The other 32 layers are the same, front end included. Metal1 holds six more
shapes, all inside its existing metal, so its merged mask does not change. No
label changed. The script fails on a missing, cut or renamed layout and on a
wrong top cell (``make mask-diff-bad``). Sign-off's frozen check judges the
base layers (0 changes); the script only lists.

Paths, skew and power
=====================

``make eco2-paths`` times the touched paths on release 1.4's and the changed
top's databases with their own parasitics (worst path through each pin, ns):

.. list-table::
   :header-rows: 1

   * - path through
     - setup slow, 1.4
     - setup slow, 1.5
     - hold fast, 1.4
     - hold fast, 1.5
   * - copy's load gate
     - +6.560
     - +7.706
     - +0.699
     - +0.334
   * - copy's hold gate
     - +6.936
     - +8.085
     - +0.765
     - +0.394
   * - LIST_OVF gate
     - +7.332
     - +8.470
     - +0.693
     - +0.323
   * - buffer to the overflow gates and the launch
     - +6.383
     - +7.598
     - +0.779
     - +0.410
   * - raw indication into the first stage
     - tied
     - +8.010
     - tied
     - +0.475
   * - first to second stage
     - tied
     - +9.061
     - tied
     - +0.171
   * - scan link into the first stage (func)
     - tied
     - +8.819
     - tied
     - +0.214
   * - scan link out of the second stage (func)
     - +8.863
     - +8.990
     - +0.232
     - +0.172

The moved paths now start at the second stage instead of the indicator's
register, so their hold shrinks but stays above 0.32 ns; no delay cell was
needed. The joined leaf's sinks see their clock 15 ps later at the slow corner
and 5 ps later at the fast (0.762 to 0.777 ns and 0.325 to 0.330 ns).

Sign-off's whole run gives setup +0.335 ns and hold +0.105 ns at the top
(release 1.4: +0.334 and +0.105 ns), the same worst paths, and flat timing
with the tiles +0.461 ns setup and +0.102 ns hold in every mode
(``make checks-eco2``; release 1.4: +0.461 and +0.101 ns). Measured as release
1.4's record measures it (the spread of the clock's arrival at the top's
registers, slow corner, func mode, sign-off's timing report), ck_core's skew
is 0.107 ns as before, and ck_fab's grows from 0.010 to 0.021 ns with the two
new flops on the joined leaf. Power on the sustained workload at the typical
corner is 243.55 mW against 243.54 mW; by category the top's own cells take
13.22 mW of registers (13.21 before), 4.97 mW of other logic, 4.94 mW of
clock tree and 24.05 mW of SRAM (``scripts/power_breakdown.py`` on sign-off's
instance report).

Tests
=====

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the nine new runs and release 1.2's counter runs on release 1.5's RTL
       (``bench-eco2``)
     - all pass
   * - the nine new runs on release 1.4's RTL (``bench-eco2-base``)
     - all fail: "00000000 at E2 with the last status event at E-2 to E0,
       the copy from before the assertion expected" in the first quiet
       trial
   * - the nine new runs on the sign-off fault (``bench-eco2-fault``)
     - all fail, with the same message
   * - indication_core and indication_fab on a copy whose status copy clears
       its even bits at the raw indication and its odd bits at the
       synchronized one (``bench-eco2-split``, added after the release run's
       commit, run in CI's ``check-eco2``)
     - both fail first in the whole-read check: "INTERACTIONS 00000088 at
       E2, not a count the job held after 000001c8"
   * - the nine new runs on the changed top's routed netlist, and on release
       1.4's (``bench-eco2-netlist``)
     - all pass on the change, all fail on release 1.4
   * - sign-off's fault (``tests/faults/eco2_raw_indication.patch``, judged by
       the project's run of the new runs)
     - caught
   * - locked runs of the design on release 1.5's RTL and netlist
       (sign-off's bench and gatesim)
     - pass
   * - scan shift through the 19 chains, four-state check, floorplan checks,
       abstract against release 1.2's, spare list (``make checks-eco2``)
     - pass; utilization 56.1% on the routed top is a listed miss
       (release 1.4's 54.3% was measured placed)

Clock insertion of release 1.4's top
====================================

Release 1.4's record left untraced why the top's clock insertion grew after
the rise lane's mends (timing views 2.48 to 2.98 ns before, 2.90 to 3.67 ns
after) and why setup fell from +0.567 to +0.334 ns. The base top was rebuilt
to the global route after the tree with both mends off, each alone and both
on, on the flow's placer draw and on draws 2 to 5 (the rebuild with both on
is byte-identical to the released layout), and the tree builder's logs and
the timer's arrivals were read at stage 10, slow corner:

.. list-table::
   :header-rows: 1

   * - settings
     - flow's draw
     - draw 2
     - draw 3
     - draw 4
     - draw 5
   * - both mends off (the first layout)
     - 2.70 ns
     - 3.39
     - 4.42
     - 3.71
     - 3.70
   * - both on (released)
     - 3.23 ns
     - 2.76
     - 3.31
     - 2.92
     - 3.05

The figures are the builder's largest ck_core latency. The tree balances every
sink to its slowest branch, and in 11 of the 12 layouts measured that branch
runs through one of the broadcast's two capture clock gates, each of which
clocks 208 flops spread over all four SRAM channels and stands in the rise
lane. Tiles and SRAMs are padded up to it. On the flow's draw every sink group
moved together (tiles +0.52 ns, SRAMs +0.54 ns, top registers +0.50 to
+0.54 ns): 0.44 ns from the ungated trunk to the capture gate (the root
buffer 110 um from the port on a 137 um port wire, a slower first split and a
detour into channel 0's mouth) and 0.11 ns below the gate. Either mend alone
gives 3.16 to 3.23 ns on the flow's draw, and the mended settings have the
smaller spread over the draws, so the growth is a change of draw rather than
a cost of the mends. The setup drop does not come from the clock: on the
worst path (tile 2's ``rs_last`` to ``u_sequencer/outstanding_q[1]``) launch
and capture moved by +0.543 and +0.491 ns, about 0.03 ns after common path
pessimism removal, while repair buffered the data path's net differently
(+0.80 ns). A mend for a later base is one capture gate per SRAM channel, or
the two gates placed at mid-height in the lane; neither was tried, and the
ECO keeps the base layers, so none is made here. Not run for this trace:
detailed routing and sign-off of the rebuilt layouts, the fast corner and the
test modes.

What failed or went unchecked
=============================

* The first revision of the change took STATUS.CORE_RESET and the ENABLE
  clear from the decision; the locked runs ``core_reset +start=core`` and
  ``reset_cross +seed=2 +sync_jitter=2`` failed on it, and the revision that
  was built keeps both on the raw indication.
* The first whole sign-off failed three checks: mutants, because a make in the
  same build rewrote the ECO's sources during the run; goals, because the
  stage then removed the emptied tie net, and a tie with no connection counts
  as a removed cell (the stage now keeps the net); and record, which had no
  row yet. The second whole run passed all 33 checks.
* The hand-off's own make, which takes the base's folders, rebuilt release
  1.2's ECO from the base's top when the ECO's rules were included; the base's
  makes no longer include them, and release 1.2's ECO was rebuilt
  byte-identical to the release build's.
* The hazard of the snapshot's asynchronous reset at a status event at E1 or
  E2 stays open; a simulation without delays cannot show it, and the spread
  of that reset net was not reported.
* The check for whole values in the new runs is seen to fail only on the
  split clear (``bench-eco2-split``), whose mix lasts whole cycles; a mix
  made by a read ending at the clearing edge itself cannot show in a
  simulation without delays.
* indication_fab and reset_minimum with jitter seeds 2 and 3 met exactly one
  trial with an event at E1 or E2, the minimum a run requires. A probe after
  the release run (``make -f tools/bench.mk bench-eco2-seeds``, the three
  new runs with jitter seeds 4 to 43 on release 1.5's RTL) failed 6 of 120
  runs, each with "no trial saw a status event at E1 or E2" (indication_fab
  seed 33; reset_minimum seeds 11, 22, 25, 27, 40) and no other failure: the
  runs' aim, not the design, misses. The probe stays as a listed miss.
* ``count_lag_floor +seed=1 +sync_jitter=1`` fails at 6.666 ns on release
  1.5's RTL, because the new synchronizer shifts the jitter draws; release
  1.5 is built at 7.5 ns only.
* The kit's extra DRC rules were not run on the change. The kit's antenna
  deck ran once by hand after the release run, on the GDS of that run
  (``run_drc.py --antenna_only --mp=4 --topcell=fpe_top``; the tiles and
  SRAMs are merged in the GDS): no violation on the changed top (843 s,
  5.2 GB) nor on release 1.4's (923 s). No make target runs it.
