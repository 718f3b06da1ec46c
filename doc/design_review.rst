=============
Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock, reset and power plans, and the design's own
hazards. The first table holds the findings of the first review, the second
those of a second reading of the plan. Each row names the testbench run
(``test=NAME``) or flow run that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one result register per tile, a pass that starts while the host
       holds res_ready low for 280 cycles overwrites the previous pass's sums.
       Waiting for the drain instead costs about 45 idle cycles in 256.
     - critical
     - Two result slots per tile. The sequencer takes a slot when it starts a
       pass and stalls only when none is free.
     - ``test=backpressure`` (res_ready low for 300 cycles in sustained
       traffic), ``test=workload`` (R)
   * - 2
     - Macros block Metal1 to Metal4. Two macros side by side in the corner
       region leave 71 to 151 um for about 450 nets, over 100% of the tracks.
     - critical
     - Banks stand as two columns with a corridor of at least 250 um between
       them, so the corner region is at least 1,860 um wide.
     - Global route of the top floorplan with no overflow, under runs/
   * - 3
     - The corner region is always two tile footprints, so the top's area is
       (2W + c)(H + 2s); at W = H = 850 um the top is at 55.6%, not 52%.
     - major
     - W, H and s are derived from that formula and the measured areas.
     - The floorplan check in CI, both levels
   * - 4
     - A 35-stage tile carries 4,200 to 5,000 flops, so an 850 um tile starts at
       55 to 61%.
     - major
     - Size from the first synthesis with scan flops; carry few values down
       the pipeline.
     - First synthesis record under runs/, sizing in the plan
   * - 5
     - With 5 tiles a group of 16 runs passes of 5, 5, 5 and 1 (R of 0.80);
       with 6 it takes three passes and ingest falls behind (R of 0.67).
     - major
     - NUM_TILES is 4 or 5 by placed-cell count; 6 is excluded; the workload's
       group is 4·NUM_TILES.
     - Sizing in the plan, ``test=workload``
   * - 6
     - A SCALE written during group k switched at group k+1's first node while
       group k's last nodes were still ahead of the conversion stage.
     - major
     - SCALE is taken at a group's first target and travels with each target
       and pass to the conversion stage.
     - ``test=scale``
   * - 7
     - With OVF as an engine-wide sticky bit only, a host clearing it after
       group k erases group k+1's overflow.
     - major
     - res_ovf carries each beat's flag; OVF remains the summary.
     - ``test=overflow``
   * - 8
     - A ck_core reset in mid-list makes the rest of list 8 pair with the rest
       of group 7, and every later group takes the wrong list.
     - major
     - Either reset clears CTRL.ENABLE; software restarts both sources at a
       boundary and sets ENABLE.
     - ``test=core_reset``
   * - 9
     - rinv⁷ leaves the BF16 range: 2^140 at r = 2^-20 gives NaN for a true
       zero, and at r = 2^20 it flushes a 16% quadrupole term.
     - major
     - The force is computed as g·[(mass + 2.5·(dqd·w)·w)·d - w·q], so no
       intermediate grows beyond rinv³.
     - ``test=extremes``
   * - 10
     - The register that drives the tiles' rst_n is a scan flop; a 0 shifted
       through it clears every tile chain.
     - major
     - In scan_mode every asynchronous reset pin is driven from its port
       through a mux after the last register of the reset path.
     - Scan shift simulation through every chain at the top level
   * - 11
     - An obstruction on every layer over the notch in the abstract makes the
       SDRAM controller overlap the engine and leaves no wire to the node pins.
     - major
     - The notch is blocked only in the partition's own floorplan; the
       abstract has an OVERLAP polygon and no routing obstruction there.
     - The floorplan check reads the written abstract
   * - 12
     - A ck_fab reset alone clears the receiving edge detector while the core's
       toggle stays at 1, which raises a false OVF bit.
     - minor
     - After either reset the receiving side takes the sender's level as its
       reference.
     - ``test=fab_reset``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A ck_fab reset alone cleared ENABLE but left the core's partial list.
       After the only recovery the plan gave, the new list's first beats
       completed the old record.
     - major
     - rst_fab_n joins the core's reset, so the core discards list, group and
       result state. A written ENABLE of 0 closes each stream only at its next
       boundary.
     - ``test=fab_reset``, ``test=regs``
   * - 14
     - A reset cleared a toggle in one domain, and the toggle could be seen in
       the other domain one cycle before the reset indication, raising a false
       OVF bit or a settings request.
     - major
     - The reset indication asserts asynchronously and has fewer flops than
       the toggle synchronizers; edges are ignored and the reference retaken
       while it is raised.
     - ``test=reset_cross``; the synchronizer jitter runs, in which each
       synchronizer's output change comes one edge late at random
       (reset_cross, core_reset, fab_reset, overflow and scale with seeds 1
       to 5, and one seed in the design bench). A first stage held
       metastable for part of a cycle is not modelled.
   * - 15
     - Software could not know when a written SCALE had reached the core, so a
       group sent right after the write could use the old value.
     - major
     - STATUS.SYNC_PENDING, set by a CTRL or SCALE write and cleared once the
       core has acknowledged later values; software waits for it.
     - ``test=scale``
   * - 16
     - The first AHB access after rst_fab_n was released was lost while the
       slave's flops were still held by a reset synchronizer.
     - major
     - rst_fab_n is released synchronously to ck_fab and resets the ck_fab
       domain directly, with recovery and removal timed.
     - ``test=fab_reset``
   * - 17
     - The 4,000-flop tile budget was out of reach with two-stage multiplies,
       and the plan's fallback gave up the 52% target.
     - major
     - One-stage multiplies, a pipeline budgeted stage by stage, and the
       floorplan derived from the first synthesis.
     - First synthesis record under runs/, the floorplan check
   * - 18
     - The binary point of positions was not given, so eps2 and Q could be
       written for another length unit with no test able to tell.
     - major
     - Positions have 16 fraction bits, and eps2 and Q use that length unit.
     - ``test=extremes`` (hand-worked softened and quadrupole cases)

