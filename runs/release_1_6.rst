===========
Release 1.6
===========

Release 1.6 is the third 133 MHz base (``fpe_tile_base3``,
``fpe_top_base3``), release 1.5's function with the snapshot held through a
core reset, laid out afresh inside both utilization windows
(``runs/base_3.rst``). Its sources, flow, configurations and records of the
working build's sign-off are in commit ``69ada54``; later commits change
documents and run records only.

Release run
===========

``make -j3 signoff`` ran from a clean clone of ``69ada54`` in a folder beside
the locked limits, with an empty build folder: 7,417 s, exit 0. It rebuilt
every level of releases 1.1 to 1.6 and gave:

* SIGNOFF PASS fpe_tile, 29 checks
* SIGNOFF PASS fpe_top (release 1.1), 31 checks
* SIGNOFF PASS fpe_top-eco1, 32 checks
* SIGNOFF PASS fpe_tile_150, 29 checks
* SIGNOFF PASS fpe_top_150, 31 checks
* SIGNOFF PASS fpe_tile_base2, 29 checks
* SIGNOFF PASS fpe_top_base2, 32 checks
* SIGNOFF PASS fpe_top-eco2, 33 checks
* SIGNOFF PASS fpe_tile_base3, 29 checks (setup +0.342 ns, hold +0.086 ns,
  48.26 mW, 594,733 um2 of cells, 31,835 synthesized cells; record check
  against ``runs/signoff.csv`` passed)
* SIGNOFF PASS fpe_top_base3, 32 checks (setup +0.608 ns, hold +0.111 ns,
  240.38 mW, 252,047 um2 of cells, 5,807 synthesized cells, frozen ports,
  pins, pin order and outline against release 1.2; record check passed)

then, one at a time, the own checks of every release, and for release 1.6
(``make checks-base3``): the floorplan checks (tile 49.89% at the floorplan,
top 53.6% after placement, both inside their windows), scan shift through
every chain of both routed netlists, the four-state check, flat timing with
both levels' extracted wires (func and capture +0.367 ns setup at the slow
corner and +0.101 ns hold at the fast corner; shift +5.748 and +0.102 ns),
the abstract equal to release 1.2's (327 pins, 658 shapes), the spare lists,
the global-route overflow check (the tile and the top's first global route
without overflow; 2 tracks after the tree, listed) and the base's 12 runs on
the routed netlists. The six hand-offs (``build/handoff``, ``handoff_1_2``,
``handoff_150``, ``handoff_1_4``, ``handoff_1_5``, ``handoff_1_6``) were each
SIGNED. Both base levels' DEF, netlist and GDS are byte-identical to those of
the working build that the whole runs of ``runs/base_3.rst`` signed off.

``signoff run --release`` then ran on both base levels in the same build, each
with an out folder of its own (``build/signoff_release/fpe_tile_base3`` and
``fpe_top_base3``): SIGNOFF PASS with the release bars at the tile (29
checks, 356 s) and at the top (32 checks, 321 s); excerpt in
``runs/release_1_6_signoff.txt``. Both note that the kit's extra DRC rules
were not run, since the release has over 10,000 cells.
``make signoff-release-1.6`` runs the same commands into sign-off's default
folders.

CI
==

``.ci/run`` on clean clones with an empty HOME and an empty build folder:

.. list-table::
   :header-rows: 1

   * - commit
     - CI content
     - time
   * - ``ae0509d``
     - every check of release 1.5 and the third base's
       (``check-base3``, ``early-base3``); idle machine
     - passed, 1,484 s
   * - ``8a056dd``
     - the grade's layout left out, the probes moved to ``make bench``;
       the working build ran the probes beside it for its first 225 s
     - passed, 1,249 s
   * - ``2d5688c``
     - the second base's layout left out as well; idle machine
     - passed, 1,222 s

The last is 22 s over the 20 minutes aimed at. The largest items are the
lock, design, bench, coverage and mutant checks of release 1.1's top (about
280 s), release 1.6's runs, faults and comparison benches (about 250 s), and
the stage-log check with the layouts it reads (about 130 s), timed in a
sequential run of the CI targets beside the release run. The probes over
jitter seeds 4 to 43 passed 120 of 120 each in ``make bench`` in the working
build (225 s for both). The release run's ``make signoff`` at ``69ada54``
predates their move into ``make bench``.
