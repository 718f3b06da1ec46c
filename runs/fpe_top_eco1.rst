=====================================
fpe_top ECO 1: the interaction counter
=====================================

Release 1.2 adds INTERACTIONS at 0x14 (``doc/plan.rst``, Interaction
counter; ``doc/interface.rst``, Registers and Status copies) as an ECO on
release 1.1's routed top, ``build/fpe_top/12_finish.odb`` built from commit
``7afb307``. The tile is release 1.1's, with its GDS, LEF and Liberty. The
flow is ``flow/eco1.mk`` and ``flow/eco1/``; ``make eco1-all`` builds it and
``make signoff`` signs it off after release 1.1. Figures below are from the
ECO's stage logs and reports and from sign-off's whole run of
``signoff/fpe_top_eco1.toml`` (``runs/fpe_top_eco1_signoff.txt``), all on
the same build.

The patch
=========

``eco/eco1_rtl.patch`` changes four files of release 1.1's RTL:

* ``fpe_broadcast``: the pass's last tile index, taken at the pass's start,
  moves through the read, output, capture and select stages with each node
  (8 flops), and a 32-bit counter adds the select stage's index plus one at
  each edge at which B2 takes a node.
* ``fpe_cdc``: the status snapshot and its ck_fab copy grow from 14 to 46
  bits, with the count in bits 45 to 14; the toggles are unchanged.
* ``fpe_ahb_regs``: 0x14 returns the copy's count.
* ``fpe_top``: the wiring.

``eco/eco1_tb.patch`` adds the counter's runs and unit bench
(``tb/README.rst``, Release 1.2) and ``eco/eco1_xcheck.patch`` adds reads of
0x14 to the four-state bench. make applies all three to copies under
``build/eco1/src``, so that rtl/, tb/, model/ and the flow of release 1.1
stay as they are.

Cones
=====

Synthesis of the patched RTL gives the reference netlist, 6,020 cells against
release 1.1's 5,692. Synthesis does not keep gate names stable across the
change: of release 1.1's modules only the clock gate, the synchronizers, two
reset synchronizer variants and the SRAM wrapper came out identical. So
``scripts/eco_cones.py`` walks back from every register that only the new
netlist has (104) and from the 32 read data outputs, through combinational
cells, to a register, macro or port, to a gate of an identical module, or to
a net that also drives a release 1.1 register's pin directly or through
buffers. Everything on the way is copied.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gates
   * - u_broadcast (index stages, counter)
     - 40
     - 74
   * - u_cdc (snapshot bits 14 to 45 on ck_core, copy bits 14 to 45 on ck_fab)
     - 64
     - 165
   * - u_cdc/u_core_indicator (the core-in-reset output, copied)
     - 0
     - 4
   * - u_ahb_regs (read data multiplexer)
     - 0
     - 74
   * - top level (a buffer)
     - 0
     - 1
   * - total
     - 104
     - 318

The replaced cone, the read data's fan-in in release 1.1's synthesized
netlist, holds 89 gates. A first walk also copied the sequencer's
pass_start logic (8 gates) and a list buffer gate, because pass_start
reaches release 1.1's registers only through a buffer; reading the net
through buffers took them out.

The stages
==========

.. list-table::
   :header-rows: 1

   * - stage
     - what it did
   * - 1_eco
     - took out release 1.1's 54,460 fill cells; created the 422 cells, the
       registers as their scan twins; joined 137 pins that read a port and 128
       that read a release 1.1 signal to the nearest net of their signal's buffer tree (even parity
       through inverters); clocked 6 registers from existing ungated leaves
       under the fanout limit of 8 within 80 um and 98 from 13 new leaf
       drivers, each a twin of the nearest leaf's driver on that driver's
       input net (9 on ck_core, 4 on ck_fab); gave the 23 read data bits
       that were tied low a port buffer each; removed 72 dead cells (49
       gates of the old read multiplexer and 23 tie cells); spliced each
       unit's new registers of one clock into the nearest link of a chain of
       that clock; placed the new cells by incremental global placement with
       every other cell locked, then legalized them. No release 1.1 cell
       moved.
   * - 2_route
     - held every release 1.1 cell (size and place) and every net whose
       pins the ECO did not change; repaired slew and fanout (63 buffers in
       28 nets, 4 new cells resized), setup (48 cells resized, from -1.183 ns on the estimate to
       +0.351) and hold (2 buffers) on the new and touched nets; routed 606
       nets again, incrementally; 0 router violations, 0 antenna violations
   * - 3_finish
     - returned 53,459 of release 1.1's fill cells under their own names,
       dropped 1,001 that new cells cover, filled 438 gaps; wrote the DEF,
       netlist, GDS and parasitics

Scan
====

Each unit's new registers of one clock were spliced as one run into the
nearest link between two registers of a chain of that clock:

