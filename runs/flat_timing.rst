==========================
Flat timing across levels
==========================

``make flat-timing`` links the top flat with the four tiles as their routed
netlists, reads the top's parasitics and each tile's under its instance, and
times each mode at the slow corner for setup and the fast corner for hold,
one session each. The parasitics are the flows' own extraction with
capacitance scaled by 12% up and down, not sign-off's.

The first run on the routed top failed in shift and capture. Every failing
path started at a reset port: in the test modes the reset pins follow their
ports through the bypass multiplexers, and the bound of 7.5 ns from rst_fab_n
counted its input delay of 8.0 ns in shift, so no layout could meet it. The
tester holds both resets inactive while it shifts and captures, so the shift
and capture constraints now say so by case analysis.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - before (ns)
     - after (ns)
   * - func, slow, setup
     - +0.443
     - +0.443
   * - func, fast, hold
     - +0.042
     - +0.026
   * - shift, slow, setup
     - -8.589
     - +6.121
   * - capture, slow, setup
     - -5.089
     - +0.443
   * - shift and capture, fast, hold
     - +0.042
     - +0.026

The "before" hold figures came from the top's first routed run and the
"after" ones from its second, whose capture repair moved the hold margin.
Across the tile edge the functional mode has at least +0.518 ns of setup and
+0.202 ns of hold, and the tiles' worst path inside (+0.443 ns) is the one
that the tile's own sign-off reports at +0.501 ns on its own extraction.

Final layouts
=============

After the hold repair margins were raised (tile 0.1 ns, top 0.15 ns) and the
top's load repair was run again after its hold repair, ``make flat-timing``
on the rebuilt levels (commit 8445ca8) read the figures below. Every mode
meets.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst (ns)
     - into tiles
     - out of tiles
     - inside tiles
   * - func and capture, slow, setup
     - +0.425
     - +0.582
     - +0.643
     - +0.425
   * - shift, slow, setup
     - +5.651
     - +28.832
     - +28.893
     - +32.925
   * - every mode, fast, hold
     - +0.041
     - +0.269
     - +0.300
     - +0.102

The worst hold rose from +0.026 to +0.041 ns. Inside the tiles it is
+0.102 ns, so the worst hold now lies on the top's own paths.

Closure layouts
===============

The closure changed both levels: synthesis on the platform's cell views, the
tile's clock tree from its shape, the top's corridor and notch, and the
top's post-route hold repair (records ``synthesis_views_trial``,
``fpe_tile_clock_tree``, ``fpe_top_corridor`` and ``fpe_top_hold_eco``).
``make flat-timing`` on those layouts (commit e5d231c) read the figures below,
and every mode meets.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst (ns)
     - into tiles
     - out of tiles
     - inside tiles
   * - func and capture, slow, setup
     - +0.466
     - +0.572
     - +0.676
     - +0.466
   * - shift, slow, setup
     - +5.597
     - +28.822
     - +29.002
     - +32.966
   * - every mode, fast, hold
     - +0.100
     - +0.245
     - +0.276
     - +0.122

The worst hold rose from +0.034 ns before the hold repair to +0.100 ns, on the
record slots' data into the SRAMs. The worst setup lies inside the tiles,
where the tile's own sign-off reads +0.503 ns on its own extraction.

Release 1.1
===========

The tiles of release 1.1 carry their delay lines as rings, and the top was
rebuilt on their timing views (commit ``7afb307``, whole sign-off runs 9 of
the tile and 10 of the top). ``make flat-timing`` on those layouts read the
figures below, and every mode meets.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst (ns)
     - into tiles
     - out of tiles
     - inside tiles
   * - func and capture, slow, setup
     - +0.619
     - +0.733
     - +0.665
     - +0.619
   * - shift, slow, setup
     - +6.018
     - +28.983
     - +28.914
     - +33.119
   * - every mode, fast, hold
     - +0.090
     - +0.272
     - +0.214
     - +0.118

The worst hold lies on the top's own paths, +0.007 ns under the top's own
sign-off, which reads each tile as its timing view. Inside the tiles, setup
reads +0.619 ns against the tile's own +0.468 ns, which sign-off reads with
the port budgets in place of the top's real paths.
