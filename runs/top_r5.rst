Top runs r5 to r8: global routing up to TopMetal1, and the antenna ports in the tile's order
============================================================================================

Run r5 rebuilt the top from the floorplan (``make top-gds top-views``, 8 threads) with the changes that run top-r4 and the review of the west end (rows W1 to W4) called for:

- the ``ant_*`` and scan inputs placed in the order of the tile 0 pins that they feed (W2), and the west end's width formula corrected (W4)
- global routing up to TopMetal1 with TopMetal1's capacity taken away, so that the model memories' Metal4 obstructions no longer close Metal5 over them in the router's model, and the few TopMetal1 guides at Metal5 pins removed before detailed routing
- slew and capacitance repaired at global routing with a 25% margin, because the extracted wires of run top-r4 read up to 17% more capacitance at the memories' pins than the global routes (a bank's ``A_DOUT[9]`` at 75 fF against 64 fF)

Routing
-------

Global routing left 27 overflow, against 295 in run top-r4, all of it in gcells at the memories' pin edges where the router counts no vertical capacity::

    Metal2           90611         38971           43.01%             0 /  0 /  0
    Metal3          159471         74360           46.63%             0 /  0 /  0
    Metal4          216350         34547           15.97%             0 /  2 / 22
    Metal5          386283         93395           24.18%             1 /  1 /  5
    guides removed from TopMetal1: 3

After the tree the taps were padded on placement estimates to within 0.30 ns of each other on the global routes, so the second padding took only 48 buffers (169 in run top-r4). Detailed routing converged to 0 violations, and one antenna round routed clean::

    route violations 0, antenna rounds 1

Timing miss
-----------

The flow's extraction of the final database missed setup::

    final      cells  20012  area   483512.2  util  66.7%  wns  -0.640  tns    -1.097  hold slow   0.180 fast  -0.019

The failing path runs from the bridge's ``host_word[0]`` to the register file's ``arm``. It passes a hold delay cell from the tree stage (0.73 ns) and a chain of four ``sg13g2_buf_1`` that the placement stage's electrical repair had put at the corner of tile 0, 200 um from the rest of the path, one of them driving 257 fF with a 1.6 ns slew::

    2    0.257    1.621    1.191    7.827 ^ place3892/X (sg13g2_buf_1)
    1    0.067    1.775    1.543   12.119 ^ _12098_/Y (sg13g2_nor4_1)
                                    -0.640   slack (VIOLATED)

At the global-route stage the slack was +0.380 before the second padding and the cells' moves to the nearest rows, and −0.313 after them, where the stage ran no setup repair. A setup repair placed before those moves found no violation, and that rerun (top-r6) gave a database byte for byte equal to this run's, so the later stages were not run again. This run was not signed off.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Run top-r4
     - Run top-r5
   * - Global routing overflow
     - 295
     - 27
   * - Detailed routing violations
     - 0 after 8 iterations
     - 0
   * - Setup WNS, slow (ns)
     - +0.710
     - −0.640
   * - Hold WNS, fast (ns)
     - +0.015
     - −0.019
   * - Cell area (um²)
     - 479,361
     - 483,512

Run r7
------

Run r7 added a setup repair on the global routes after the moves and the incremental routing, and legalized and routed incrementally once more. At global routing the repair found three failing endpoints and left the worst at −0.046 ns after the last legalization. Detailed routing again reached 0 violations with one antenna round, but the extracted result missed setup on the register file's read path in the west end::

    final      cells  20022  area   483590.2  util  66.7%  wns  -0.435  tns    -0.684  hold slow   0.180 fast  -0.016

A sign-off run of the timing, electrical, clock and layout groups (``--only``, without DRC) read setup −1.048 ns on ``host_word[0]`` to ``response_data[17]``, 15 slew misses led by a ``nor2`` driving a long wire in the west end (3.17 ns against 2.51 ns), and port skew of 0.78 ns at the ``vis_*`` registers (run top-r4: 0.5 or less), where the east taps arrived late.

Both runs moved the west end's logic with the antenna pins' new order. Its paths run between the strip above the memories and the model column, the placement's wire estimates miss the routes' detours there, and each run placed those paths differently. None of the three changes is in the released flow, which is run top-r4's (see the design review, row W2). The global router's closing of Metal5 over the memories remains (295 overflow, cleared by detailed routing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-r4
     - Run top-r5
     - Run top-r7
   * - Global routing overflow
     - 295
     - 27
     - 27
   * - Setup WNS, slow, flow (ns)
     - +0.710
     - −0.640
     - −0.435
   * - Setup WNS, slow, sign-off (ns)
     - +0.190
     - not run
     - −1.048
   * - Port skew at the ``vis_*`` registers, slow, sign-off (ns)
     - 0.5 or less
     - not run
     - 0.782

Run r8
------

Run r8 took run top-r4's placement and tree unchanged and changed only global routing: up to TopMetal1 with no capacity there, the TopMetal1 guides removed, and an overflow limit of 50. Global routing left 20 overflow (295 in run top-r4), and the west end's taps read 3.19 ns instead of 3.70 ns, because their stub from the band no longer detoured round the memories, so 50 pad buffers did what 169 had done. Detailed routing reached 0 violations with two antenna rounds::

    grt        cells  19560  area   477156.4  util  65.8%  wns   0.773  tns     0.000  hold slow   0.211 fast   0.028  overflow 20.000
    final      cells  19567  area   477194.5  util  65.8%  wns   0.258  tns     0.000  hold slow   0.125 fast  -0.025

A sign-off run of the timing, electrical, clock and layout groups (``--only``, without DRC) passed clocks, routing and IR, and missed setup by 0.334 ns on the register file's read path (``host_word[0]`` to ``response_data[14]``), with 15 slew pins over at the slow corner (worst 1.162 ns at model memory B's ``A_DIN[28]``) and the same capacitance pins as run top-r4. The routes of the west end's register-file paths changed with the global routes, and run top-r4's routes happen to meet them. The change was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-r4
     - Run top-r8
   * - Global routing overflow
     - 295
     - 20
   * - Setup WNS, slow, sign-off (ns)
     - +0.190
     - −0.334
   * - Slew pins over, slow
     - 6
     - 15
   * - Capacitance pins over, slow
     - 2
     - 2