Review of the row floorplan
===========================

The change of floorplan after the first synthesis went through the same kind
of review, by working the measured sizes through the new arrangement.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - At the first synthesis's tile area (1.111 mm2 of core), the plan's
       corner region of two tile footprints puts the top at 34.7% against
       52%, whatever W, H and s are chosen.
     - major
     - Four tiles in one row with the SRAMs as one column in the corner
       region, so the top's area no longer grows with the tile.
     - ``fpe_top_floorplan`` and ``fpe_top_row_floorplan`` run records; the
       floorplan check in CI
   * - 20
     - In one row the far tile stands about 2 mm from the SRAMs, longer than
       one register hop allows at 7.5 ns.
     - major
     - B2 stands in the strip for each pair of tiles, so each hop is about
       1.2 mm or less.
     - Placed top timing in ``fpe_top_row_floorplan`` (+1.14 ns)
   * - 21
     - All 256 bits of write data and the record slots would cross the inner
       corner if the ingest stood in the strip, about 530 wires there with
       the broadcast and tile buses.
     - major
     - The record slots stand at the SRAM channels' mouths in the corridor;
       only the node port sits at the inner corner, and the strip is 189 um.
     - Global route with no overflow in ``fpe_top_row_floorplan``
   * - 22
     - The column of eight SRAMs with its channels is 1,240 um high, so the
       corner region is taller than 52% needs and the top comes to 50.6% at
       the floorplan.
     - minor
     - The corridor beside the column is sized from the wires and cells that
       it carries (204.32 um in place of 250 um), and the notch widens inside
       the locked box, so the top comes to 52.3% at the floorplan.
     - ``fpe_top_corridor`` run record; the floorplan check in CI

Review of the delay-line rings
==============================

