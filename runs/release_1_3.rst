===========
Release 1.3
===========

Release 1.3 adds the 150 MHz grade (``fpe_tile_150``, ``fpe_top_150``) beside
releases 1.1 and 1.2. Its flow, constraints and configurations are in commit
``04f9336``; later commits change only documents and run records.

``make -j3 signoff`` ran from a clean clone of ``15585b2`` in a folder beside
the locked limits, with an empty build folder: 111 min, exit 2. It rebuilt
release 1.1, release 1.2's ECO and the grade and gave:

* SIGNOFF PASS fpe_tile, 29 checks (49.34 mW, setup +0.468 ns, hold +0.105 ns)
* SIGNOFF PASS fpe_top (release 1.1), 31 checks (244.3 mW, +0.638 ns,
  +0.097 ns)
* SIGNOFF PASS fpe_top-eco1, 32 checks (245.2 mW, +0.521 ns, +0.090 ns),
  with the tile_specials run in its extra bench
* SIGNOFF PASS fpe_tile_150, 29 checks (54.96 mW, +0.189 ns, +0.090 ns)
* SIGNOFF PASS fpe_top_150, 31 checks (273.0 mW, +0.103 ns, +0.098 ns)
* the four-state check, the scan shift of every level's chains and flat
  timing of release 1.1's top (+0.619 ns), the ECO'd top (+0.467 ns) and the
  grade's top (+0.161/+0.100 ns): PASS; the grade's floorplan checks with
  their two listed misses; the grade top's abstract equal to release 1.2's
* ``build/handoff`` and ``build/handoff_1_2``: SIGNED

Two faults of that commit's make files showed. The own checks' second make
ran the whole sign-off of release 1.1's tile and top a second time, both
again SIGNOFF PASS (fixed in ``7a8cae3``). The grade's hand-off then stopped:
its second make lacked the grade's layout settings, took the grade's stages
as out of date and stopped in the top's floorplan, before any database was
written (fixed in ``04f9336``). In the same build, with ``04f9336`` pulled,
``make handoff-150`` reran the grade's layout stages whose stamps the failed
make had rewritten, came out with the same GDS and DEF that the whole runs
had judged, and gave SIGNED (``build/handoff_150``). The figures equal those
of the working build's whole runs.

``make signoff-release`` then ran ``signoff run --release`` in the same build,
one whole run at a time, in 28 min: SIGNOFF PASS with the release bars at
fpe_tile_150 (29 checks), fpe_top_150 (31), fpe_tile (29) and fpe_top-eco1
(32), the last two being release 1.2's configurations, on which it had not
been run at release 1.2. Each run notes that the kit's extra DRC rules were
not run, since the design has over 10,000 cells.

``.ci/run`` on a clean clone of ``7a8cae3`` with an empty HOME and an empty
build folder passed in 987 s, and on ``d7f06c8`` in 974 s, each with the
grade's lock, design and bench, its tile to its views, its top to placement
and sign-off's early check on both.
