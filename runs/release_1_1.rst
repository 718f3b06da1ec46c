===========
Release 1.1
===========

Release 1.1 is the power recovery of the tile (``runs/fpe_tile_power.rst``).
Its RTL and flow are commit ``7afb307``. The release run rebuilt both levels
from a clean clone of commit ``e9c6b76``, which adds only records and
documents to ``7afb307``, in a folder beside the locked limits and with an
empty build folder, and ran ``make signoff``. It took 1,881 s on 15 cores and
ended with exit code 0. Then ``signoff run --release`` ran at each level in
the same clone. ``signoff/pending`` holds two rows, both under keys of the
project's own checks (the tile's floorplan utilization and tile mutant 101),
which the release bars leave to the project.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``make signoff``, whole sign-off of fpe_tile
     - SIGNOFF PASS, 29 checks passed
     - setup +0.468 ns, hold +0.105 ns, 49.34 mW (goal at most 50.0),
       33,468 synthesized cells
   * - ``make signoff``, whole sign-off of fpe_top
     - SIGNOFF PASS, 31 checks passed
     - setup +0.638 ns, hold +0.097 ns, 244.32 mW (goal at most 246),
       5,692 synthesized cells
   * - ``make signoff``, four-state check
     - PASS
     - 1,739 samples, none unknown
   * - ``make signoff``, scan checks, placed and routed
     - PASS
     - tile 4 chains; top 19 chains, every chain as reset by each reset port
   * - ``make signoff``, flat timing
     - PASS
     - setup +0.619 ns, hold +0.090 ns, every mode
   * - ``make signoff``, hand-off
     - SIGNED
     - 28 files, commit ``e9c6b76``
   * - ``signoff run signoff/fpe_tile.toml --release``
     - SIGNOFF PASS, 29 checks passed
     - the same figures
   * - ``signoff run signoff/fpe_top.toml --release``
     - SIGNOFF PASS, 31 checks passed
     - the same figures

Every figure equals that of the working build's whole runs (tile run 9, top
run 10, ``runs/fpe_tile_signoff.txt`` and ``runs/fpe_top_signoff.txt``), since
the flow repeats exactly at a fixed thread count.

CI
==

``.ci/run`` on a clean clone of ``e9c6b76`` with an empty HOME and an empty
build folder passed in 621 s (``make ci``, the delay line's unit bench and
its two faulty copies included).
