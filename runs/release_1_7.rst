===========
Release 1.7
===========

Release 1.7 mends the clean stop at both speed grades and lays out each
grade's top afresh beside its own tile: ``fpe_top_r17`` (133 MHz, release
1.6's function, with release 1.6's tile ``fpe_tile_base3``) and
``fpe_top_150_r17`` (150 MHz, the grade's function, with release 1.3's tile
``fpe_tile_150``). The tiles do not change.

Cause and mend
==============

Writing 0 to CTRL.ENABLE closed each stream port at its own boundary: the
node port opened with ``enable | in_list_next`` and the target port with
``enable | ~group_start_next``. Lists and groups pair in order, so when one
stream ran ahead, the stream behind closed at its boundary and never
delivered the partner that the accepted work waited for. With three lists
accepted and no group, both banks stayed full, the third list stayed half
taken and BUSY stayed 1; with a group of 33 targets accepted and no list,
the group's first pass never started.

``eco/r17_rtl.patch`` adds a registered 4-bit count of lists started less
groups started to ``fpe_top``. A list starts when the node port accepts its
first beat (``list_start`` from ``fpe_ingest``), a group when the target port
accepts its first target's first beat (``group_start`` from
``fpe_target_loader``). While the count is above 0 the target port stays open
at group boundaries, and while it is below 0 the node port stays open at list
boundaries. Where the streams are level the ports close as before. The ports
read the registered count, so the port behind opens one ck_core cycle after
the start that it answers. A first draft read the next count, which put a
path from one port's valid to the other port's ready flop: 1,500 um apart
on the top, it left +0.299 ns at 7.5 ns and +0.069 ns at 6.666 ns. An
assertion holds the count within -7 to 6, so it never wraps. Written with
``inside``, it failed at a count of 0 in every run of sign-off's Verilator
build, and it is written as two comparisons.

