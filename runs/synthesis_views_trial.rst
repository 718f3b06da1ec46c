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
