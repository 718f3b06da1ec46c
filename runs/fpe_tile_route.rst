=====================================
fpe_tile clock tree, routing and GDS
=====================================

These runs take the placed tile through the clock tree, global and detailed
routing and the finishing stage to a GDS, and then through sign-off. The stages
are scripts in ``flow/tile`` that ``make tile-route`` runs after detailed
placement, each reading the database of the one before.

The stages
==========

``7_cts`` puts a buffer on every port that switches, builds the clock tree
for ck_core with at most 8 sinks on any net (the kit's fanout limit holds on
clocks too) and a skew bound of 120 ps, reads the constraints again with the
tree built so that the port delays count from the mean clock arrival, and
repairs slew, load and fanout, setup and then hold with a margin of 50 ps,
with the slow (slow_1p08V_125C) and fast (fast_1p32V_m40C) libraries loaded
together. It then checks that scan_en reaches its loads through a buffer tree
with no net above a fanout of 8. ``8_global_route`` routes on Metal2 to
Metal4 and repairs antennas. ``9_detail_route`` routes in detail with the
router's checker and the antenna check after it. ``10_finish`` fills the rows
with plain fill cells, connects the supplies, checks the routes again, and
writes ``10_finish.odb`` and the hand-off views ``fpe_tile.def``,
``fpe_tile.v`` (the routed netlist with scan), ``fpe_tile.gds`` (merged with
the kit's cell GDS by the router), ``fpe_tile.lef`` and one SPEF per corner.
The sign-off configuration and the top's macro entry name this DEF and GDS. ``make tile-views`` writes the
three timing views from the routed tile, one session and one corner each.

The kit's extraction rules are nominal. The finishing stage and the views take
12% more capacitance at the slow corner and 12% less at the fast one, which is
how sign-off reads them, so the flow's last slack foretells sign-off's.

Runs
====

Runs 1 to 3 are on the netlist of the earlier synthesis (33,850 cells), run 4
on the netlist synthesized from the present RTL (32,273 cells). Each run
reached ``10_finish``. WNS, TNS and hold are the flow's figures at the end of
``10_finish`` (the worst over the slow and fast corners, under the
constraints of the layout), and the sign-off figures follow in brackets where
sign-off ran. Overflow is the global router's count of tracks over the adjusted
capacity. DRC is the router's checker on the filled tile, and area is the
cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um²)
   * - 1
     - first pass, Metal2 adjusted by 0.65
     - +0.36
     - 0
     - +0.04
     - 4 tracks on 4 edges
     - 0
     - 600,904
   * - 2
     - a buffer on every port
     - +0.28
     - 0
     - +0.03
     - 127 tracks on 73 edges
     - 0
     - 598,790
   * - 3
     - Metal2 adjusted by 0.30
     - +0.31 (+0.381)
     - 0
     - +0.03 (+0.029)
     - 2 tracks on 2 edges
     - 0
     - 598,790
   * - 4
     - netlist of the present RTL
     - +0.44 (+0.501)
     - 0
     - +0.04 (+0.027)
     - 8 tracks on 8 edges
     - 0
     - 588,767

Each stage takes seconds on 4 threads. Run 4 took 45 s from the synthesized
netlist through the views, the pictures and the floorplan check, of which the
detailed route was 2.6 s.

Port buffers
------------

Sign-off wants a buffer or pad at each port that switches, and the placed tile
had its stream registers and scan flops straight on the pins. Run 2 added
``buffer_ports`` ahead of the clock tree, which put 251 input and 71 output
buffers at the pins (run 4). scan_mode is held constant and gets none, and the
clock's buffer is the root of its tree. The worst setup slack fell from +0.36
to +0.28 ns. The input buffers also delay the short paths from the pins to the
input registers, so hold repair added 68 buffers in run 2, where run 1 needed
249.

Metal2 adjustment
-----------------