The patch applies to release 1.6's sources and to the grade's, whose
``fpe_ingest``, ``fpe_target_loader`` and ``fpe_top`` are the same files.
Synthesis adds 23 cells and 4 registers at 133 MHz (5,830 against 5,807 in
sign-off's count) and 28 cells and 4 registers in the grade (6,050), and the
equivalence check proves both netlists equal to the release's RTL.

Tests
=====

``eco/r17_tb.patch`` adds ``stop_nodes_ahead`` and ``stop_targets_ahead`` to
the bench (tb/README.rst, Release 1.7), with seeds 1 to 3, in the extra
bench of both tops. Results of ``make -f tools/bench.mk`` in the working
build:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``bench-r17``
     - every level run passes: 38 on the 133 MHz top at 7.5 ns, 26 on the
       grade's at 6.666 ns
   * - ``bench-r17-old``
     - the six new runs fail on release 1.6's RTL and on the grade's: "hang,
       no beat moved on any stream for 2000 cycles with ENABLE at 0. Node
       stream stuck in mid-list with 242 beats to take ... Target stream
       stuck at a group boundary with 24 beats to take ... 36 result beats of
       accepted work missing. STATUS 0000002a (BUSY 1, BANK0 2, BANK1 2)"
   * - ``bench-r17-bad``
     - ``stop_nodes_ahead`` fails with the target port never held open,
       ``stop_targets_ahead`` with the node port never held open
   * - ``bench-r17-netlist``
     - the six new runs pass on both routed tops with their tiles

Layout
======

The 133 MHz top first ran with release 1.6's settings. Its first global
route overflowed by 4 tracks: 3 in the rise lane at the top channel's mouth
(y 1,116 um) and at the column's top corner (y 1,231 um), where the read
data fill the lane, and 1 in the band. The lane then took a second extra
gcell (74.4 um, ``flow/top/r17.tcl``), with the corridor's fences at 82.1%,
the most that the frozen corridor leaves room for (a first try at 82%
needed 204.35 um of the 204.32 um).

.. list-table::
   :header-rows: 1

   * - 133 MHz top
     - release 1.6's settings
     - rise lane 74.4 um
   * - first global route
     - 4 tracks
     - none
   * - global route after the tree
     - 1 track
     - 3 tracks (Metal2, top channel's mouth)
   * - sign-off setup / hold
     - +0.211 / +0.089 ns
     - +0.526 / +0.088 ns
   * - worst setup path
     - tgt_valid to the pairing count
     - tile 3 to scan_out[15]

The grade's top keeps the grade's settings. Its first global route has no
overflow, and the one after the tree 5 tracks, 4 beside the node port's
pins at the notch's inner corner and 1 in the rise lane (release 1.3: 1 and
10). Both after-tree figures are listed in ``signoff/pending`` with their
bounds, and the detailed route leaves 0 violations at both grades.

Sign-off in the working build
=============================

Whole runs, one at a time, each with ``--record`` once for
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - fpe_top_base3 (1.6)
     - fpe_top_r17
     - fpe_top_150 (1.3)
     - fpe_top_150_r17
   * - setup, slow corner
     - +0.608 ns
     - +0.526 ns
     - +0.103 ns
     - +0.038 ns
   * - hold, fast corner
     - +0.111 ns
     - +0.088 ns
     - +0.098 ns
     - +0.103 ns
   * - power, typical corner, workload
     - 240.38 mW
     - 240.8 mW (goal 246)
     - 273.0 mW
     - 273.68 mW (goal 284)
   * - cell area
     - 252,047 um2
     - 251,801 um2 (goal 187,300 to 259,000)
     - 
     - 263,494 um2
   * - static IR drop, VDD
     - 0.68%
     - 0.68%
     - 0.78%
     - 0.78%
   * - line and branch coverage
     - 99.2%, 99.1%
     - 99.2%, 99.1%
     - 99.2%, 99.1%
     - 99.2%, 99.1%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The grade top's worst setup paths run from scan_in[11] and scan_in[14] into
tiles 2 and 3 in the functional mode (+0.038 and +0.094 ns): one input buffer
drives about 600 fF of wire to the far tile. The first draft's grade top had
the same path at -0.004 ns. No mend was tried. ``make checks-r17`` passed:
the floorplan checks (133 MHz top 53.7% after placement, 53.9% with the
spares; the grade's 54.4%, listed), scan shift through 19 chains on each
routed top, the four-state check, flat timing (+0.367 / +0.102 ns at 133
MHz, +0.207 / +0.101 ns at 6.666 ns), both abstracts equal to release 1.2's,
the overflow rows and the netlist runs.

Release run
===========

``make -j3 signoff`` ran from a clean clone of ``a9b37cb`` in a folder beside
the locked limits, with an empty build folder: 10,231 s, exit 0. It rebuilt
every level of releases 1.1 to 1.7 and gave twelve whole sign-offs, each
SIGNOFF PASS: fpe_tile (29 checks), fpe_top (31), fpe_top-eco1 (32),
fpe_tile_150 (29), fpe_top_150 (31), fpe_tile_base2 (29), fpe_top_base2 (32),
fpe_top-eco2 (33), fpe_tile_base3 (29), fpe_top_base3 (32), fpe_top_r17 (32:
setup +0.526 ns, hold +0.088 ns, 240.8 mW, record check passed) and
fpe_top_150_r17 (32: +0.038 ns, +0.103 ns, 273.68 mW, record check passed).
The own checks of every release passed, ``checks-r17`` among them with the
same figures as the working build, and the eight hand-offs were SIGNED,
``handoff_1_7`` (30 files) and ``handoff_150_1_7`` (28 files) among them. The
DEF and GDS of both release 1.7 tops and the DEF of both their tiles are
byte-identical to the working build's.

``make signoff-release-1.7`` then ran ``signoff run --release`` on both tops in
the same build, one at a time: SIGNOFF PASS for fpe_top_r17 and for
fpe_top_150_r17, 735 s in all (``runs/release_1_7_signoff.txt``).

Not run or unchecked
====================

* The clean-stop runs do not aim a list start at the cycle of a group
  boundary, reach pairing counts of +3 and -1 only, and drive neither a core
  reset during a stop nor ENABLE set again while a stream is behind.
* The grade top's scan_in paths keep +0.038 ns.
* The simulator's Verilator builds in ``tools/bench.mk`` passed every run
  with the ``inside`` assertion that sign-off's Verilator failed, so they do
  not stand in for sign-off's bench check.