The rings that replaced the tile's delay lines for release 1.1 changed the
structure that the plan describes, so the revised plan went through a review
of its own, against the requirements and the revised plan alone. The cases
worked without a fault were the latency at each depth, bubbles, the output
register on edges where its stage is not valid, the first node after reset,
a reset in mid-stream, target and pass switches, scan shift and capture
through the entry gates, and the pointer into the gates' enables.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The rings add about 17,600 um2 of cells to a frozen outline, so the
       tile's utilization at the floorplan goes from 50.0% to about 51.6%,
       outside the floorplan check's window of 50 +- 0.5%.
     - major
     - The outline stays frozen and the window is not widened. The miss is
       listed in ``signoff/pending`` with its figure and cause, and the
       README says so.
     - The tile's floorplan check in CI (51.37%, a listed miss)
   * - 24
     - "Two registers a bit are clocked" counts clock pins only. A held entry
       still draws internal power whenever its input changes, the read mux
       switches on most edges and every entry gate takes the clock, so the
       saving per line is nearer half than (D - 2)/D.
     - major
     - The saving is taken from sign-off's power check on the sustained
       workload, before and after, and the plan states what is clocked.
     - ``fpe_tile_power`` run record, whole tile sign-off
   * - 25
     - Every mutant of a pointer's reset value within its count only renames
       the entries, and most values outside it only drop writes that no node
       reads, so such mutants are equivalent at the tile's ports. Only eps2's
       pointer reset to 5 or 6 is seen, by a node taken on the first edge
       after reset.
     - major
     - Listed as equivalent mutants in the testbench notes. The bench is
       locked for this change, so a survivor of this kind is listed with its
       cause and is not removed by a design change.
     - Sign-off's mutant check, ``tb/README.rst``
   * - 26
     - Ring entries and chain stages hold different values in bubbles, so no
       register-paired check can compare release 1.1 with release 1.0, and
       "no change of function" rests on the benches.
     - major
     - A sequential equivalence check of the release 1.0 RTL against the
       release 1.1 netlist from reset, and the delay line's unit bench
       against a chain of gated stage registers.
     - ``fpe_tile_power`` run record (equivalence from reset),
       ``make delay-line-bench``
   * - 27
     - If the entries were an array, the RTL reader would flatten them and
       synthesis would name each word, the fault that the accumulators had.
     - question
     - Each entry is a register of its own inside a generate block.
     - Sign-off's register-level check, whole tile run
   * - 28
     - Figures in the plan came from release 1.0's runs: the 34 stage gates
       (now 82 gates with the rings'), the clock latency and skew, hold, and
       the cell counts.
     - minor
     - The plan's clock tree, Freeze and Sizing figures are restated from
       the release 1.1 runs, each with its run.
     - ``doc/plan.rst``
   * - 29
     - An entry is read on the edge that overwrites it, and the entry and the
       output register sit on different gated branches, so the path from
       entry through the read mux has little hold margin before repair.
     - note
     - Hold is repaired to 0.1 ns after the tree, as on every path.
     - Hold at the fast corner in every mode, whole tile sign-off
   * - 30
     - 48 small gated branches are balanced against 34 large ones, and the
       top balances its tree to the tile's insertion delay.
     - minor
     - The tile's tree is rebuilt and recorded, and the top is rebuilt on the
       tile's new timing views.
     - ``fpe_tile_clock_tree`` run record, whole top sign-off, flat timing
   * - 31
     - Unwritten entries start unknown. A valid node never reads one, and the
       output register is unknown until the first node, as the chain's was.
     - note
     - None needed.
     - The four-state check and the delay line's unit bench

Review of the interaction counter
=================================

Release 1.2 widens the status crossing for INTERACTIONS and is made as an
ECO, so the revised plan went through a review of its own, against the
requirements and the revised plan alone, before the ECO's layout. The cases
worked without a fault were the round and both lag bounds recomputed for the
46-bit snapshot (a round under 70 ns, or 87.5 ns with every synchronizer one
edge late, giving 47.5 and 137.5 ns), the 7.5 ns bound on the wider snapshot
(22.5 ns of setup and of hold left, so skew across the bits does not
matter), the counting rule for back-to-back and one-node passes, short last
passes, bubbles, ENABLE cleared mid-group and result backpressure (17 targets
on 256 nodes give 4,352), a reset of either domain alone mid-round (the first
read after it ends returns 0), the snapshot at the wrap, the distance from
the broadcast to the status copy (1.5 to 3.3 mm, 0.5 to 1.5 ns buffered),
the corridor's vertical wires (452 of 521 tracks) and the scan chains (no
chain can end on a synchronizer stage).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - New flops hung on free-running leaves would break the counter and the
       snapshot if the reference netlist clocked them behind a gate: an idle
       counter would count every cycle and the snapshot's new bits would
       reload on every edge.
     - major
     - The RTL holds the new registers' enables as data, so the reference
       netlist clocks all 104 from the clock ports; the ECO stage stops if a
       new register's clock comes from anything else. The ECO'd netlist is
       proved equal to the reference netlist and to the patched RTL.
     - ``flow/eco1/1_eco.tcl``; sign-off's equiv and rtl on fpe_top-eco1;
       the synthesis equivalence of the reference netlist
   * - 33
     - The corridor's cells stand in exclusive fences, so new cells copied in
       belong to no group and the legalizer pushes them out, into the lanes
       and halos that the plan keeps free.
     - major
     - Not done as proposed: the corridor's fences are at the density that
       sized them, so the new cells join no fence. An incremental global
       placement of the new cells alone, every other cell locked, finds them
       room before the legalizer; 30 cells still moved more than 12 rows
       (136 um at most). The counter stays in the broadcast, where the RTL
       puts it. Routing is clean and timing met.
     - ``fpe_top_eco1`` run record (placement), sign-off's routing, slack and
       frozen checks on fpe_top-eco1
   * - 34
     - A read whose data phase ends just as the core's reset indication
       rises can return a mix of the old value and zeros, since the
       indication rises asynchronously and clears the copy register at the
       next ck_fab edge. That breaks "a read returns 0" and "never bits from
       two edges" for that one read.
     - major
     - Stated in the interface description for INTERACTIONS, BUSY, BANK0,
       BANK1 and LIST_LEN (Where requests meet); the behaviour is release
       1.0's for the other copies. Not changed in the RTL.
     - Rests on reasoning: a simulation without delays cannot show it
   * - 35
     - The kit's fanout limit is 8, and a leaf already at 8 cannot take a new
       register.
     - minor
     - Registers go to the nearest ungated leaf under the limit within
       80 um, the rest by eights onto new leaf drivers, each a twin of the
       nearest leaf's driver on that driver's input net; the 13 new drivers
       are listed with the registers under the frozen table's exceptions.
     - Sign-off's electrical (fanout) and clocks checks and frozen's
       clock_tree item on fpe_top-eco1
   * - 36
     - Hold is repaired on estimates before the ECO's route, and the main
       flow loses about 0.1 ns of hold from estimate to routed wires.
     - minor
     - Hold is read on the extracted wires at the ECO's finish (+0.094 ns)
       and by sign-off in every mode at the fast corner; a further hold
       round after the route was not needed.
     - Sign-off's slack on fpe_top-eco1, flat timing of the ECO'd top
   * - 37
     - "G·N for a group of G targets and a list of N nodes" is wrong for a
       list of more than 256 nodes, which replays with 256.
     - minor
     - The interface description gives G·min(N, 256).
     - ``doc/interface.rst``
   * - 38
     - At the full rate the count wraps every 8.05 s, so a host that reads
       less often mistakes the rate.
     - minor
     - The interface description states the period and that the host takes
       differences modulo 2^32.
     - ``doc/interface.rst``
   * - 39
     - No bench run reaches the wrap, and the plan named no test for it or
       for resets across the round with a nonzero count.
     - minor
     - The counter's unit bench deposits counts near 2^32 and checks six
       wraps at the node's edge; the counter runs reset either domain alone
       in mid-traffic with a nonzero count and check the first access after
       each reset ends. A sweep of the reset over every cycle of the round
       was not written.
     - ``make bench-eco1-counter``, ``make bench-eco1`` (count_core_reset,
       count_fab_reset), the ECO configuration's extra bench
   * - 40
     - The plan gave the ECO no targets of its own and did not say how the
       crossing bounds reach the snapshot's new bits.
     - minor
     - The goals stand in the ECO's configuration (cells moved 0, added at
       most 633, removed at most 89); the constraints name the snapshot and
       copy by pattern, which covers bits 14 to 45.
     - Sign-off's goals, crossings and exceptions checks on fpe_top-eco1

