===========
Release 1.2
===========

Release 1.2 is release 1.1 with the INTERACTIONS register, made as an ECO on
release 1.1's routed top (``fpe_top_eco1``). Its RTL patches, bench patches,
ECO flow and configuration are in commit ``db32033``; later commits change
only documents and run records.

``make signoff`` ran from a clean clone of ``db32033`` in a folder beside the
locked limits, with an empty build folder: 43 min 12 s, exit 0. It rebuilt
release 1.1 and the ECO and gave:

* SIGNOFF PASS fpe_tile, 29 checks (49.34 mW, setup +0.468 ns, hold +0.105 ns)
* SIGNOFF PASS fpe_top (release 1.1, the ECO's start), 31 checks
  (244.3 mW, +0.638 ns, +0.097 ns)
* SIGNOFF PASS fpe_top-eco1, 32 checks (245.2 mW, +0.521 ns, +0.090 ns;
  cells moved 0, added 523, removed 72, nets rerouted 994)
* the four-state check, the scan shift of both tops and flat timing of both
  tops: PASS
* ``build/handoff`` (release 1.1) and ``build/handoff_1_2`` (the ECO'd top
  with release 1.1's tile): SIGNED

The figures equal those of the working build's whole runs. ``.ci/run`` on a
clean clone of ``db32033`` with an empty HOME and an empty build folder
passed in 671 s, with the ECO configuration's lock, design and bench and the
counter's runs and faulty copies. ``signoff run --release`` was not run for
release 1.2.
