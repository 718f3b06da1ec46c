===========
Release 1.4
===========

Release 1.4 adds the second 133 MHz base (``fpe_tile_base2``,
``fpe_top_base2``) with spare cells, beside releases 1.1 to 1.3. Its flow,
scripts and configurations are in commit ``9dfa4ff``, and the own checks'
order in make signoff in ``c4c7982``; later commits change only documents and
run records.

``make -j3 signoff`` ran from a clean clone of ``9dfa4ff`` in a folder beside
the locked limits, with an empty build folder: 6,682 s, exit 2. It rebuilt
every level and gave:

* SIGNOFF PASS fpe_tile, 29 checks (49.34 mW, setup +0.468 ns, hold +0.105 ns)
* SIGNOFF PASS fpe_top (release 1.1), 31 checks (244.3 mW, +0.638, +0.097 ns)
* SIGNOFF PASS fpe_top-eco1, 32 checks (245.2 mW, +0.521, +0.090 ns)
* SIGNOFF PASS fpe_tile_150, 29 checks (54.96 mW, +0.189, +0.090 ns)
* SIGNOFF PASS fpe_top_150, 31 checks (273.0 mW, +0.103, +0.098 ns)
* SIGNOFF PASS fpe_tile_base2, 29 checks (49.09 mW, +0.562, +0.097 ns)
* SIGNOFF PASS fpe_top_base2, 32 checks (243.9 mW, +0.567, +0.103 ns,
  skew at its registers 0.114 ns, the frozen table against release 1.2's
  top)
* the metal-only trial's partial run (fpe_top-trial): frozen, equiv,
  routing, antenna, DRC and LVS passed

The figures of releases 1.1 to 1.3 equal those of their own release runs.
Then the own checks stopped: under ``-j3`` the placed and the routed scan
checks of release 1.1's top ran at once in ``build/checks/scan_top``, and one
removed the other's chain lengths (``awk: cannot open
"build/checks/scan_top/lengths.txt"``). The same make line had passed at
release 1.3 by the order in which the jobs happened to run. ``c4c7982`` runs
the own checks one at a time. In the same build, with ``c4c7982`` pulled, the
rest of make signoff's steps ran in its order, exit 0: the four-state
check, the scan shift of every level's chains, flat timing of release 1.1's
top, the ECO'd top, the grade's top and the base's top (+0.505/+0.098 ns),
the floorplan checks with their listed misses, the grade's and the base's top
abstracts equal to release 1.2's, the spare lists, the scan trace failing on
a clocked spare, the global-route overflow check with its two listed misses,
and the four hand-offs ``build/handoff``, ``build/handoff_1_2``,
``build/handoff_150`` and ``build/handoff_1_4``, each SIGNED.

So make signoff from a clean checkout did not exit 0 from start to end at
one commit: every whole sign-off passed at ``9dfa4ff``, and the checks and
hand-offs passed in the same build after the fix. A whole second run from a
clean clone of ``c4c7982`` (about 112 minutes) did not fit in the session
and was not made.

``signoff run --release``: fpe_tile_base2 SIGNOFF PASS with the release bars
(29 checks) on the working build, whose tile is the same layout (the same
figures); fpe_top_base2 SIGNOFF PASS with the release bars (32 checks) in the clean
clone's build, with an out folder of its own so that the hand-off's report
stayed. The release runs of the other
configurations were not repeated.

``.ci/run`` on clean clones with an empty HOME and an empty build folder
passed in 1,205 s (``e6bdccf``), 1,161 s (``f997a5b``) and 930 s
(``a90f70b``, the last record commit), with the base's
lock, design and bench, its tile to its views, its top to placement,
sign-off's early check on both and the faulty inputs of the spare list and
the overflow check; the first two ran beside sign-off runs and took 3 to 4
minutes over the aim of 20 minutes.