Review of the 150 MHz grade
===========================

The grade changes the plan's clocking and budgets, so the revised plan with
its section on the grade went through a review of its own, against the
requirements and the plan alone, with the kit's Liberty views for the
figures and no layout result. The cases worked without a fault were the
repeaters (a buf_8 every 0.44 to 0.47 ns/mm on Metal3 and 0.30 on Metal4 at
the slow corner), the broadcast's hop to the far tile (1.57 ns for 1.2 mm,
2.0 ns even for 1.86 mm), the accumulate loop (a parallel-prefix add with its
select and overflow in about 3.2 ns derated), the counter's carry (about
2.7 ns for a 32-bit add of 1 to 4), hold at the fast corner, which no period
changes, and the figures of the plan's section: the half period of 3,333 ps,
600 million interactions a second, the wrap of 7.157 s, and the read's
5.22, 5.48 and 0.32 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 41
     - The 3.75 ns output ports leave only 0.10 ns at 6.666 ns if the top's
       port registers sit at about 2.0 ns of clock latency, since
       1.05 x (2.0 + 0.47) + 3.75 = 6.34 ns.
     - major
     - No change: the constraints count every port delay from the mean
       clock arrival at the registers, so a register's latency enters only
       as its skew from that mean, which sign-off's port checks bound.
     - Sign-off's constrained, clocks and slack checks on fpe_top_150
   * - 42
     - The plan leaves the split of the tile's port budgets unset, and
       "split from the flat paths" is circular, since flat paths need a
       tile laid out with the split. With the top's 133 MHz shares the tile
       keeps 2.44 ns at the node inputs, 1.94 ns at targets, results and
       reset, and 0.94 ns at scan, and its result outputs miss by 0.11 ns.
     - major
     - The split is taken from release 1.2's routed layout timed flat at
       6.666 ns, which needs no grade tile, and is given in the plan (150 MHz
       grade, Partition budgets). The top's shares fell to 2.9, 4.25, 3.95,
       3.2 and 5.0 ns.
     - ``make g150-split``; sign-off of fpe_tile_150 with the split; flat
       timing of the grade (``make checks-150``)
   * - 43
     - The read's 0.64 ns covers only about 40 um of wire to a flop at the
       pins, and "share the SRAMs' last clock buffers" cannot be built: a
       macro and its 64 flops are 65 sinks against a fanout limit of 8.
     - minor
     - The plan keeps the capture flops fenced within 100 um of the DOUT
       pins on the balanced tree and gives the wire's cost by length; the
       read's slack is recorded at the grade's layout.
     - Sign-off's slack on fpe_top_150 (worst read +0.21 ns in the partial
       run)
   * - 44
     - 49.34 x 1.125 x 1.03 = 57.18 mW, so the tile's goal of 57.0 mW is
       only 2.7% above release 1.2's energy per interaction.
     - minor
     - The goal stays at 57.0 mW, as given, and the plan says that it is
       slightly tighter than 3%.
     - Sign-off's power goal on fpe_tile_150
   * - 45
     - Static drop scales with the current on an unchanged grid, by 1.125
       and up to 1.16 with the 3% allowance, so the shares of 1.0% and 2.0%
       hold only if release 1.2 stood at or below 0.86% and 1.73%.
     - minor
     - Release 1.2 read 0.70% at the top; the grade's drop is read at its
       own power.
     - Sign-off's ir check on both grade levels
   * - 46
     - The plan's own estimate, 33,468 synthesized cells plus 15%, gives
       38,488 cells a tile, above the locked 38,000 before any repair for
       6.666 ns.
     - minor
     - The sign-off limit counts the placed netlist, not the estimate; the
       grade's count is recorded.
     - Sign-off's size check on fpe_tile_150
   * - 47
     - The tile stands at 51.37% of its frozen core, and cells added for the
       faster clock move it further from 50%.
     - minor
     - Listed in signoff/pending with the grade's figure (51.84%) and its
       cause; the outline does not change.
     - ``make checks-150`` (the floorplan check with its listed miss)
   * - 48
     - The status lag bounds stand in ns at 7.5 ns. A lower bound written
       that way is too late at 6.666 ns, so a correct design fails a bench
       that holds it. The clocks' ratio is 1.50015, so a short bench sees
       about two sampling phases.
     - minor
     - The interface gives the bounds in cycles with each grade's value;
       the counter runs take them from the period, and a lag floor run with
       synchronizer jitter shows a change 46.8 ns after it at 6.666 ns.
     - ``make -f tools/bench.mk bench-eco1-grades`` with the copies that
       hold the other grade's bound
   * - 49
     - 24 ck_core cycles are 159.98 ns at 6.666 ns, so a minimum reset
       written in ck_core cycles alone may hold only 15 ck_fab edges.
     - minor
     - The interface states the minimum as 16 cycles of each clock, 160 ns
       at both grades, set by ck_fab.
     - ``doc/interface.rst``; the locked bench's reset lengths were not
       read against it

