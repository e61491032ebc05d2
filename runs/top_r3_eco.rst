Top run r3, ECO: routing again only the changed nets
====================================================

The ECO stage (``make top-eco``) was rebuilt so that it routes again only the nets that its changes touch, and was run on a copy of run top-r3's routed database (``6_3_route.odb``, 44 detailed-routing violations). The stage was started through the Makefile's own recipe (``flow/scripts/stage.sh`` with the ``top-eco`` command line) on a build folder of its own, with 4 threads. Its first figures equal the final figures of run top-r3.

Cause of DRT-1010
-----------------

The stage extracted parasitics in the same session in which it then edited and wrote the database. ``extract_parasitics`` rewrites the wiring of every net in place. It joins the router's separate segments into paths and drops the router's patches. Net ``hrdata[9]``, written by ``write_def`` before and after extraction in one session, shows both::

    + ROUTED Metal2 ( 117120 1038660 ) ( * 1050000 )
    NEW Metal2 ( 116160 1050000 ) ( 117120 * )
    NEW Metal2 ( 116160 1049580 ) ( * 1050000 )
    NEW Metal2 ( 115680 1049580 ) ( 116160 * )
    NEW Metal2 ( 115680 1049580 ) ( * 1050000 0 )
    NEW Metal1 ( 117120 1038660 ) Via1_YY ;

    + ROUTED Metal1 ( 117120 1038660 ) Via1_YY ( * 1050000 ) ( 116160 * ) ( * 1049580 ) ( 115680 * ) ( * 1050000 0 ) ;

The router reads a path point by point. Where a path turns and its last point carries an extension, as a wire does where it ends on a pin, the router joins the corner before the turn to that last point in one segment. The segment is diagonal, and the router stops in the setup of its first iteration::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(115.68, 1050) end=(116.16, 1049.58), layer Metal2 on net hrdata[9]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(204.17, 26) end=(202.56, 31.5), layer Metal2 on net net4615

In the extracted copy, 1,186 nets have such an end, 1,287 ends in all. They lie where wires end on pins: 725 on the bank memories' pins, 447 on the model memories' pins, 85 on ports and 30 on the tiles' pins. The database as the router wrote it has none. The pins' grid is not the cause. The ports and the tiles' pins lie on the track grid (``hrdata[9]`` ends at x = 115.68 um, a multiple of 0.48 um), and the unextracted database routes incrementally without DRT-1010, although every memory pin lies off the x grid and both model memories stand at x = 0.04 um modulo 0.48 um.

The same trial (ten ``sg13g2_dlygate4sd3_1`` in front of the D pins of ten flops, wires removed from the 20 nets that they touch) measured each remedy:

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - Trial
     - Start (iteration 0)
     - Iterations
     - Time
     - Final
   * - extracted copy, only the changed nets' wires removed
     - stops with DRT-1010
     - none
     - 2 min
     - none
   * - extracted copy without the change, ``-min_access_points 8``
     - stops with DRT-1010
     - none
     - 3.5 min
     - none
   * - extracted copy, wires removed from 4,180 nets, the changed ones and every net on a macro pin or port
     - 239,372
     - stopped in iteration 1
     - 4.7 min for iteration 0
     - not reached
   * - database as the router wrote it, only the changed nets' wires removed
     - 80
     - 0 to 64
     - 12 min
     - 11

In the third trial, iteration 0 ended with 157,579 shorts, 70,390 minimum-area violations (the lost patches), 10,355 metal-spacing violations, 1,044 rechecks and 4 cut-spacing violations. ``-droute_end_iter`` cannot help the first two trials, which stop before iteration 0 routes. In the last trial the count fell to 12 after 6 iterations (2.5 min), and the remaining 59 iterations brought it to 11.

The stage
---------

