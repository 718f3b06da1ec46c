===========
Release 1.0
===========

The release run rebuilt both levels from a clean clone of commit ``7795659``
with an empty build folder and ran ``make signoff``: synthesis, equivalence
and the testbench, both levels to GDS, the whole sign-off of the tile and
then of the top, the four-state check, the scan checks on the placed and on
the routed netlists, flat timing, and the hand-off. It took 1,466 s and
ended with exit code 0. Then ``signoff run --release`` ran at each level in
the same clone, since ``signoff/pending`` is empty.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``make signoff``, whole sign-off of fpe_tile
     - SIGNOFF PASS, 28 checks passed
     - setup +0.503 ns, hold +0.092 ns, 58.22 mW, 31,782 synthesized cells
   * - ``make signoff``, whole sign-off of fpe_top
     - SIGNOFF PASS, 30 checks passed
     - setup +0.503 ns, hold +0.106 ns, 278.62 mW, 5,692 synthesized cells
   * - ``make signoff``, four-state check
     - PASS
     - 1,739 samples, none unknown
   * - ``make signoff``, scan checks, placed and routed
     - PASS
     - tile 4 chains; top 19 chains, every chain as reset by each reset port
   * - ``make signoff``, flat timing
     - PASS
     - setup +0.466 ns, hold +0.100 ns, every mode
   * - ``make signoff``, hand-off
     - SIGNED
     - 28 files, both levels signed off on exactly these files
   * - ``signoff run signoff/fpe_tile.toml --release``
     - SIGNOFF PASS, 29 checks passed, lock among them
     -
   * - ``signoff run signoff/fpe_top.toml --release``
     - SIGNOFF PASS, 31 checks passed, lock among them
     -

Every figure equals the one of the whole runs in the working build (tile
whole run 8, top whole run 9), so the layouts were rebuilt the same from the
committed files.

What was not run
================

In the clone the lock check had nothing to compare with, because the locked
limits stand beside the project's own folder and the clone stood elsewhere,
so ``make signoff`` reports it as not applicable at both levels. The
``--release`` runs were made after the clone was moved beside them, and
their lock check passed.

``make handoff-bad`` and the floorplan checks' bad inputs are not part of
``make signoff``. They ran in the working build on the same layouts and
rejected every faulty input.
