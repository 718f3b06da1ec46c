=====================================================
Synthesis on the platform's copies of the cell views
=====================================================

Synthesis and the equivalence check read the kit's cell and SRAM views
(revision 0.1.4), while the layout and sign-off read the flow platform's
copies (revision 0.1.3). The two differ in their timing tables, capacitance
ranges, footprints and SDF conditions, not in their cells. One trial pointed
synthesis, the equivalence check and the top's SRAM views at the platform's
copies and rebuilt everything with ``make all`` in a scratch build folder
(128 s, bench and equivalence included).

.. list-table::
   :header-rows: 1

   * - figure
     - kit's views (kept)
     - platform's views (trial)
   * - tile synthesis
     - 32,273 cells, 487,300 um2
     - 31,782 cells, 484,745 um2
   * - tile core
     - 471 rows
     - 469 rows
   * - top synthesis, own cells
     - 5,917 (5,905 by sign-off's count)
     - 6,397
   * - routed tile, the flow's setup and hold
     - +0.42 and +0.08 ns
     - +0.40 and +0.08 ns
   * - routed top, the flow's setup and hold
     - +0.60 and +0.02 ns
     - -0.54 ns (TNS -2.18 ns) and +0.03 ns

The top's failing paths run from a tile's rs_valid through the result
unloader's select logic to ``u_result_unloader/select_q``. On the way they
pass an inverter that synthesis shared from the sequencer's hierarchy
(``u_sequencer/_29_``): the sequencer is fenced in the corridor and the
unloader under tile 1, so the path crosses the corner region twice, with an
or3_1 (0.95 ns) and an inv_1 (1.25 ns) driving the long wires. Timing repair
after the clock tree reached only +0.01 ns against its margin of 0.2 ns, and
the global route estimate then read -1.24 ns. With the kit's views synthesis
maps the same logic without the shared inverter, and the path has 0.66 ns of
slack.

The trial was not kept. Sign-off times the final netlist with the platform's
views in any case, so the difference touches only what synthesis and
placement start from. The fence rule that lets a cell shared by two units
sit with the wrong one is a weakness of the top's placement script and is
listed.

Follow-up: the platform's views kept
====================================

Synthesis and the equivalence check now read the same cell views as the
layout and sign-off at both levels. Sign-off's timing scripts read the
platform's cell Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib``) and the
platform's technology, cell and SRAM LEF, and they time the SRAM with a copy
of the platform's Liberty in which A_DOUT's max_capacitance, written there as
6.4e-14 pF, reads 0.064 pF. That copy equals the kit's SRAM Liberty, so
synthesis, the equivalence check and the top's layout keep the kit's SRAM
views and take the cells and the LEF from the platform. The trial had read
the platform's SRAM Liberty as it stands, and held to that limit synthesis
added 478 inverters, many of them behind the read data outputs. That accounts
for its 6,397 cells: with the kit's SRAM Liberty the same synthesis gives
5,922.

Cause
-----

The trial's clock tree stage report shows how the gate came to be shared. On
the platform's views synthesis ends the unloader's pass_done in an or3 and an
inverter, and the sequencer inverts pass_done once more (``u_sequencer/_29_``)
for its count of outstanding passes. On the kit's views the unloader ends in
a nor3 and the sequencer reads pass_done through a nand3b, so there is no
inverter. The netlist itself shares nothing between the two modules. Timing
repair after the clock tree then took pass_done and its inverters as one tree
and handed its loads round. ``u_sequencer/_29_`` came to drive the unloader's
select logic from the or3, and an inverter that the repair added
(``u_result_unloader/rebuffer7685``) took over the sequencer's load::

   0.952    8.624 v u_result_unloader/_0379_/X (sg13g2_or3_1)
   1.251    9.876 ^ u_sequencer/_29_/Y (sg13g2_inv_1)
   0.300   10.176 v u_result_unloader/_0387_/Y (sg13g2_nor2_1)

   0.893    9.517 ^ u_result_unloader/_0386_/Y (sg13g2_inv_2)
   0.227    9.744 v u_result_unloader/rebuffer7685/Y (sg13g2_inv_1)
   0.201    9.945 ^ u_sequencer/_30_/Y (sg13g2_a22oi_1)

The fences claim cells by module name, so the inverter stayed in the list
control's fence in the corridor while it drove logic under tile 1. The cell
was therefore shared by the layout's repair, not by synthesis, and the fence
rule left the top open to it.

With the present flow scripts the repair did not hand pass_done's loads round
on either SRAM Liberty (setup +0.72 ns at the second global route with the
kit's, +0.58 ns with the platform's), so the trial's -0.54 ns could not be
reproduced and the fix below cannot be shown on that path.

Fix
---

Synthesis keeps every module of the top with its RTL ports and builds each
in place (``tools/synth.tcl``). Before, kept modules gained ports, so that one
tie cell of the top fed the SRAM wrappers, the reset synchronizers and the
broadcast, and one multiplexer of the top served all four tile reset
synchronizers. Now no synthesized cell serves two modules, and the top has
218 cells fewer, most of them buffers of the shared tie nets (the fence
script removes 26 buffers from constant nets, against 275 before).

The fence script of the top's global placement (``flow/top/5_global_place.tcl``)
places a shared cell deliberately. Where a gate's loads, counted through its
buffers and inverters, lie in several fences, the gate moves to the fence
that holds more than half of them, or leaves its fence if none does, and the
fenced repeaters of that tree join their driver's fence, or none. A query
counts the cells that this rule moves, applies it until nothing moves, and
stops the stage if any cell is left:

.. code-block:: text

   shared cell u_sequencer/_29_ (sg13g2_inv_1): fence unloader
   shared cell u_ingest/_0865_ (sg13g2_nand2_1): fence none
   cells shared between fences: 128 found, 128 moved, 0 left

Besides the sequencer's inverter, the 127 other cells are the select lines of
the ingest's slot multiplexers and their buffers, which serve all four lanes
and had stood in the lanes' fences. They now stand free. On the trial's netlist the query finds
133 cells, ``u_sequencer/_29_`` among them. A copy of the stage with the rule
left out stopped with ``fences: 128 cells still serve another fence``.

Results
-------

The main build is the layout behind sign-off runs 6 (tile) and 7 (top), on
the kit's views. The middle column is a run on the platform's views with the
top's synthesis and fences as before, and the last column the run with the
fix. The flow's figures are the worst setup and hold that each stage's log
reports.

.. list-table::
   :header-rows: 1

   * - figure
     - main build, kit's views
     - platform's views, no fix
     - platform's views, fix
   * - tile synthesis
     - 32,273 cells, 487,300 um2
     - 31,782 cells, 484,745 um2
     - 31,782 cells, 484,745 um2
   * - tile utilization at the floorplan
     - 50.0%
     - 49.8%
     - 49.8%
   * - tile routed, the flow's setup and hold
     - +0.42 and +0.08 ns
     - +0.13 and +0.06 ns
     - +0.13 and +0.06 ns
   * - tile sign-off, setup and hold
     - +0.401 and +0.076 ns
     - not run
     - +0.013 and +0.076 ns
   * - top synthesis, own cells
     - 5,917 cells, 900,136 um2
     - 5,922 cells, 900,161 um2
     - 5,704 cells, 898,555 um2
   * - top at global route before the clock tree, setup
     - +1.15 ns
     - +1.18 ns
     - +1.32 ns
   * - top at global route after the clock tree
     - +0.52 and +0.05 ns
     - +0.72 and +0.09 ns
     - +0.62 and +0.10 ns
   * - top routed, the flow's setup and hold
     - +0.53 and +0.04 ns
     - +0.61 and +0.05 ns
     - +0.78 and +0.06 ns
   * - top sign-off, setup and hold
     - +0.478 and +0.038 ns
     - not run
     - +0.763 and +0.051 ns

Sign-off's figures of the fix come from ``signoff run ... --only
slack,electrical`` on each level, tile first, and both ended in SIGNOFF
PARTIAL with every item of both checks passed. The top's select_q paths now
have +1.91 ns at sign-off (+1.19 ns in the main build).

The tile lost most of its setup margin. Its worst path runs from nd_first to
the enable of the first stage's clock gate, with +0.013 ns at sign-off
against +0.698 ns on the same endpoint in the main build. In the routed tile
the third gate of that path (a nand2_2) drives 0.125 pF to its four loads,
where the main build's nand2_1 drives 0.014 pF, and the gate's clock arrives
0.80 ns before the registers' mean. The tile's placement and clock tree
stages set both, and neither was changed here.

Sign-off's logic checks (rtl, structure and equiv, run with ``--only`` at
each level) pass as well, so the register pairing by name holds with the
modules built in place. The floorplan checks (``make tile-check``,
``make top-check``) and the flow's equivalence checks (``make equiv-tile
equiv-top equiv-tile-placed``) were run and pass. Not run: the whole sign-off
of either level, the bench, flat timing, the early checks, the four-state and
scan checks and the hand-off views.
