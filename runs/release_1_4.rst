===========
Release 1.4
===========

Release 1.4 adds the second 133 MHz base (``fpe_tile_base2``,
``fpe_top_base2``) with spare cells, beside releases 1.1 to 1.3. Its flow,
scripts, configurations and recorded figures are in commit ``796c0dd``;
later commits change only documents and run records.

Release run
===========

``make -j3 signoff`` ran from a clean clone of ``796c0dd`` in a folder beside
the locked limits, with an empty build folder: 6,834 s, exit 0. It rebuilt
every level and gave:

* SIGNOFF PASS fpe_tile, 29 checks (49.34 mW, setup +0.468 ns, hold +0.105 ns)
* SIGNOFF PASS fpe_top (release 1.1), 31 checks (244.3 mW, +0.638, +0.097 ns)
* SIGNOFF PASS fpe_top-eco1, 32 checks (245.2 mW, +0.521, +0.090 ns)
* SIGNOFF PASS fpe_tile_150, 29 checks (54.96 mW, +0.189, +0.090 ns)
* SIGNOFF PASS fpe_top_150, 31 checks (273.0 mW, +0.103, +0.098 ns)
* SIGNOFF PASS fpe_tile_base2, 29 checks (49.09 mW, +0.562, +0.097 ns)
* SIGNOFF PASS fpe_top_base2, 32 checks (243.5 mW, +0.334, +0.105 ns,
  skew at its registers 0.107 ns, the frozen table against release 1.2's
  top)
* the metal-only trial's partial run (fpe_top-trial): frozen, equiv,
  routing, antenna, DRC and LVS passed

then, one at a time, the own checks: the four-state check, the scan shift
of every level's chains, flat timing of release 1.1's top, the ECO'd top, the
grade's top and the base's top (+0.461/+0.101 ns), the floorplan checks with
their listed misses, the grade's and the base's top abstracts equal to
release 1.2's, the spare lists, the scan trace failing on a clocked spare,
the global-route overflow check (no overflow at the base's levels), and the
four hand-offs ``build/handoff``, ``build/handoff_1_2``,
``build/handoff_150`` and ``build/handoff_1_4``, each SIGNED. The figures of
releases 1.1 to 1.3 equal those of their own release runs.

Earlier runs
============

* From a clean clone of ``9dfa4ff`` (the first layout of the base's top,
  with 1 and 5 tracks of global-route overflow) every whole sign-off and the
  trial passed, then make signoff stopped in the own checks (exit 2): under
  ``-j3`` the placed and the routed scan checks of release 1.1's top ran at
  once in ``build/checks/scan_top``, and one removed the other's chain
  lengths. ``c4c7982`` runs the own checks one at a time; in that build the
  checks and the four hand-offs then passed. ``signoff run --release``
  passed at fpe_tile_base2 (29) and at that layout's fpe_top_base2 (32).
* A run from a clean clone of ``72e484b`` (records after ``c4c7982``) was started and stopped by hand
  after six whole sign-offs had passed, once the lane's mends were ready.
* From a clean clone of ``7b3d8d9`` (the lane's mends) the six whole
  sign-offs before the base's top passed, and fpe_top_base2 passed 31 checks
  and failed ``record``: setup +0.334 ns against the recorded +0.567 ns of
  the earlier layout, beyond the record's 0.15 ns. ``796c0dd`` records the
  new layout's figures from that run (setup, hold, power, cell area, wire
  length), and the release run above followed.

``signoff run --release`` on fpe_top_base2 in the release run's build, with
an out folder of its own: SIGNOFF PASS with the release bars (32 checks).
It was not repeated on fpe_tile_base2, whose layout is the one that passed
it before (29 checks); ``make signoff-release`` runs both.

CI
==

``.ci/run`` on clean clones with an empty HOME and an empty build folder
passed in 1,205 s (``e6bdccf``), 1,161 s (``f997a5b``), 930 s (``a90f70b``)
and 1,267 s (``7b3d8d9``, beside a whole make signoff and a DRC run), with
the base's lock, design and bench, its tile to its views, its top to
placement, sign-off's early check on both and the faulty inputs of the
spare list and the overflow check. The runs beside sign-off runs took up to
67 s over the aim of 20 minutes.
