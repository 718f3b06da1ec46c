====
Runs
====

One row for each run that decided something. Slacks are at the slow corner for
setup and the fast corner for hold; a figure in brackets is sign-off's own on
the same layout. Area is the cell area without fill, or the utilization where
the row says so. The record named in the last column gives the paths, causes
and fixes.

.. list-table::
   :header-rows: 1

   * - level, run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - tile, first synthesis
     - synthesis
     - +0.12 (estimate)
     -
     -
     -
     -
     - 487,300 um2
     - first_synthesis
   * - top, first synthesis
     - synthesis
     - -0.76 (estimate, false path in test mode only)
     -
     -
     -
     -
     - 154,692 um2 with SRAMs left out
     - first_synthesis
   * - top, plan's two-arm floorplan
     - global route
     - +0.44
     - 0
     -
     - 0
     -
     - 34.7% at the floorplan
     - fpe_top_floorplan
   * - tile, W = 920 um
     - detailed placement
     - +0.941
     - 0
     -
     -
     -
     - 570,692 um2
     - fpe_tile_placement
   * - tile, W = 624 um
     - detailed placement
     - +0.885
     - 0
     -
     -
     -
     - 571,429 um2
     - fpe_tile_placement
   * - tile, route run 1
     - GDS
     - +0.36
     - 0
     - +0.04
     - 4
     - 0
     - 600,904 um2
     - fpe_tile_route
   * - tile, route run 2 (port buffers)
     - GDS
     - +0.28
     - 0
     - +0.03
     - 127
     - 0
     - 598,790 um2
     - fpe_tile_route
   * - tile, route run 3 (Metal2 0.30)
     - GDS, sign-off
     - +0.31 (+0.381)
     - 0
     - +0.03 (+0.029)
     - 2
     - 0
     - 598,790 um2
     - fpe_tile_route
   * - tile, route run 4 (present RTL)
     - GDS, whole sign-off
     - +0.44 (+0.501)
     - 0
     - +0.04 (+0.027)
     - 8
     - 0
     - 588,767 um2
     - fpe_tile_route, fpe_tile_signoff.txt
   * - top, row floorplan
     - global route
     - +1.24 (placed +1.14)
     - 0
     -
     - 0
     -
     - 50.6% at the floorplan, 52.2% placed
     - fpe_top_row_floorplan

   * - top, route run 1
     - GDS, sign-off of slack, clocks and layout
     - -7.089 (func +1.070)
     - -2,911
     - +0.064
     - 5
     - 0
     - 247,912 um2
     - fpe_top_route
   * - top, route run 2 (capture repair)
     - GDS, whole sign-off
     - -3.397 (func +0.466)
     - -1,739
     - +0.038
     - 5
     - 0
     - 250,434 um2
     - fpe_top_route, fpe_top_signoff.txt
   * - top, whole sign-off run 3 (resets held in test)
     - whole sign-off
     - +0.466
     - 0
     - +0.038
     - 5
     - 0
     - 250,434 um2
     - fpe_top_signoff.txt
   * - flat, both levels, resets held in test
     - timing of the routed levels
     - +0.443
     - 0
     - +0.026
     -
     -
     -
     - flat_timing
   * - top, whole sign-off run 4 (stale crossing entry removed)
     - whole sign-off, SIGNOFF PASS
     - +0.466
     - 0
     - +0.038
     - 5
     - 0
     - 250,430 um2
     - fpe_top_signoff.txt
   * - top, SRAM channels of 60.48 um (trial, not kept)
     - GDS
     - +0.57 (flow)
     - 0
     - -0.00 (flow, TNS -0.01)
     - 153
     - 0
     - 51.5% at the floorplan
     - fpe_top_row_floorplan
   * - both levels, synthesis on the platform's views (trial, not kept)
     - GDS
     - top -0.54 (flow)
     - -2.18
     - +0.03 (flow)
     - 8
     - 0
     - tile 31,782 cells, top 6,397
     - synthesis_views_trial
   * - tile, route run 5 (hold margin 0.1 ns)
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.42 (+0.401)
     - 0
     - +0.08 (+0.076)
     - 6
     - 0
     - 589,820 um2
     - fpe_tile_signoff.txt
   * - top, route run 3 (hold margin 0.15 ns)
     - GDS, whole sign-off run 5, failed on electrical
     - +0.81 (+0.450)
     - 0
     - +0.05 (+0.049)
     - 5
     - 0
     - 259,550 um2
     - fpe_top_signoff.txt
   * - top, route run 4 (load repair after hold)
     - GDS, whole sign-off run 6, SIGNOFF PASS
     - +0.53 (+0.478)
     - 0
     - +0.04 (+0.038)
     - 5
     - 0
     - 260,160 um2
     - fpe_top_signoff.txt
   * - tile, whole sign-off run 6 (its own bench as design bench)
     - whole sign-off, SIGNOFF PASS
     - +0.401
     - 0
     - +0.076
     - 6
     - 0
     - 589,820 um2
     - fpe_tile_signoff.txt
   * - top, whole sign-off run 7 (tiles at their own workload's power)
     - whole sign-off, SIGNOFF PASS
     - +0.478
     - 0
     - +0.038
     - 5
     - 0
     - 260,160 um2
     - fpe_top_signoff.txt
   * - flat, both levels, final layouts
     - timing of the routed levels
     - +0.425
     - 0
     - +0.041
     -
     -
     -
     - flat_timing
   * - top, corridor of 204.32 um (notch 1,569.60 um)
     - GDS, partial sign-off
     - +0.654 (+0.654)
     - 0
     - +0.049
     - 4
     - 0
     - 52.3% at the floorplan, 54.0% placed
     - fpe_top_corridor
   * - both levels, synthesis on the platform's views, modules in place, fence rule
     - GDS, partial sign-off
     - tile +0.013, top +0.763
     - 0
     - tile +0.076, top +0.051
     - 9
     - 0
     - tile 31,782 cells, top 5,704
     - synthesis_views_trial
   * - tile, clock tree from the tile's shape
     - GDS, partial sign-off
     - +0.486
     - 0
     - +0.091
     -
     - 0
     - 587,180 um2
     - fpe_tile_clock_tree
   * - top, node pins one Metal4 spacing clear of the notch's obstruction
     - GDS, partial sign-off
     - +0.43 (router)
     - 0
     - +0.04 (router)
     -
     - 0 (was 69 in the router's checker)
     -
     - fpe_top_node_pins
   * - tile, whole sign-off run 8 (all of the above)
     - whole sign-off, SIGNOFF PASS
     - +0.503
     - 0
     - +0.092
     - 0
     - 0
     - 586,793 um2
     - fpe_tile_signoff.txt
   * - top, post-route hold repair
     - GDS, partial sign-off
     - +0.503
     - 0
     - +0.106 (was +0.042)
     - 6
     - 0
     - 9 cells added, 16 resized
     - fpe_top_hold_eco
   * - top, whole sign-off run 8
     - whole sign-off, SIGNOFF FAIL (antenna, record)
     - +0.503
     - 0
     - +0.042
     - 6
     - 0
     - 247,379 um2
     - fpe_top_antenna
   * - top, tile inputs' gates on every layer, antenna check of the DEF
     - GDS, partial sign-off
     - +0.503
     - 0
     - +0.106
     - 6
     - 0
     - 1 diode added
     - fpe_top_antenna
   * - top, whole sign-off run 9
     - whole sign-off, SIGNOFF PASS
     - +0.503
     - 0
     - +0.106
     - 6
     - 0
     - 247,520 um2
     - fpe_top_signoff.txt
   * - flat, both levels, closure layouts
     - timing of the routed levels
     - +0.466
     - 0
     - +0.100
     -
     -
     -
     - flat_timing
   * - both levels, release 1.0 from a clean clone of 7795659
     - make signoff and signoff --release, SIGNOFF PASS at both levels
     - tile +0.503, top +0.503
     - 0
     - tile +0.092, top +0.106
     - 6
     - 0
     - tile 586,793 um2, top 247,520 um2
     - release_1_0
   * - tile, power recovery after the clock tree (``recover_m400_ports``)
     - GDS, partial sign-off (power and timing)
     - +0.365 (49.41 mW, was 49.53)
     - 0
     - +0.081 (was +0.086)
     - 0
     - 0
     - 604,261 um2
     - fpe_tile_power_recovery
   * - tile, whole sign-off run 9, release 1.1 (rings, control gate, power
       recovery)
     - GDS, SIGNOFF PASS (49.34 mW, goal 50.0)
     - +0.468
     - 0
     - +0.105
     - 0
     - 0
     - 605,364 um2, 51.37% at the floorplan
     - fpe_tile_power, fpe_tile_signoff.txt
   * - top, whole sign-off run 10, release 1.1, with the tiles of run 9
     - GDS, SIGNOFF PASS (244.3 mW, goal 246)
     - +0.638
     - 0
     - +0.097
     - 3
     - 0
     - 252,731 um2
     - fpe_tile_power, fpe_top_signoff.txt
   * - both levels, release 1.1 flat timing
     - routed netlists and parasitics of runs 9 and 10
     - +0.619
     - 0
     - +0.090
     - 
     - 
     - 
     - flat_timing
   * - both levels, release 1.1 from a clean clone of e9c6b76
     - make signoff and signoff --release
     - tile +0.468, top +0.638
     - 0
     - tile +0.105, top +0.097
     - 3
     - 0
     - tile 605,364 um2, top 252,731 um2
     - release_1_1
   * - top, release 1.2 ECO on release 1.1's routed top
     - ECO route, whole run of fpe_top-eco1
     - +0.521 (finish +0.467)
     - 0
     - +0.090
     - 
     - 0
     - 262,467 um2
     - fpe_top_eco1, fpe_top_eco1_signoff.txt
   * - both levels, release 1.2 from a clean clone of db32033
     - make signoff, three whole sign-offs, both hand-offs
     - tile +0.468, top 1.1 +0.638, ECO +0.521
     - 0
     - tile +0.105, top 1.1 +0.097, ECO +0.090
     - 
     - 0
     - ECO top 262,467 um2
     - release_1_2
   * - tile, 150 MHz grade, shares guessed (3.4, 3.9, 4.9 ns)
     - finish
     - +0.30
     - 0
     - +0.09
     -
     -
     -
     - grade_150
   * - tile, 150 MHz grade, shares split from flat paths
     - whole run of fpe_tile_150
     - +0.189 (finish +0.20)
     - 0
     - +0.090
     -
     - 0
     - 609,566 um2
     - grade_150, fpe_tile_150_signoff.txt
   * - top, 150 MHz grade, layout 1
     - floorplan, stopped: corridor needs 208.01 of 204.32 um
     -
     -
     -
     -
     -
     -
     - grade_150
   * - top, 150 MHz grade, layout 2 (corridor at 0.73)
     - finish, partial sign-off
     - +0.079 (finish +0.25)
     - 0
     - +0.109
     -
     - 0
     - 257,340 um2; abstract 240 pin shapes off release 1.2's
     - grade_150
   * - top, 150 MHz grade, layout 3 (release 1.2's pins)
     - hold stage after the route
     - -0.239 on the extracted wires
     -
     - +0.100
     - 10 tracks
     - 0
     -
     - grade_150
   * - top, 150 MHz grade, layout 4 (setup repaired after the route)
     - whole run of fpe_top_150
     - +0.103
     - 0
     - +0.098
     - 10 tracks on 10 edges, cleared by detailed routing
     - 0
     - 263,680 um2
     - grade_150, fpe_top_150_signoff.txt
   * - all levels, release 1.3 from a clean clone of 15585b2
     - make signoff (five whole sign-offs), hand-offs, signoff --release at
       four configurations
     - tile +0.468, top 1.1 +0.638, ECO +0.521, grade tile +0.189, grade top
       +0.103
     - 0
     - +0.105, +0.097, +0.090, +0.090, +0.098
     -
     - 0
     - grade top 263,680 um2
     - release_1_3
   * - tile, second base, first layout (input buffers above the band)
     - global route
     - +0.63 (estimate)
     - 0
     - +0.11
     - 1 track at the band's top edge
     - 
     - 612,834 um2 placed
     - base_2
   * - tile, second base (input buffers in the band)
     - whole run of fpe_tile_base2
     - +0.563
     - 0
     - +0.085
     - 0
     - 0
     - 612,830 um2; 51.39% at the floorplan
     - base_2, fpe_tile_base2_signoff.txt
   * - top, second base, first layouts (corner not mended)
     - finish
     - 
     - 
     - 
     - 3 to 5 tracks at the last global route, inner corner and rise lane
     - 0
     - 
     - base_2
   * - top, second base, rise lane mends (five kinds, not kept)
     - finish
     - +0.15 to +0.77 at the finish
     - 0
     - +0.09 to +0.10
     - 5 to 1,112 tracks
     - 0
     - 
     - base_2
   * - top, second base, skew bound 0.15 ns
     - partial sign-off
     - +0.757
     - 0
     - +0.060
     - 1 and 10 tracks
     - 0
     - 263,242 um2, skew 0.133 ns
     - base_2
   * - top, second base (skew bound 0.10 ns), layout of 9dfa4ff
     - whole run of fpe_top_base2
     - +0.567
     - 0
     - +0.103
     - 1 and 5 tracks, listed, cleared by detailed routing
     - 0
     - 266,265 um2, 54.3% placed, skew 0.114 ns
     - base_2
   * - top, second base, lane mends on five draws of the placer (column on
       the gcells, B1 above the lane, both, both without the lane's rail
       via stacks)
     - last global route (scratch)
     - 
     - 
     - 
     - first and last global route 0 to 11 tracks; both: 0 and 0 on the
       flow's draw, 3 to 4 on two other draws and 0 and 4 on two more
     - 
     - 
     - base_2
   * - top, second base, column on the gcells and B1 above the lane
     - whole run of fpe_top_base2
     - +0.334
     - 0
     - +0.105
     - none at either global route
     - 0
     - 264,313 um2, 54.3% placed, skew 0.107 ns
     - base_2, fpe_top_base2_signoff.txt
   * - top, metal-only trial on the second base
     - partial sign-off (frozen, equiv, routing, antenna, DRC, LVS)
     - 
     - 
     - 
     - 
     - 0
     - 0 cells added, moved or resized; 5 nets rerouted
     - base_2, fpe_top_trial_signoff.txt
   * - all levels, release 1.4 from a clean clone of 9dfa4ff
     - make signoff: seven whole sign-offs and the trial PASS, then exit 2 in
       the own checks (race of two scan checks); checks and hand-offs after
       c4c7982 in the same build; signoff --release at both base levels
     - base tile +0.562, base top +0.567
     - 0
     - +0.097, +0.103
     - 1 and 5 tracks at the base top, listed
     - 0
     - base top 266,265 um2
     - release_1_4
   * - all levels, release 1.4 from a clean clone of 796c0dd
     - make signoff, exit 0: seven whole sign-offs and the trial PASS, own
       checks and four hand-offs
     - base tile +0.562, base top +0.334
     - 0
     - +0.097, +0.105
     - none at the base's levels
     - 0
     - base top 264,313 um2
     - release_1_4
   * - top, release 1.5 metal-only ECO on the base top (working build, second whole run)
     - routed, SIGNOFF PASS (33)
     - +0.335 (flat +0.461)
     - 0
     - +0.105 (flat +0.102)
     - none (11 nets rerouted incrementally)
     - 0
     - 264,313 um2, no cell added, removed, resized or moved
     - fpe_top_eco2
   * - all levels, release 1.5 from clean clones of c34fb08 and bc63030
     - make signoff, exit 0 in 6,907 s and 6,540 s: eight whole sign-offs
       PASS, own checks and five hand-offs; signoff --release on
       fpe_top-eco2 PASS; layouts byte-identical between the two
     - base top +0.334, ECO'd top +0.335 (flat +0.461)
     - 0
     - +0.105 (flat +0.102)
     - none (11 nets rerouted incrementally)
     - 0
     - ECO'd top: XOR 299.07 um2 on Metal2 to Metal5 and Via1 to Via4
     - release_1_5
   * - tile, release 1.6 base, synthesis at high effort only (working build)
     - floorplan check
     - +0.748 (stage estimate after routing, with both tile changes)
     -
     -
     - none
     -
     - 50.24% at the floorplan (51.39% before)
     - base_3
   * - tile, release 1.6 base, displacement lines without exponent bit 6 (working build)
     - routed, SIGNOFF PASS (28)
     - +0.342
     - 0
     - +0.086
     - none
     - 0
     - 49.89% at the floorplan, 594,733 um2 routed
     - base_3, fpe_tile_base3_signoff.txt
   * - top, release 1.6, snapshot load gated by the reset net (working build)
     - hold repair stopped: setup broken
     - -1.32 after the tree (rst_fab_n recovery)
     -
     -
     - 0 and 3 tracks
     -
     - 54.4% placed
     - base_3
   * - top, release 1.6, shared SRAM ties; placer without repair; sizing recovered (three layouts)
     - placement, placement, routed
     - sizing recovered: -0.747 after routing
     -
     -
     -
     -
     - 54.4%, 54.5%, 54.3% placed
     - base_3
   * - top, release 1.6, one capture set per channel (working build)
     - routed
     - +1.489 (stage estimate)
     -
     - +0.219 (stage estimate)
     - 1 track, 2 after the tree
     -
     - 53.6% placed
     - base_3
   * - top, release 1.6, rise lane one gcell wider (working build)
     - routed, SIGNOFF PASS (31)
     - +0.608 (flat +0.367)
     - 0
     - +0.111 (flat +0.084)
     - none, 2 tracks after the tree (listed)
     - 0
     - 53.6% placed, 252,047 um2 routed
     - base_3, fpe_top_base3_signoff.txt
   * - all levels, release 1.6 from a clean clone of 69ada54
     - make signoff, exit 0 in 7,417 s: ten whole sign-offs PASS, own checks
       and six hand-offs; signoff --release on both base levels PASS;
       base layouts byte-identical to the working build's
     - base tile +0.342, base top +0.608 (flat +0.367)
     - 0
     - +0.086, +0.111 (flat +0.101)
     - none before the tree, 2 tracks after it (listed)
     - 0
     - tile 49.89% at the floorplan, top 53.6% placed
     - release_1_6, release_1_6_signoff.txt
   * - top, release 1.7, first draft of the clean stop (the next count), 7.5 ns
     - routed
     - +0.299 (sign-off, tgt_valid into node_ready)
     -
     - +0.087 (sign-off)
     - 2 tracks, 3 after the tree
     -
     -
     - release_1_7
   * - grade top, release 1.7, first draft, 6.666 ns
     - routed
     - -0.004 (sign-off, scan_in[14] into tile 3)
     -
     - +0.085 (sign-off)
     - 3 tracks, 6 after the tree
     -
     -
     - release_1_7
   * - top, release 1.7, registered count, release 1.6's settings
     - routed
     - +0.211 (sign-off)
     -
     - +0.089 (sign-off)
     - 4 tracks, 1 after the tree
     -
     -
     - release_1_7
   * - top, release 1.7, rise lane 74.4 um (working build)
     - routed, SIGNOFF PASS (31)
     - +0.526 (flat +0.367)
     - 0
     - +0.088 (flat +0.102)
     - none, 3 tracks after the tree (listed)
     - 0
     - 53.7% placed
     - release_1_7, fpe_top_r17_signoff.txt
   * - grade top, release 1.7, registered count (working build)
     - routed, SIGNOFF PASS (31)
     - +0.038 (flat +0.207)
     - 0
     - +0.103 (flat +0.101)
     - none, 5 tracks after the tree (listed)
     - 0
     - 54.4% placed (listed), 263,494 um2 routed
     - release_1_7, fpe_top_150_r17_signoff.txt
   * - all levels, release 1.7 from a clean clone of a9b37cb
     - make signoff, exit 0 in 10,231 s: twelve whole sign-offs PASS, own
       checks and eight hand-offs; release 1.7's layouts byte-identical to
       the working build's
     - top +0.526, grade top +0.038 (flat +0.367, +0.207)
     - 0
     - +0.088, +0.103 (flat +0.102, +0.101)
     - none before the tree, 3 and 5 tracks after it (listed)
     - 0
     - top 53.7% placed, grade top 54.4% placed (listed)
     - release_1_7

The top's placed and global-route slacks rest on ideal clocks and on the tile's timing view, so they
are estimates.