Review of the second base
=========================

Release 1.4's spare cells change the layout of both levels, so the revised
plan with its sections on the second base and the spare cells went through
a review of its own, against the requirements and the plan alone, with the
kit's Liberty, LEF and wire resistance and capacitance for the figures and
no layout result. The cases worked without a fault were the counts (384
spares and 128 ties in a tile, 1.02% of its cells), the ties (at most 8
loads, no timing arc, about 90 fF against the 0.3 pF limit), the leakage
(108 and 82 nW, against goals of 50 and 246 mW), the power of a clocked spare
flop (about 3.4 uW, the CLK pin at 2.75 fF), hold at the fast corner for a
spare flop fed from its own cluster (0.26 ns of margin with no delay cell),
the density that a cluster adds (4.4 points over its 60 um disk) and a new
flop on each clock (scan flops with reset stand in every cluster, ck_fab ones
beside the AHB-Lite registers and crossings).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 50
     - A nand2_1 driving 300 um of half Metal3, half Metal4 into a gate and
       a flop costs 0.46 ns more than no wire at the slow corner, and 600 um
       costs 0.86 ns, against the plan's 0.15 and 0.45 ns. A spare may also
       stand 160 um (top 180 um) from its group's median, not 100 um.
     - major
     - The plan now lets an x1 gate drive at most 200 um and puts the
       cluster's x8 buffer (0.19 ns at 300 um, 0.25 ns at 600 um from a
       nand2_1) on anything longer, and gives the 160 and 180 um.
     - A change is timed by sign-off on the changed layout; the trial's
       change is a pair of inverters on a slack net (runs/ record of the
       base)
   * - 51
     - The clock join takes the nearest leaf with a free slot whatever its
       gate. A flop that lands on a gated leaf is clocked only when that
       gate opens, and a leaf under a stage gate holds its 8 sinks.
     - major
     - The plan now joins a spare flop to a leaf of the same gate as the
       registers that the fix changes, or to an ungated leaf with the
       cluster's mux as the hold. The tree keeps no free slots on the
       leaves for spares; that stays open.
     - The equivalence check of a changed netlist against its RTL; not
       run, since no fix has been made
   * - 52
     - Splicing a spare flop into a chain takes three connections (SCD, the
       next flop's scan input, SCE off its tie onto scan_en), and a check
       that leaves every spare flop out by its name passes a clocked spare
       left off the chains.
     - major
     - The scan checks leave out only spare flops whose clock is still on a
       tie net; a clocked spare counts as any flop and must stand on a
       chain. The plan gives the three connections.
     - ``make checks-base2`` (scan shift and floorplan checks), and
       ``make scan-spare-bad``, in which the trace fails on the routed tile
       with one spare flop clocked and left off the chains
   * - 53
     - Eight top clusters of 540.7 um2 in the corridor bring its cells from
       72.2% to 75.0% of the frozen width, above the fences' 73%.
     - major
     - The top's clusters are smaller (16 spares and 6 ties, 430 um2), five
       of them stand in the corridor (2,150 um2, about 0.9 points), and
       none in the SRAM column or the rise lane. The corridor's 73% is the
       function's figure.
     - Global-route overflow of fpe_top_base2 (runs/ record of the base)
   * - 54
     - The fanout limit of 8 binds every net that a change taps, the reset
       and scan_en nets among them, not only clock leaves.
     - minor
     - A change takes such a signal behind the cluster's buffer; the plan
       says so.
     - Sign-off's electrical check on a changed layout
   * - 55
     - One more sink of 23 fF on a leaf makes it later by 14 ps behind a
       buf_8 and by 51 ps behind a buf_2 at the slow corner, up to half the
       top's 0.11 ns of skew.
     - minor
     - The plan gives the range and asks for a leaf behind an x4 or
       stronger driver where there is a choice.
     - Sign-off's clocks check (skew at port registers) on a changed layout
   * - 56
     - A new 600 um Metal3 wire on a spare's input reaches a ratio of 496
       against 200 where only Metal4 joins it to its driver, and metal alone
       adds no diode.
     - minor
     - The spare mix has no diode; a change keeps a Metal4 jumper within
       240 um of the gate. Listed as open.
     - Sign-off's antenna check on a changed layout (the trial's wires are
       short)
   * - 57
     - The timer reports a spare flop's tied CLK as an unclocked register
       pin (48 a tile, 30 in the top).
     - minor
     - Sign-off's constrained and clocks checks pass with them (whole runs
       of both base levels); the stage scripts' own endpoint checks run
       before the spares are placed.
     - Whole sign-off runs of fpe_tile_base2 and fpe_top_base2

