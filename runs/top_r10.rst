Top run r10: global routing without overflow
============================================

Run top-r10 takes run top-r4's placement and clock tree unchanged (every stage up to ``6_1_cts.odb`` is byte for byte run top-r4's) and changes only the top's global-routing stage. Detailed routing now starts from global routes without overflow, which closes the last target that stayed open from the top's routing.

Cause
-----

Run top-r4's global routing left 295 overflow, nearly all of it over and beside the two upright model memories, in gcells where the router counted no Metal5 capacity. Metal5 over a memory holds only the single via stacks of its macro grid, and detailed routing used it without a violation, so the zero was the router's own. Runs top-r5, top-r7 and top-r8 routed globally up to TopMetal1 to get around it, which moved the west end's routes and lost setup there.

A trial on run top-r4's tree database found the mechanism. With Metal5 as the top routing layer, the global router closes Metal5 over a macro whose obstructions reach Metal4. When the model memories' master was read as a standard cell, whose obstructions the router takes shape by shape, Metal5's resource rose and the overflow fell to the west end's vertical tracks (30 congestion rounds)::

    Metal5          246659         87404           35.44%             3 /  1 / 111     (block)
    Total           713091        241253           33.83%             6 /  4 / 324
    Metal5          269138         92615           34.41%             0 /  1 /  1      (standard cell)
    Total           735871        239583           32.56%             0 /  3 / 17

The 17 that remained lay in the die margin west of memory A and beside the model column, one over on each edge, where the west end's only vertical tracks are. With 80 congestion rounds the same trial ended without overflow. The trials ran at 4 threads, where run top-r4's placement gave 324 overflow in place of 295. A Metal2 adjustment of 0.5 in place of 0.65 did as well, and was not taken, because it leaves less of Metal2 to the cells' pin access everywhere.

Sign-off's slow corner reads about 0.5 ns less setup than the flow on the register file's read path (run top-r9: +0.291 ns against +0.799 ns for ``host_word[0]`` to ``response_data[14]``). Sign-off times the slow corner with the extraction's maximum capacitance, 12% over nominal (its SPEF files carry ``*C_UNIT 1.12 PF``, and 0.88 at the fast corner), while the flow timed both corners on nominal wires. The path's ``nand3_1`` drives 171 fF in sign-off and 154 fF in the flow, with a slew of 2.3 ns.

Fix
---

``flow/scripts/top_global_route.tcl`` and ``flow/xe_top/route.tcl`` (see the specification, *Global routing of the top*):

- For each complete global route the upright model memories' master is read as a standard cell and is a block again before any other step runs. The stage runs 80 congestion rounds and fails on any overflow.
- The repairs on the global routes time the slow corner with 12% more wire capacitance and the fast corner with 12% less, and give vias the kit's resistance.
- Setup is repaired on the global routes with a margin of 0.5 ns, ahead of hold.
- The repairs' incremental routes left two edges one over in a first attempt of this run, which the stage's check stopped (``GRT-0116``). The stage now ends with a second complete route of the repaired design, under the same gate.

The flat checks across the levels now read each corner's wires as sign-off does (``scripts/flat_sta.sh``, described in the design checks). On a copy of the top's ``6_final.spef`` without its capacitance unit the check stopped as it should::

    flat timing: FAIL (no capacitance unit in /tmp/no_unit.spef)

Results
-------

Both complete routes ended without overflow on any layer::

    Total           735871        238519           32.41%             0 /  0 /  0     (first route)
    Total           735871        240735           32.71%             0 /  0 /  0     (after the repairs)

The congestion report of the second route still lists one edge of the router's two-dimensional grid, in band 5 under tile 5 (``capacity:22 usage:23``), which no layer carries. A complete route of the final global-routing database without allowed congestion (4 threads), which the router stops on any overflow of its own count, passed. The taps took 35 pad buffers on the global routes, against 169 in run top-r4, because their global routes now cross the memories, as in run top-r8. Setup repair found no path under its margin, and hold repair added 2 buffers and resized 8 cells. Detailed routing reached 0 violations in seven iterations and one antenna round, and the ECO stage mended every slew and capacitance pin in two rounds (18 and 5 cells added)::

    grt        cells  19571  area   477479.3  util  65.9%  wns   0.756  tns     0.000  hold slow   0.249 fast   0.072  overflow 0.000
    route violations 0, antenna rounds 1
    eco: 18 cells added, 10 resized, 0 moved, 0 removed, 67 nets to route again
    final      cells  19661  area   478085.3  util  66.0%  wns   0.842  tns     0.000  hold slow   0.151 fast   0.022

``signoff run signoff/xe_top.toml -j 8`` passed every check but ``record``, whose recorded figures were run top-r9's (setup 0.722 ns against the recorded 0.291 ns, beyond the 0.17 ns tolerance). ``signoff run signoff/xe_top.toml -j 6 --record`` on the same databases then ended in SIGNOFF PASS (30 checks passed, the record check not applicable) and wrote this run's figures to ``runs/signoff.csv``. The project's checks passed on the same databases, the flat ones with each corner's capacitance.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run top-r9
     - Run top-r10
   * - Global-routing overflow, first route and before detailed routing
     - 295, 295
     - 0, 0
   * - Metal5 resource of the global router
     - 246,659
     - 269,138
   * - Pad buffers on the global routes
     - 169
     - 35
   * - Setup WNS slow, sign-off (ns)
     - +0.291
     - +0.722
   * - Hold WNS fast, sign-off (ns)
     - +0.036
     - +0.050
   * - Port skew at the ``clk`` port registers, sign-off (ns)
     - 0.184
     - 0.318
   * - Worst slew, slow, sign-off (ns, limit 0.595)
     - 0.490
     - 0.522
   * - Static IR drop, top (%)
     - 0.073
     - 0.084
   * - Power, sign-off (mW)
     - 147.5
     - 147.1
   * - Cells, standard-cell area (um²)
     - 19,787, 479,622
     - 19,661, 478,085
   * - Wire length, sign-off (um)
     - 1,745,370
     - 1,724,848
   * - ``clk`` insertion over both levels, slow, each corner's capacitance (ns)
     - 3.719 to 4.410
     - 3.166 to 3.855
   * - ``clk`` skew over both levels, slow and fast, each corner's capacitance (ns)
     - 0.690, 0.297
     - 0.689, 0.300
   * - Flat setup slow, flat hold fast, each corner's capacitance (ns)
     - +0.183, +0.012
     - +0.608, +0.028

The last three rows come from the flat checks with each corner's capacitance, run on both runs' final databases. Run top-r9's insertion, 4.410 ns at most, stays under the 4.6 ns cap, and its skew is within 1 ps of run top-r10's. With nominal wires at both corners, as before, run top-r10 reads 3.027 to 3.684 ns, 0.657 ns and 0.315 ns of skew, and +0.842 and +0.012 ns of flat slack.

What stays open
---------------

The clock skew over both levels at the slow corner, 0.689 ns against 0.7 ns, has 11 ps of margin once sign-off's capacitance is applied. The ECO stage and the final reports still time both corners on nominal wires, so the flow's own figures after detailed routing read more setup than sign-off (+0.842 ns against +0.722 ns). The global router's closing of Metal5 over a macro is worked around, not removed: the master is read as a standard cell only inside the global-routing stage.
