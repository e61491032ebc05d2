Runs
====

One row per run of the flow. Slack is at the slow corner in ``func`` with 5% derates, hold at the worse of the slow and fast corners, from the flow's own reports unless the row names a sign-off run. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 9 9 9 9 8 12

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
   * - tile-p1
     - xe_tile
     - placement
     - +0.282
     - 0
     - −0.365
     - 0.099 (estimate)
     - not run
     - 344,705
   * - top-p1
     - xe_top
     - placement
     - +0.624
     - 0
     - −0.716
     - 0.100 (estimate)
     - not run
     - 398,206
   * - tile-r1
     - xe_tile
     - routed (scratch)
     - +0.124
     - 0
     - +0.029
     - 0
     - 0 (router)
     - 369,183
   * - tile-r2
     - xe_tile
     - sign-off, fail
     - −0.028 (sign-off)
     - −0.046 (sign-off)
     - +0.057 (sign-off)
     - 0
     - 0
     - 375,283
   * - tile-r3
     - xe_tile
     - sign-off, PASS after the figures were recorded
     - +0.074 (sign-off)
     - 0 (sign-off)
     - +0.081 (sign-off)
     - 0
     - 0
     - 375,628
   * - top-r1
     - xe_top
     - routed, filled, GDS
     - −0.434
     - −0.434
     - +0.019
     - 509 at global route
     - 0 (router)
     - 469,108
   * - top-r2
     - xe_top
     - GDS, sign-off run (FAIL)
     - −0.597 (sign-off)
     - −0.740 (sign-off)
     - −0.074 (sign-off)
     - 693 at global route
     - 0
     - 471,265
   * - tile-r4
     - xe_tile
     - GDS, sign-off run (OPEN on one antenna net)
     - +0.222 (sign-off)
     - 0 (sign-off)
     - +0.058 (sign-off)
     - 0
     - 0
     - 402,254
   * - top-r3
     - xe_top
     - GDS, sign-off run (FAIL)
     - −0.097 (sign-off)
     - −0.097 (sign-off)
     - −0.078 (sign-off)
     - 1,202 at global route
     - 44 (router); sign-off DRC clean, 2 shorts
     - 486,849
   * - top-r3b
     - xe_top
     - global route, stopped
     - +0.056 (after the tree)
     - 0
     - not reached
     - 2,948 at global route
     - not run
     - 481,144 (after the tree)
   * - tile-r5
     - xe_tile
     - GDS, sign-off run (PASS)
     - +0.298 (sign-off)
     - 0 (sign-off)
     - +0.058 (sign-off)
     - 0
     - 0
     - 402,559
   * - top-r4
     - xe_top
     - GDS, release 1.0, sign-off run (OPEN: electrical, 9 pins)
     - +0.190 (sign-off)
     - 0 (sign-off)
     - +0.036 (sign-off)
     - 295 at global route
     - 0 (router), DRC clean
     - 479,361
   * - top-r5
     - xe_top
     - GDS, not signed off
     - −0.640 (flow)
     - −1.097 (flow)
     - −0.019 (flow)
     - 27 at global route
     - 0 (router)
     - 483,512
   * - top-r6
     - xe_top
     - global route, equal to top-r5
     - −0.313 (global route)
     - −0.321
     - +0.058
     - 27 at global route
     - not run
     - 483,490
   * - top-r7
     - xe_top
     - GDS, partial sign-off (no DRC)
     - −1.048 (sign-off)
     - −0.684 (flow)
     - −0.016 (flow)
     - 27 at global route
     - 0 (router)
     - 483,590
   * - top-r8
     - xe_top
     - GDS, partial sign-off (no DRC)
     - −0.334 (sign-off)
     - 0 (flow)
     - −0.025 (flow)
     - 20 at global route
     - 0 (router)
     - 477,195
   * - top-r9
     - xe_top
     - SIGNOFF PASS, also with ``--release`` (run top-r4 with the ECO stage, rebuilt for release 1.0)
     - +0.291 (sign-off)
     - 0 (sign-off)
     - +0.036 (sign-off)
     - 295 at global route (top-r4's)
     - 0
     - 479,622
   * - top-r10
     - xe_top
     - SIGNOFF PASS (run top-r4's placement and tree, global routing without overflow)
     - +0.722 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0 at global route
     - 0
     - 478,085
   * - top-r11
     - xe_top
     - global routing, stopped (third floorplan at 31 rows)
     - 
     - 
     - 
     - 277 (second route)
     - not run
     - 
   * - top-r12
     - xe_top
     - global routing, stopped (die margins 4.80 um)
     - 
     - 
     - 
     - 60 (first route)
     - not run
     - 
   * - top-r13
     - xe_top
     - global routing, stopped (31 rows, margins 10.08 um)
     - −1.691 (first route)
     - −3.193
     - −0.482
     - 1,392 (second route)
     - not run
     - 480,976
   * - top-r14
     - xe_top
     - GDS (third floorplan at 33 rows)
     - +0.260
     - 0
     - −0.168
     - 0 at global route
     - 0 (router)
     - 482,669
   * - top-r16
     - xe_top
     - global routing, stopped by the skew gate (0.585 ns)
     - +0.096
     - 0
     - +0.060
     - 0 at global route
     - not run
     - 479,867
   * - top-r18
     - xe_top
     - GDS, sign-off slack and electrical pass, port skew fails
     - +0.327 (sign-off)
     - 0 (sign-off)
     - +0.029 (sign-off)
     - 0 at global route
     - 0 (router)
     - 478,893
   * - top-r19
     - xe_top
     - GDS, flop skew 0.949 ns, one capacitance miss
     - +0.261 (sign-off)
     - 0 (sign-off)
     - +0.028 (sign-off)
     - 0 at global route
     - 0 (router)
     - 483,300
   * - top-r20
     - xe_top
     - GDS, flop skew 0.728 ns (release 1.1's floorplan)
     - +0.650 (sign-off)
     - 0 (sign-off)
     - +0.040 (sign-off)
     - 0 at global route
     - 0 (router)
     - 478,711
   * - top-r21
     - xe_top
     - SIGNOFF PASS (release 1.1's floorplan, clock balanced by gate, ECO at sign-off's capacitance; release 1.2)
     - +0.437 (sign-off)
     - 0 (sign-off)
     - +0.061 (sign-off)
     - 0 at global route
     - 0
     - 477,338
   * - top-r3 ECO
     - xe_top
     - ECO on a copy of the routed database, not streamed
     - +0.366
     - 0
     - −0.105
     - not reported (incremental)
     - 17 (router)
     - 490,848
   * - tile-r6
     - xe_tile
     - GDS; first spare clusters, trial of the metal-only stage
     - +0.076
     - 0
     - +0.039
     - 0
     - not run
     - 406,511
   * - tile-r7
     - xe_tile
     - GDS; clusters fixed and connected to the supply
     - +0.093
     - 0
     - −0.006
     - 0
     - not run
     - 408,218
   * - tile-r8
     - xe_tile
     - GDS; hold repaired to 0.1 ns after the tree
     - −0.023
     - −0.027
     - +0.073
     - 0
     - not run
     - 412,410
   * - tile-r9
     - xe_tile
     - GDS; setup repaired to 0.45 ns after the tree
     - −0.071
     - −0.071
     - +0.062
     - 0
     - not run
     - 412,411
   * - tile-r10
     - xe_tile
     - GDS, ECO stage on the routed tile, sign-off run (every check passed but the record, which was then renewed)
     - +0.100 (sign-off)
     - 0 (sign-off)
     - +0.074 (sign-off)
     - 0
     - 0
     - 412,547
   * - tile-r11
     - xe_tile
     - GDS from a clean checkout; a spare seed clamped at a row's edge; ECO not converged
     - −0.833
     - −1.532
     - +0.048
     - 0
     - not run
     - 410,661
   * - tile-r12
     - xe_tile
     - r11 with no sg13g2_buf_1 in the ECO stage (not kept)
     - −0.156
     - −0.156
     - +0.049
     - 0
     - not run
     - 410,660
   * - tile-r13
     - xe_tile
     - r12 with three ECO rounds (not kept)
     - −0.472
     - −0.472
     - +0.049
     - 0
     - not run
     - 410,686
   * - tile-r14
     - xe_tile
     - GDS from a clean checkout, byte for byte run tile-r10's databases; SIGNOFF PASS (29 checks)
     - +0.100 (sign-off)
     - 0 (sign-off)
     - +0.074 (sign-off)
     - 0
     - 0
     - 412,547
   * - trial-tile
     - xe_tile
     - metal-only trial on tile-r10, sign-off without bench (24 checks pass)
     - +0.101 (sign-off)
     - 0 (sign-off)
     - +0.077 (sign-off)
     - 0
     - 0
     - 412,547
   * - top-r22 to top-r28
     - xe_top
     - global-routing stage, stopped: west end's clock late or routes over capacity
     - not reached
     - not reached
     - not reached
     - 0 to 62
     - not run
     - about 481,000 after the tree
   * - top-r29
     - xe_top
     - global-routing stage, failed: 25 edges over after repair
     - −5.841 on the first route
     - −35.391
     - −0.528
     - 25
     - not run
     - 481,188 after the tree
   * - top-r30
     - xe_top
     - global-routing stage, failed: 71 edges over after repair
     - −1.620 on the first route
     - −8.362
     - +0.029
     - 71
     - not run
     - 480,849 after the tree
   * - top-r31
     - xe_top
     - global-routing stage, stopped in hold repair (518 endpoints); repeaters on the reset trunk, not kept
     - −0.333 after repair
     - −7.2
     - −1.184
     - 0 on the first route
     - not run
     - 480,987 after the tree
   * - top-r32
     - xe_top
     - GDS with a route channel in the west end; sign-off FAIL: ``host_word[0]`` open at an antenna buffer added in the route stage
     - +0.556 (flow)
     - 0
     - +0.038 (flow)
     - 0
     - 0
     - 480,170
   * - top-r33
     - xe_top
     - GDS, the antenna buffer added by the ECO stage; sign-off on the main line's build
     - +0.585 (sign-off)
     - 0 (sign-off)
     - +0.058 (sign-off)
     - 0
     - 0
     - 480,170
   * - trial-top
     - xe_top
     - metal-only trial on top-r33, sign-off without bench (25 checks pass)
     - +0.585 (sign-off)
     - 0 (sign-off)
     - +0.058 (sign-off)
     - 0
     - 0
     - 480,170
   * - tile-r15
     - xe_tile
     - GDS at seed 2 with release 1.3's flow; sign-off timing only
     - −0.792 (sign-off)
     - −1.205 (sign-off)
     - +0.094 (sign-off)
     - 0
     - not run
     - 412,970
   * - tile-r16
     - xe_tile
     - GDS at seed 3 with release 1.3's flow; sign-off timing only
     - −0.513 (sign-off)
     - −0.754 (sign-off)
     - +0.087 (sign-off)
     - 0
     - not run
     - 411,878
   * - tile-r17
     - xe_tile
     - seed 1, ECO without sg13g2_buf_1 and sg13g2_buf_2 (stopped in round 2)
     - −0.762 (round 2 start)
     - −2.760
     - +0.063
     - 0
     - not run
     - 412,694
   * - tile-r18 to tile-r20
     - xe_tile
     - seeds 1 to 3, ECO with drive 4 and up, two rounds (not kept)
     - +0.143, −0.037, −0.011
     - 0, −0.037, −0.011
     - +0.062, +0.076, +0.075
     - 0
     - not run
     - 412,691 to 411,878
   * - tile-r21
     - xe_tile
     - seed 1, ECO with drive 4 and up in three rounds; SIGNOFF PASS (28 checks), release 1.4
     - +0.246 (sign-off)
     - 0 (sign-off)
     - +0.074 (sign-off)
     - 0
     - 0
     - 412,691
   * - tile-r22
     - xe_tile
     - seed 2, as tile-r21; SIGNOFF PASS (29 checks)
     - +0.119 (sign-off)
     - 0 (sign-off)
     - +0.095 (sign-off)
     - 0
     - 0
     - 413,101
   * - tile-r23
     - xe_tile
     - seed 3, as tile-r21; SIGNOFF PASS (29 checks)
     - +0.066 (sign-off)
     - 0 (sign-off)
     - +0.085 (sign-off)
     - 0
     - 0
     - 411,989
   * - top-r34
     - xe_top
     - on the tile with antenna figures; stopped in routing (an antenna margin from the SRAMs' partial areas that went negative) and twice in placement when the tile changed (not kept)
     - not reached
     -
     -
     - 0
     - not run
     -
   * - top-r35
     - xe_top
     - placed again on tile-r21's views; GDS, ECO in three rounds (the third changed nothing); SIGNOFF PASS (30 checks), release 1.4
     - +0.360 (sign-off)
     - 0 (sign-off)
     - +0.040 (sign-off)
     - 0
     - 0
     - 479,076
   * - tile-r24
     - xe_tile
     - tile-r21's flow and inputs again from an empty build folder; the same layout (cell area, flow and sign-off figures equal); SIGNOFF PASS (28 checks)
     - +0.246 (sign-off)
     - 0 (sign-off)
     - +0.074 (sign-off)
     - 0
     - 0
     - 412,691
   * - top-r36
     - xe_top
     - the mended input stage on release 1.4's flow; stopped by the global-routing stage's skew gate (0.611 ns, a split gated group at station 5)
     - −0.087 (global routes)
     - −0.087
     - +0.057
     - 0
     - not run
     - 500,671 (global routes)
   * - top-r37
     - xe_top
     - gated groups moved whole into their columns after global placement; stopped in global routing (placement −1.974 ns, not kept)
     - −1.382 (tree)
     -
     -
     - not reached
     - not run
     -
   * - top-r38
     - xe_top
     - slot gates held in their columns during global placement; the tree builder cloned two gates, stopped in the tree stage (not kept)
     - not reached
     -
     -
     - not reached
     - not run
     -
   * - top-r39
     - xe_top
     - passed slots held in blocks during global placement; stopped by the skew gate (0.580 ns, not kept)
     - −0.189 (global routes)
     - −0.500
     - +0.041
     - 0
     - not run
     - 493,034 (global routes)
   * - top-r40
     - xe_top
     - stray flops of a gated group joined to it after global placement (seven flops); GDS, ECO in three rounds (the third changed nothing); SIGNOFF PASS (30 checks), release 1.5
     - +0.671 (sign-off)
     - 0 (sign-off)
     - +0.031 (sign-off)
     - 0
     - 0
     - 480,674
   * - tile-r25
     - xe_tile
     - release 1.5 from a fresh clone of commit a328584 (``make signoff``); DEF equal to tile-r24's byte for byte, GDS shape for shape; SIGNOFF PASS (28 checks, lock not applicable)
     - +0.246 (sign-off)
     - 0 (sign-off)
     - +0.074 (sign-off)
     - 0
     - 0
     - 412,691
   * - top-r41
     - xe_top
     - release 1.5 from the same clone, after tile-r25; DEF equal to top-r40's byte for byte, GDS shape for shape; SIGNOFF PASS (30 checks, lock not applicable), every project check passed, ``make signoff`` exited 0 after 167 minutes
     - +0.671 (sign-off)
     - 0 (sign-off)
     - +0.031 (sign-off)
     - 0
     - 0
     - 480,674

Records
-------

- ``synthesis_and_floorplan.rst``: first synthesis of both levels, the choice of ``COEF_WIDTH`` and the outline.
- ``tile_r1.rst``: the tile's first pass to routing, no timing repair at global route, and the scan enable and port buffers that sign-off asked for.
- ``tile_r2.rst``: the first routed tile through the whole sign-off, with antennas at the chain ports and a setup miss on a lane adder.
- ``tile_r3.rst``: the setup margin after the tree and the antenna repair after routing. With its figures recorded in ``signoff.csv`` the same layout gives SIGNOFF PASS (28 checks passed, 6 not applicable).
- ``top_r1.rst``: the top's first pass to GDS, its clock trunk and the checks across the levels.
- ``top_r2.rst``: the top rebuilt with a 32-row band, the reset chain along the band and renamed trunk nets, and its first complete sign-off run.
- ``tile_r4.rst``: the tile with its clock gates open in reset and its adders kept as prefix trees by one ABC pass with a delay target.
- ``tile_r5.rst``: the tile with a diode at every east port delay cell, and its passing sign-off run.
- ``top_r4.rst``: the top with its west end rebuilt from its data flow, regions sized from their cells and taps balanced on global routes, and its sign-off run.
- ``top_r5.rst``: runs top-r5 to top-r8, which changed the antenna pins' order or global routing and lost setup in the west end.
- ``release_1_0.rst``: the sign-off runs, project checks and hand-off of release 1.0.
- ``top_r3.rst``: the top on the tile of run r4, with the ECO stage on the routed database, a trial with the model memory's register beside its pins (r3b), and its sign-off run.
- ``top_r3_eco.rst``: the cause of DRT-1010 in the ECO stage (extraction in the editing session), and the stage rebuilt to route again only the nets that it changes, run on run top-r3's routed database.
- ``top_r9.rst``: the ECO stage routing its nets with every other wire held, and run top-r4 with it in the chain to GDS.
- ``top_r10.rst``: global routing without overflow, with the model memories read as standard cells by the global router and the repairs timed at sign-off's extraction corners.
- ``release_1_1.rst``: the sign-off runs, project checks and hand-off of release 1.1.
- ``top_r11.rst``: runs top-r11 to top-r13, the third floorplan at 31 rows, stopped at global routing.
- ``top_r14.rst``: runs top-r14 to top-r21, the third floorplan at 33 rows, the clock balance by gate and the ECO stage at sign-off's capacitance.
- ``release_1_2.rst``: the sign-off runs, project checks and hand-off of release 1.2.
- ``tile_r6.rst``: runs tile-r6 to tile-r14, the tile with spare clusters, its margins at sign-off's capacitance and its ECO stage on the routed tile.
- ``top_r22.rst``: runs top-r22 to top-r31, the top with spare clusters, the west end's clock and global routes, none routed.
- ``top_r32.rst``: runs top-r32 and top-r33, the route channel in the top's west end and the antenna buffer of the ECO stage.
- ``metal_trials.rst``: the trials of the metal-only change stage on both levels.
- ``tile_seeds.rst``: runs tile-r15 to tile-r23, the tile at seeds 1 to 3 and the ECO stage's buffers and rounds.
- ``release_1_4.rst``: the sign-off runs, project checks and hand-off of release 1.4, run top-r35 among them.
- ``top_r36.rst``: runs top-r36 to top-r40, the top on the mended input stage and the stray flops of a gated group.
- ``release_1_5.rst``: the sign-off runs, project checks and hand-off of release 1.5, runs tile-r24 and top-r40 among them, and its rebuild from a fresh clone (runs tile-r25 and top-r41).
- ``xe_top_routed.png``: the routed top (run top-r40, made by ``make top-finish``).
- ``mutants.rst``: the mutant draws of both levels and every survivor.
- ``xe_tile_routed.png``: the routed tile (run tile-r21, made by ``make tile-finish`` and scaled to 700 pixels).