.. list-table::
   :header-rows: 1

   * - chain, clock
     - release 1.1
     - release 1.2
     - new registers
   * - 16, ck_core
     - 1,247
     - 1,287
     - 40 of the broadcast
   * - 17, ck_core
     - 1,248
     - 1,280
     - 32 of the snapshot
   * - 18, ck_fab
     - 70
     - 102
     - 32 of the copy

No chain ends at a new register, so the rule that no chain ends on a
synchronizer's first stage holds as before. The scan shift through all 19
chains passes on the ECO'd routed netlist with the routed tile (21,537
flops, every chain as reset by each reset port), ``make checks-eco1``.

What moved and what was routed again
====================================

No cell of release 1.1 moved or changed size (sign-off's frozen figures:
cells_moved 0, cells_resized 0). The incremental global placement put the
new cells near their nets; the legalizer still moved 30 of them more than 12
rows, 136 um at most, where release 1.1's cells stand close. The legalizer
alone, tried first, had spread the counter's cells over 330 um and needed
189 repair cells with setup at -0.10 ns after the finish; that run was not
kept. The nets routed again are the new ones and those whose pins changed:
606 at the ECO's route, 994 by sign-off's count against release 1.1's DEF,
which also counts the nets whose fill neighbours changed.

Timing, power and the frozen figures
====================================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (whole top run 10 and this session's rerun)
     - release 1.2 (whole run 1 of fpe_top-eco1)
   * - setup slack, slow corner, every mode
     - +0.638 ns
     - +0.521 ns
   * - hold slack, fast corner, every mode
     - +0.097 ns
     - +0.090 ns
   * - flat timing with the tiles, setup and hold
     - +0.619 ns, +0.090 ns
     - +0.467 ns, +0.094 ns
   * - top clock skew at its registers, slow
     - 0.110 ns
     - 0.219 ns
   * - mean clock latency at the top's registers, slow
     - 3.215 ns
     - 3.231 ns
   * - power with the four tiles, typical corner, workload
     - 244.32 mW
     - 245.20 mW (goal 246)
   * - of which the top's clock
     - 4.81 mW
     - 5.08 mW
   * - static IR drop
     - 0.70%
     - 0.70%
   * - cell area of the top, fill aside
     - 252,731 um2
     - 262,467 um2
   * - synthesized cells of the top
     - 5,692
     - 6,020
   * - cells added, removed, moved, resized (goal)
     -
     - 523 (633), 72 (89), 0 (0), 0
   * - nets rerouted
     -
     - 994

The skew rose because 98 of the new registers hang on 13 new leaf drivers,
each a twin of an existing leaf's driver, whose leaves the tree builder never
balanced; sign-off's clocks check passes with it. The worst setup path at
sign-off, in the functional and capture modes, is new: from the select
stage's valid flag through the counter's carry chain into
u_broadcast/interactions_q[31] (+0.521 ns), below release 1.1's worst path
(+0.638 ns).

Checks
======

Whole sign-off of fpe_top-eco1: SIGNOFF PASS, 32 checks
(``runs/fpe_top_eco1_signoff.txt``): the locked bench on the patched RTL and,
at gate level, on the reference and the ECO'd netlists; the counter's runs as
the extra bench; coverage 99.2% of lines and 99.1% of branches; mutants 30 of
30 and 20 of 20 (no mutant of the default draw lands in the counter); equiv
of the ECO'd netlist with the reference netlist and rtl with the patched RTL;
crossings with the widened snapshot; the frozen table with the 189 listed
changes and nothing else; DRC, LVS, antenna, grid and IR; the goals. Beside
sign-off: the reference netlist proved equal to the patched RTL by the
equivalence check (make eco1-equiv), and ``make checks-eco1`` (scan shift,
four-state with reads of 0x14, flat timing) passes.

What failed or was not checked
==============================

* The default mutant draw puts no mutant in the counter; a second draw
  (seed 2) caught the one counter mutant it drew, and left seven survivors in
  release 1.1's logic, 25 of 30 (``tb/README.rst``, Release 1.2). A run added
  later to the extra bench, tile_specials, catches four of them, and the same
  draw then gave 29 of 30. The other three are equivalent at the ports and
  stay survivors in sign-off's count. By the locked bench alone, which binds
  at a release, the draw still gives 25 of 30.
* A read whose data phase ends at the core reset indication's first edge may
  return a mix of the old count and zeros; this is stated in the interface
  description and rests on reasoning.
* The router's own antenna check on the ECO's DEF, which release 1.1's top
  runs before its finish, was not run on the ECO; sign-off's antenna check
  passed.
* A sweep of each reset over every cycle of the status round was not
  written; the counter runs reset each domain at points in traffic.
* The new cells are outside the corridor's fences; the placement picture of
  the ECO'd top is ``fpe_top_eco1_routed.png``.
