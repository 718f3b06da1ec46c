=======================
fpe_tile clock tree
=======================

The tile is 627.84 um wide and 1,787.94 um tall, and ck_core enters at the
south edge, 201.6 um from the west corner. Of its 4,696 registers, 4,613 sit
behind 34 clock gates and 83 take ck_core directly (the valid, first and last
bits of each stage and the accumulators' control). A stage gate clocks one pipeline register, and because
the datapath climbs the tile, such a register spreads over much of its height.
For example, the 272 flops of ``g_stage_gate[2]`` cover 526 x 1,096 um and
the 194 of ``g_stage_gate[9]`` cover 595 x 677 um. The accumulators and their
gates sit at the south edge, beside the ports.

The tree of the route record (``fpe_tile_route``) had 1,351 cells in up to
28 levels and 1.95 ns of mean latency at the slow corner. Three things gave
most of that. The spacing of 100 um was below the tree builder's floor of 40
rows, which it raised to 151.2 um with a warning, so the tree had a cell
every 151.2 um of wire.

The tree's first branch stood at (308, 827) um, so the accumulators' clock
went 830 um up the tile and back again, and every other branch was padded to
match with chains of inverters of fanout 1. The clock gates also stayed
beside their enable logic, far from most of their registers.

Design
======

The new tree is built in ``flow/tile/7_cts.tcl`` in three steps.

#. Every clock gate is placed at the middle of the bounding box of the
   registers that it drives, and the cells are legalized again. A gate then
   reaches its farthest register with about half the wire, so its branch
   needs fewer levels.
#. The tree is built on ck_core as a whole, so that the builder balances the
   gated branches against the direct registers. Cells stand at most 375 um
   apart (derived below), leaves drive at most 8 pins (the kit's fanout
   limit), and the cells are the inverters and buffers of drive 4, 8 and 16.
   With the x2 cells in the list, the leaves' slew reached 115 ps at the
   slow corner against the tree's own aim of 93.6 ps.
#. The nets from the pin up to the tree's root, and the root's own, keep to
   Metal3 and Metal4, so that the trunk runs up the tile on Metal4.

The root now stands at (332, 763) um, 130 um south of the tile's middle,
where the builder balances the accumulators at the south edge against the
stages above. Three x8 inverters, at 68, 234 and 461 um up the tile, carry
the edge from the pin to it. The routed trunk nets lie 62% to 98% on Metal4:
ck_core 69 of 89 um, ``clknet_0_ck_core`` 167 of 270 um (it takes the jog
east), ``clknet_1_0_0_ck_core`` 226 of 231 um, ``clknet_2_0_0_ck_core`` 302
of 355 um, and the root's own net 638 of 737 um.

Cell spacing
------------

A stage is a cell driving a wire of length L into the next cell's input. Its
slew at the far end, from the 20% to the 80% point as Liberty measures it, is
about

   s(L) = s0 + ln 4 · [R (c L + Cin) + r L (c L / 2 + Cin)]

where R is the cell's output resistance, s0 its slew with no load, Cin the
next cell's input capacitance and r, c the wire's resistance and capacitance
per micron. R is the slope of the slow corner's transition table divided by
ln 4, for example (0.156 - 0.012) ns / 0.373 pF / 1.386 = 279 ohm for
sg13g2_inv_16.

.. list-table::
   :header-rows: 1

   * - cell (slow corner)
     - R (ohm)
     - s0 (ps)
     - Cin (fF)
   * - sg13g2_inv_8
     - 559
     - 11
     - 21.1
   * - sg13g2_inv_16
     - 279
     - 12
     - 41.1
   * - sg13g2_buf_16
     - 271
     - 22
     - 15.9

The wire values are the platform's per-layer figures in ``setRC.tcl``, which
the flow's estimates use: Metal3 1.543 ohm/um and 0.183 fF/um, Metal4
0.631 ohm/um and 0.166 fF/um. The technology LEF gives 0.103 ohm per square on
both (0.515 ohm/um at the 0.20 um width) and only the capacitance to ground,
so setRC is the more pessimistic source. Sign-off's slow corner adds 12% to
the capacitance, which is included. The limit is 100 ps at the slow corner,
a little above the tree's leaf aim and well inside sign-off's 150 ps at the
typical corner.

.. list-table::
   :header-rows: 1

   * - cell
     - L at 100 ps, half Metal3 and half Metal4 (um)
     - L at 100 ps, Metal4 alone (um)
   * - sg13g2_inv_8
     - 320
     - 380
   * - sg13g2_inv_16
     - 375
     - 490
   * - sg13g2_buf_16
     - 445
     - 560

The routed upper tree (the 247 clock nets that drive no register or clock
gate) lies 52% on Metal4, 45% on Metal3 and 3% on Metal2, so the mixed wire
is the right model. Of the strongest cells, the x16 inverter has the shortest span
because of its large input, so the spacing is 375 um. The extraction of the
routed trunk gave less than setRC (``clknet_2_0_0_ck_core``: 355 um, 172 ohm
and 39.2 fF at the typical corner, or 0.49 ohm/um and 0.11 fF/um), which
leaves margin. The fanout limit alone needs about six levels: 117 loads on
ck_core take three cells from the root, and up to 272 registers take two
below a gate.

Before and after
================

"Before" is the layout of the present flow, the one in ``fpe_tile_route``,
whose sign-off figures equal those of the last whole tile run. The latency
at each corner is report_clock_latency on the finished tile, with that
corner's Liberty and SPEF alone and the derates removed. The sign-off
figures come from the partial runs listed under Runs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tree cells (buffers and inverters)
     - 1,351
     - 914
   * - of which leaves
     - 688
     - 668
   * - levels from the pin to a register (builder's path depth)
     - 25 to 28
     - 11 to 13
   * - latency at the slow corner, min to max
     - 1.86 to 1.99 ns
     - 1.18 to 1.28 ns
   * - latency at the typical corner
     - 1.15 to 1.23 ns
     - 0.73 to 0.79 ns
   * - latency at the fast corner
     - 0.76 to 0.81 ns
     - 0.48 to 0.53 ns
   * - mean latency, slow, typical, fast (sign-off)
     - 1.949, 1.218, 0.815 ns
     - 1.255, 0.796, 0.542 ns
   * - clock skew (sign-off)
     - 0.122 ns
     - 0.092 ns
   * - port registers from the mean, slow (sign-off)
     - 0.067 ns
     - 0.046 ns
   * - worst clock pin slew at typical (sign-off)
     - 85.7 ps
     - 63.7 ps
   * - clock tree wire (builder's estimate)
     - 118,817 um
     - 112,838 um
   * - clock power, typical, workload test (sign-off)
     - 9.70 mW
     - 9.04 mW
   * - tile power, same run
     - 58.56 mW
     - 57.84 mW
   * - setup slack, slow corner (sign-off)
     - +0.401 ns
     - +0.486 ns
   * - hold slack, fast corner (sign-off)
     - +0.076 ns
     - +0.091 ns
   * - hold buffers added after the tree
     - 41
     - 91
   * - cell area without fill
     - 589,822 um²
     - 587,180 um²

The router's own report_power on the same layouts (typical corner, default
activity) gives 6.62 mW and 6.06 mW for the clock group. The worst setup path
is the same in both (nd_first to ``valid[0]``). The worst hold path moved
from nd_data[193] into ``eps2_0[1]`` to nd_data[63] into
``node_position[63]``, both from a node pin through its port buffer.

The tree's report (``reports/7_cts_tree.rpt``) before::

   Total number of Buffers Inserted: 1351.
   Total number of Sinks: 4696.
     sg13g2_buf_1: 16
     sg13g2_buf_16: 1
     sg13g2_buf_2: 7
     sg13g2_buf_4: 15
     sg13g2_buf_8: 34
     sg13g2_inv_1: 26
     sg13g2_inv_16: 3
     sg13g2_inv_2: 384
     sg13g2_inv_4: 693
     sg13g2_inv_8: 172

and after, with the lines that the script itself prints::

   clock gates: 34 placed at the middle of their registers
   trunk: 5 nets from ck_core to the root
   Total number of Buffers Inserted: 914.
   Total number of Sinks: 4696.
     sg13g2_buf_16: 12
     sg13g2_buf_4: 36
     sg13g2_buf_8: 29
     sg13g2_inv_16: 28
     sg13g2_inv_4: 663
     sg13g2_inv_8: 146

Runs
====

The tile was taken through sign-off's slack, electrical, clocks and power
checks and the top through its slack and clocks checks, each run with its
own output folder::

   signoff run signoff/fpe_tile.toml --only slack,electrical,clocks,power --out build/so_tile_cts
   signoff run signoff/fpe_top.toml --only slack,clocks --out build/so_top_cts

The top on the earlier views was built by the same flow in a separate build
folder from the saved views of the earlier tile, and judged through a copy of
the configuration that names those files.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - tile, before
     - PASS electrical 28 of 28, slack 63 of 63, power 3 of 3, clocks 15 of
       15; setup +0.40085 ns, hold +0.075634 ns, 58.558 mW
   * - tile, after
     - PASS electrical 28 of 28, slack 63 of 63, power 3 of 3, clocks 15 of
       15; setup +0.48556 ns, hold +0.091185 ns, 57.837 mW
   * - top on the tile's earlier views
     - PASS slack 60 of 60, clocks 24 of 24; setup +0.63724 ns, hold
       +0.065163 ns
   * - top on the new views (``make top-final``)
     - PASS slack 60 of 60, clocks 24 of 24; setup +0.46194 ns, hold
       +0.073971 ns

The sign-off line of the new tile's port skew reads::

   port_skew/func/slow_1p08V_125C/ck_core 0.046483 ns (at most 0.3), u_accum.g_shadow[1].position[6]$_DFF_P_/CLK at 1.302, mean 1.255; 0 of 980 port registers over

The top balances each tile's clock pin against the views' insertion delay as
before, and needed no change. Its ck_core tree reaches its own registers
about 1.06 ns sooner (sign-off's mean latency 4.190 ns before, 3.129 ns
after), with 1,066 cells against 1,040. Its worst setup path is of one kind
in both runs, from one of tile 3's scan outputs to its scan_out port in the
functional mode. The launch at the tile's pin now comes 1.37 ns earlier and
the required time, which counts from the top's mean clock arrival, 1.11 ns
earlier, a gain of 0.25 ns. The top's repair of the long wire lost 0.43 ns,
so the slack fell by 0.175 ns. The wire is now driven by a buf_2 with 0.52 pF
of load (0.92 ns) into a buf_1 (1.22 ns), 2.14 ns in all, against 1.71 ns
through three cells before. The top's flow reads +0.37 ns and +0.06 ns at
its finishing stage, against +0.35 and +0.05 ns before.

Trials not kept
===============

A trunk built by the project's script, first with its taps and then handed
to the tree builder with ``-clk_nets``, came out worse. In one call with the tap's net
and the 34 gated nets, each net got a tree of its own and the branches were
not balanced: at the slow corner, on placement estimates, the direct
registers had 1.01 ns of latency and the gated ones up to 1.98 ns. In two
calls, the gated nets first and then the tap, the builder counted the gates'
insertion and balanced, but in three tries the tree below the tap took
between 1.15 and 1.46 ns (its estimate) on top of 0.48 ns of trunk, against
1.16 to 1.23 ns from the pin for the whole tree above. It put x16 cells on
the gates' outputs, which the x1 gate drives slowly, and buffers rather than
inverters below the tap.

Replacing the tree's first three cells with x16 inverters on Metal4, up to
490 um apart, gained 20 ps at the slow corner and nothing at the typical
corner, and lost 10 ps at the fast corner. The cells carried the names of
their nets, which stopped the netlist reader of sign-off's power check
(``Cannot add cell `\clock_trunk_0' because a signal with the same name was
already created``). It was dropped rather than renamed, because it gained
nothing.

Without a cell list, at 375 um and more, the builder kept to the buffer
family alone, which by its own note adds 34% to the latency, and the tree
reached 1.65 to 2.02 ns (estimate). Without the x2 cells, spacings of 430
and 490 um gave estimates within 45 ps of the one at 375 um. With them,
300 um gave 100 ps more than 375 um.

Whole runs on the final netlist
===============================

The runs above used the RTL and the cell views of the time. With the closure's
other changes in (synthesis on the platform's cell views, accumulator
registers named for pairing), whole tile sign-off run 8 measured the kept tree
on the final tile, and whole top sign-off run 9 the top balanced to it. Both
gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - whole tile run 6, old tree
     - whole tile run 8, new tree
   * - mean latency at the port registers, slow / typical / fast
     - 1.949 / 1.218 / 0.815 ns
     - 1.367 / 0.876 / 0.602 ns
   * - clock skew, port register skew
     - 0.122 / 0.067 ns
     - 0.099 / 0.055 ns
   * - clock slew at the typical corner
     - 85.7 ps
     - 64.2 ps
   * - clock power, typical corner, workload
     - 9.70 mW
     - 9.44 mW
   * - setup / hold slack
     - +0.401 / +0.076 ns
     - +0.503 / +0.092 ns

The top's own registers see ck_core at 3.06 ns (slow), and its clocks check
passed on port skew in every mode. The not-run list below belongs to the
trials above; the whole runs have since covered it, and the pictures in
``runs/`` and the integration notes follow the new tree.

Not run
=======

* No whole sign-off ran at either level, so the checks that read the final
  netlist and the GDS (equiv, rtl, gatesim, structure, routing, drc, lvs, ir)
  have not seen the new tree. The flow's own router checks of the tile were
  clean (0 violations, 0 wiring faults, 0 antenna violations).
* The record check compares against ``runs/signoff.csv``, whose tile setup
  and hold figures and top hold figure differ from these by more than 2%.
* Flat timing across both levels, the CI targets and the top's electrical,
  power and drc checks were not run on the new views.
* The pictures in ``runs/`` were not drawn again.
* The tile's latency of 1.95 ns is still quoted in ``doc/integration.rst``
  and in a comment of the top's clock tree script.

Release 1.1
===========

The delay-line rings brought 48 entry gates and the control registers' gate,
so the tree now serves 83 gates and 4,717 registers. It was built again with
the same settings in ``flow/tile/7_cts.tcl``. Figures from that stage's log
and report and from whole tile sign-off run 9:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 8)
     - release 1.1 (run 9)
   * - clock gates
     - 34
     - 83
   * - tree cells
     - 914
     - 966 (704 x4, 122 x8 and 27 x16 inverters; 30 x4, 56 x8 and 27 x16
       buffers)
   * - leaf cells
     - not recorded
     - 693
   * - levels
     - 11 to 13
     - up to 14
   * - latency by the tree builder, slow corner
     - not recorded
     - 1.270 to 1.346 ns
   * - mean latency at the port registers, slow, typical, fast
     - 1.367, 0.876, 0.602 ns
     - 1.380, 0.880, 0.602 ns
   * - skew by sign-off
     - 0.099 ns
     - 0.102 ns
   * - clock power, typical corner
     - 9.44 mW
     - 7.19 mW

The clock power fell by 2.25 mW although the tree has 52 more cells, because
the leaves behind the 48 entry gates switch only when their entry is
written, once in 4 to 15 cycles.