Release 1.5: the core reset indication
======================================

The plan's section on release 1.5 went through a review of its own, against
the requirements and the plan alone, with timelines in ck_fab edges and the
plan's figures, and no tool run. It read the section's first revision, in
which STATUS.CORE_RESET and the ENABLE clear also took the synchronized
decision; the locked bench's runs then failed on CORE_RESET's timing after a
release, and the revision that was built keeps both on the indication itself
(rows 59 and 69). The cases worked without a fault were the indication rising
before, at and after a ck_fab edge (every bit of the copy, the events and the
launch see one synchronous decision), the overflow toggles at assertion and
release, the launch at E1 to E3 (one decision for the request, the dirty flag
and the snapshot), and a reset of ck_fab alone (the decision stands well
before the release, so no stale value can be read, and leaving the
synchronizer without a reset is the only choice that keeps it).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - The snapshot's asynchronous clear can spread over up to about 1 ns
       across the 46 copy inputs, not a flop's setup and hold, and release
       1.5 masks no event at E1 or E2, where release 1.4's raw level
       sometimes stopped the load at E1.
     - major
     - The plan states the window as the reset net's spread and the exposure
       at E1 and E2, and lists the hazard as open: a fix holds the snapshot
       through the core's reset, beyond the spares.
     - Not covered: a simulation without delays cannot show it, and no timing
       report of the spread was made. Listed in the README.
   * - 59
     - STATUS.CORE_RESET taken from the decision reads 1 one edge before the
       copy and ENABLE are cleared, and up to three edges later than the
       locked bench expects after a release.
     - major
     - CORE_RESET and the ENABLE clear keep the raw indication (single flop,
       single bit); only the decisions of several flops move.
     - The locked runs ``core_reset +start=core`` and ``reset_cross +seed=2
       +sync_jitter=2`` in the whole sign-off of fpe_top-eco2
   * - 60
     - The toggles of a core reset are masked with one ck_fab edge to spare
       only if the indication reaches the first stage within a period of the
       reset reaching the toggle flops, which the plan did not state.
     - minor
     - The plan states the condition; the indicator is a ck_fab register and
       its path to the first stage is timed (setup +8.0 ns at the slow
       corner).
     - ``make eco2-paths`` (first_stage), bench runs with late and early
       resolution (``indication_*`` with jitter seeds 2 and 3)
   * - 61
     - At the release the decision falls exactly two edges after the
       indication, so the core's first status round is usually masked; if the
       acknowledge needed a taken event, the handshake would stop.
     - major if so
     - The reference flop takes the toggle in every cycle, masked or not, so
       the acknowledge returns; the plan says so.
     - ``count_core_reset`` and ``reset_minimum`` (counts and status after
       the release), on the RTL and on the routed netlist
   * - 62
     - The plan gave no timing for the new short paths: the raw net into the
       first stage, the two scan links and the second stage.
     - minor
     - Measured: hold at the fast corner +0.475 ns (raw net to the first
       stage), +0.171 ns (first to second stage), +0.214 and +0.172 ns (scan
       links), no delay cell needed.
     - ``make eco2-paths``; sign-off's slack check in every mode
   * - 63
     - The joined leaf's wire length and its delay change were not given;
       its six sinks lose hold by as much.
     - minor
     - Measured: the leaf's wire grows to 206 um and its sinks' clock
       arrives 15 ps later at the slow corner and 5 ps at the fast.
     - ``make eco2-paths``; the skew figure of the whole sign-off
   * - 64
     - The read path of STATUS.CORE_RESET to HRDATA has a budget of about
       5.3 ns, not 10 ns, if it ran from the decision.
     - minor
     - Moot: CORE_RESET keeps the raw indication (row 59).
     - Sign-off's slack check
   * - 65
     - New wires on gates cannot be protected by a diode in a metal-only
       change; the 205 um decision wire lies near the plan's 240 um rule.
     - minor
     - The router's antenna check after the change found none, and sign-off's
       antenna check passes on the changed GDS.
     - 1_reconnect's antenna report; sign-off's antenna check
   * - 66
     - The spare list script fails on used spares, and the used flops keep
       spare names that equivalence must pair with the reference's.
     - minor
     - ``scripts/spare_list.py --used`` takes the change file and lists used
       and free spares; sign-off's equivalence pairs renamed registers.
     - ``make checks-eco2`` (spare list); sign-off's equiv and rtl checks
   * - 67
     - No check proved the change metal-only.
     - minor
     - Sign-off's frozen check keeps base layers, ports, pins, pin order and
       outline against release 1.4, with goals of no cell added, removed,
       resized or moved; ``make mask-diff`` lists the layers that differ.
     - Whole sign-off of fpe_top-eco2; ``make checks-eco2``
   * - 68
     - The constraints of the new endpoint at the first stage were not
       described.
     - minor
     - The first stage's D is a ck_fab path from the indicator's register,
       timed in every mode like any other; no exception names the moved pins.
     - Sign-off's constrained, exceptions and sdc checks
   * - 69
     - The Resets section still described release 1.4 after the change.
     - minor
     - The plan's Resets section says which uses follow the decision.
     - Reading the plan
   * - 70
     - The scan enable join was not checked to be a non-inverted branch of
       scan_en.
     - minor
     - Scan shift through every chain passes on the changed netlist, which
       fails if a flop does not shift.
     - ``make checks-eco2`` (scan-top on the routed netlist)