``eco.tcl`` extracts the routed database in a second openroad session, which reads the database on its own and writes only the SPEF, so that the edited database keeps the router's wires. It then records each cell's master and place and each net's pins, and starts incremental global routing before the clock-tap padding, ``repair_design`` and ``repair_timing``. After legalizing the new and resized cells, it removes the wires of every net whose pins changed or that reaches a changed cell, and ends the incremental global routing, which routes those nets and keeps every other guide. ``eco_route.tcl`` records the wiring of every kept net, runs the detailed router and the antenna rounds, counts the kept nets whose wiring the router changed, and fails when antenna violations are left. It extracts the routed result after the database is written and reports its timing. The antenna repair that the old stage ran on the global routes is left out. Antennas are repaired after detailed routing, on the wires, as in the route stage.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``eco_changes.rpt``
     - cells added, resized, moved and removed, and every net routed again
   * - ``eco_route.rpt``
     - nets routed again and kept, kept nets whose wiring the router changed, violations, antenna rounds
   * - ``eco_clock_taps.rpt``
     - each tap's mean arrival at the slow corner before the padding
   * - ``eco_setup.rpt``, ``eco_hold.rpt``
     - worst paths on the extracted result
   * - ``eco_electrical_before.rpt``, ``eco_electrical_after.rpt``
     - slew, capacitance and fanout misses before and after
   * - ``summary.txt``
     - lines ``eco_start`` (extracted input), ``eco`` (after the repairs) and ``eco_route`` (extracted result)

A stage whose extraction fails must stop before any edit. This was seen once by pointing ``FLOW_HOME`` at a copy of the platform folder without ``rcx_patterns.rules``. The extraction session stopped and the stage failed without writing a database::

    [ERROR RCX-0468] Can't open extraction model file .../rcx_patterns.rules
    Error: eco.tcl, 22 child killed: segmentation violation
    xe_top eco: failed, see .../logs/eco.log

Results
-------

The padding added 78 buffers in front of the clock taps, ``repair_design`` 9 buffers and ``repair_timing`` 196 hold buffers, and 2 cells were resized. No cell was moved or removed. The stage routed 510 nets again, 227 that lost their wires and 283 new ones, and 20,982 nets kept their wires. A comparison of every net's wire data between the input and ``6_4_eco_grt.odb`` found these 20,982 unchanged.

The detailed router went from 988 violations after iteration 0 to 291, 282 and 18, reached 12 at iteration 4, and ended at 11 after 64 iterations. One antenna round put 4 diodes on 3 nets and routed again from 275 to 17. The stage took 25 min 48 s, of which 30 s for ``eco.tcl`` and about 12 min for each detailed route. A repeat run with the same scripts gave the same changes, counts and slacks in 27 min 22 s. The 17 violations left are all shorts of ``response_data[23]`` at tile 0's west edge, which the input has too::

    violation type: Short
        srcs: net:response_data\[23\] inst:u_tile0
        bbox = ... on Layer Metal5

The router changed the wiring of 219 kept nets. Among them are all 12 nets of the clock trunk, whose input wiring carried the input's spacing violations. ``clk_trunk_root_out`` went from 1,788 um and 0.245 pF to 910 um and 0.109 pF. Against the input's parasitics, the clock now reaches station 4's slots 0.47 ns earlier at the fast corner and its FIFO only 0.29 ns earlier. The worst hold path, from ``u_station4.g_slot[2].data[9]`` to ``u_station4.u_fifo.g_entry[2].value[59]``, had +0.112 ns with the input's parasitics after the changes and has −0.105 ns on the routed result.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Input, extracted
     - After the repairs
     - Result, extracted
   * - Setup WNS, slow (ns)
     - +0.100
     - +0.528
     - +0.366
   * - Setup TNS, slow (ns)
     - 0
     - 0
     - 0
   * - Hold WNS, slow (ns)
     - +0.043
     - +0.118
     - +0.045
   * - Hold WNS, fast (ns)
     - −0.124
     - +0.100
     - −0.105
   * - Slew, capacitance and fanout misses
     - 35, 8, 1
     - not reported
     - 22, 8, 0
   * - Detailed-routing violations
     - 44
     - not routed
     - 17
   * - Cells
     - 20,232
     - 20,515
     - 20,519

The column after the repairs reads the input's parasitics for the kept nets, and the changed nets have no extracted parasitics at that point. The old stage, which routed every net again, had taken setup on run top-r2's database from −0.474 to −0.956 ns, and on run top-r3's database it had not converged (58 violations after 48 iterations and 40 minutes).

Not done and not checked
------------------------

- The stage keeps the wires that it does not change, but the detailed router still rewires kept nets around the input's own violations, the clock trunk among them, after the padding and the hold repair have been sized on the old trunk. Clearing the trunk's spacing violations in the route stage, or holding the trunk's wires during the ECO's routing, is not done.
- This run's result was not filled, streamed or judged by sign-off.
- The router's iteration cap is the route stage's (64). On this database the iterations after the fifth removed 1 violation in the first route and 5 in the antenna round's route, and took about 7 and 9 minutes.