With a buffer on every pin, the global route of run 2 overflowed 127 tracks on
73 gcell edges. The congestion report put them on vertical edges in the band
of input registers under the node pins, from about 230 to 430 um along the
south edge. Metal2 there had lost
65% of its capacity to the adjustment, which is meant to keep the detailed
router out of crowded Metal2 rows. Run 3 kept the adjustments of Metal3 and
Metal4 at 0.15 and set Metal2 to 0.30. The overflow fell to 2 tracks, and the
detailed route took the same 2.6 s with no violation, so nothing was lost for
it.

Run 4 and sign-off
==================

The netlist of run 4 comes from the RTL that the design description now lists.
The tile in run 4 has these figures, from sign-off's report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 627.84 x 1,787.94 um
   * - placed cells (no fill), of which clock tree
     - 36,255, 1,351
   * - cell area, utilization
     - 588,767 um², 53.0%
   * - fill cells
     - 53,672
   * - wire, vias
     - 1,491,876 um (Metal2 448,141, Metal3 570,974, Metal4 472,761), 257,976
   * - clock latency, skew, slew at typical
     - 1.948 ns, 0.120 ns, 86 ps
   * - port register skew from the mean
     - 0.068 ns
   * - setup, hold (worst of every mode and corner)
     - +0.501 ns, +0.027 ns

The tree has 1,351 buffers in up to 28 levels, 688 of them leaves, with a
latency of 1.85 to 1.91 ns at the slow corner. Slack is met in every mode and
corner with no path failing, so no timing path needed a fix. The worst setup
path (+0.501 ns, slow corner) runs from node_position[4] through the
displacement and its conversion to BF16 into u_displace.displacement[4]. The
worst hold paths (+0.027 ns, fast corner) run from the node pins through their
port buffers into the input registers (nd_data[193] to eps2_0[1], and
nd_data[206] to eps2_0[14]).

The last whole sign-off run, on this layout, passed 24 checks: lock, design,
size, equiv, crossings, placement, grid, routing, antenna, drc (the kit's main
and extra rules, 862 of them), lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, bench, coverage, gatesim, power
(43.8 mW at the typical corner on the workload test) and ir (0.064% on VDD and
0.076% on VSS, against the tile's 1.0%). These failed:

* rtl. 384 registers of the accumulators and result slots pair with none
  (``u_accum.accumulator[170]`` in the RTL against
  ``u_accum.accumulator[0][10]`` in the netlist), and 65 outputs and 6
  registers behind them differ. The synthesized netlist is proved equal to the
  RTL by the flow's equivalence check, and the final netlist equal to that one
  by sign-off's equiv.
* mutants. 21 of 30 mutants over all modules were caught (70%, at least 85%),
  and 19 of 20 in control logic (95%). Most survivors lie in the BF16 special
  cases (zero, overflow, underflow and sticky bits), one in a carry of the
  accumulator's adder.
* structure. scan_mode is an input that the tile never reads.
* record. There is no recorded row for the tile yet.

Two earlier whole runs could not run every check. The run on the layout of
run 3 stopped at an RTL file that the design description still named after it
was removed, and the first run on run 4 found no SRAM macro in the tile's
configuration for the top's bench. Both have since been mended in the
configuration and the description. Those two runs read the DEF and GDS under
their stage names (``10_finish.def``, ``10_finish.gds``). The finishing stage
now writes them under the hand-off names that the configuration and the top's
macro entry give, and the last whole run read them there.

Open
====

* Pin shapes stay on the kit's pin purpose (datatype 2) with labels on
  datatype 25, which is what the kit's pin rules and sign-off's extraction
  read. Datatype 20 is the kit's mask purpose, so no pin is copied there.
* Hold at the fast corner has 27 ps to spare at the node pins, less than the
  50 ps that the repair aimed at on placement estimates.
* The global route still overflows by 8 tracks near the node pins, with free
  tracks on every edge, and the detailed route is clean.
* The views now carry the tree's insertion delay, 1.95 ns at the slow corner,
  which the top's clock tree has to balance against.