Release 1.6: the third base
===========================

The plan's section on release 1.6 went through a review against the
requirements, the plan and the interface alone, with worked arithmetic and no
tool run (a throwaway script checked the exponent claim at every boundary
2^k +- 2 and on 200,000 random magnitudes). It found sound: the tile's core
and the top's area, the scan flop's 14.5 um2, the 51 removed flops, the
percentages, the claim that exponent bit 6 equals bit 5 for every
displacement (0 or 111 to 143), the pipeline's lack of stalls, the select's
timing against the read data, B1's agreement with release 1.5 on every valid
node, and the snapshot's reads from E1 to E5 with a late decision.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 71
     - The top's window and the stage where it is judged were not stated; at
       the floorplan release 1.4's top stood at 52.7%, inside it.
     - major
     - The plan states both windows and their stages (the tile at the
       floorplan, the top after placement) and the aim of 53.5%, which the
       base misses by 0.1 point.
     - Floorplan checks of both base levels (``make checks-base3``)
   * - 72
     - The cell_area_um2 goals were ceilings on routed area and could pass a
       level outside its window.
     - major
     - The goals have both edges, and the plan says they stand in for the
       windows, which the floorplan checks judge on both sides. A level
       whose growth after the floorplan differs from release 1.4's could
       still pass a goal and miss its window; the checks would show it.
     - Sign-off's goals check; ``make checks-base3``
   * - 73
     - The tile's figures did not add up from 14.5 um2 a flop (570,734 against
       570,940 um2); the growth to sign-off was given as 25,000 um2.
     - minor
     - The figures are the floorplan check's (the swap uses some larger scan
       flops); the growth is 17,300 um2 to 612,690 um2.
     - Floorplan check of release 1.4's tile
   * - 74
     - "51 fewer flops clock each cycle" was wrong for rings.
     - minor
     - 15 fewer: the written entries and the output registers.
     - Reading the plan; sign-off's power (48.26 mW against 49.09 mW)
   * - 75
     - Comparison benches from drawn states of release 1.5 would fail on
       states that the base cannot hold.
     - minor
     - The benches draw only states that the base can reach (bit 6 equal to
       bit 5; release 1.5's other capture set drawn freely since it is not
       read) and also run from resets.
     - ``bench-tile-compare``, ``bench-line-compare``,
       ``bench-broadcast-compare`` and their faulty copies
   * - 76
     - The bank select's timing at a change of bank was not given.
     - minor
     - The plan gives the select (output_bank_q, registered with the read)
       and its timing.
     - Locked bench and release 1.2's runs (lists of 1 to 256 nodes
       alternating banks); the broadcast comparison's faulty copy with the
       select from read_bank fails
   * - 77
     - The bank multiplexers' data inputs cannot be tested by scan.
     - minor
     - Stated in the plan; no coverage figure was computed.
     - None (listed)
   * - 78
     - The per-channel gates' enable, load and effect on insertion were not
       given.
     - minor
     - The plan gives the enable (output_valid_q) and loads (64, 64, 64,
       16); insertion, skew and tree power on five draws stand in the run
       record.
     - Scratch draws 2 to 5, sign-off's clocks and power
   * - 79
     - A reset asserted within the reset tree's delay before a launch edge
       can load a snapshot from partly cleared sources.
     - minor
     - The plan shows that such a snapshot is never copied: its event comes
       at E4 or later, under the decision, and the next launch reloads it.
     - None by simulation (a zero-delay run cannot place t0 there); argument
       in the plan
   * - 80
     - The interface's row on reads during a reset and its speed grades
       paragraph did not match release 1.6.
     - minor
     - Both now point to the release 1.5 and 1.6 sections; the 150 MHz grade
       keeps release 1.2's RTL.
     - Reading the interface
   * - 81
     - Figures of the release 1.6 section named no run, and "three attempts"
       stood beside four rows.
     - minor
     - The section names the run record; the text counts synthesis apart
       from the three layout attempts.
     - Reading the plan
