Top run r3: the top on tile run r4, with an ECO stage on the routed database
============================================================================

Run r3 rebuilt the top from synthesis (``make top-gds``) on the views of tile run r4. Besides the new tile, it carries every fix that run top-r2's sign-off called for:

- the clock gates of the lanes open in reset (see tile run r4), and synthesis by one ABC pass with a delay target, which gives the top's own logic 10,909 cells without buffers and ties (10,272 before)
- the scan stitching finds a synchronizer's second stage by its D pin
- ``[[allow]]`` entries for the three constant ``vis_baseline`` bits and ``htrans[0]``, and ``[[crossing]]`` entries for every crossing by scheme (both checks passed on run top-r2's netlist before this run)
- hold repaired to a margin of 0.1 ns, a delay cell in front of the reset synchronizer's reset pins, and the roots of the gated trees split to at most 8 loads
- an ECO stage after detailed routing (``flow/scripts/eco.tcl`` and ``eco_route.tcl``): the clock taps padded again against the extracted trunk, ``repair_design`` and ``repair_timing`` against extracted parasitics, and every net routed again

Floorplan and global routing
----------------------------

The taller tile (703.08 um) makes the die 5,219.52 × 1,050.84 um, an aspect of 4.97:1. The west end stays 388.32 um wide and the band 32 rows.

Global routing left 1,202 overflow, over the flow's limit of 1,000, which was raised to 1,500 to let the run go on::

    Metal2           96616         51156           52.95%             1 /  2 / 110
    Metal3          176861        101317           57.29%             4 /  1 / 486
    Metal4          229681         53162           23.15%             1 /  3 / 371
    Metal5          270971         99909           36.87%             4 /  1 / 235
    Total           774129        305544           39.47%            10 /  7 / 1202

Two thirds of it lies over the east model memory (x 200 to 300 um) and the rest in the input stage's column and at tile 0's west edge. The nets in it are the chain bus into tile 0, the east memory's read data, the bridge's response and the register file's outputs. The placer puts the model memory's output register, the bridge and the register file east of the east memory, so all of their nets cross it, and its supply vias leave the global router no capacity on Metal5 at the height of each supply band.

Detailed routing did not converge: 64 iterations ended with 32 shorts, all at tile 0's west edge, where nets such as ``response_data[23]`` were pushed onto Metal4 and Metal5 over the tile::

    violation type: Short
        srcs: net:response_data\[23\] inst:u_tile0
        bbox = (398.4000, 684.5000) - (454.3800, 684.7000) on Layer Metal5

Two antenna rounds left 44 violations.

ECO stage
---------

On the extracted routed database the ECO stage read a setup slack of +0.100 ns and a hold slack of −0.124 ns at the fast corner. The clock taps' mean arrivals at the slow corner lay between 3.680 ns (tile 2) and 4.234 ns (station 5's gates), and 78 padding buffers brought every tap within 0.06 ns of the latest. ``repair_design`` added 9 buffers and ``repair_timing`` 196 hold buffers. All 21,209 nets were then routed again, because an incremental run on run top-r2's routed database had started from 212,000 violations, and the router cannot read back its own off-grid steps onto macro pins and ports (DRT-1010).

That routing did not converge either. After 48 iterations and 40 minutes it still had 58 violations, against 44 for the stage before it, and the antenna rounds would have routed again from there::

    Completing 100% with 6260 violations.
    ...
    Completing 100% with 58 violations.

It was stopped. The ECO stage (``make top-eco``) stays in the flow but outside the chain to GDS, so this run's database is the detailed-route stage's, with its 44 violations, filled and streamed (``make top-gds``). On a trial copy of run top-r2's routed database the same stage had routed clean, but its setup slack after extraction fell from −0.474 to −0.956 ns, because the repairs were sized against the wires that the new routing then replaced. The stage needs a routing that keeps the existing wires before it can close anything.

The flow's extraction of the final database reads::

    final      cells  20232  area   486848.9  util  57.5%  wns   0.100  tns     0.000  hold slow   0.043 fast  -0.124

Trial r3b: the model memory's register beside its pins
------------------------------------------------------

A copy of the run moved the 128 bits of ``u_model_mem.held`` after global placement to the edge of the loader column, each beside its memory's read-data pin. Global routing then left 2,948 overflow, most of it on the register's outputs and on the chain bus, which now crossed the east memory as well. The trial was stopped there and the change was not kept.

A quick global route without the clock tree tested the supply vias over the model memories instead. With the via arrays between Metal4 and TopMetal1 cut to one cut each (``add_pdn_connect -max_rows 1 -max_columns 1``), the overflow over the east memory fell from 338 to 185, and the power grid check still found every shape connected. This is not in the flow yet.

Sign-off
--------

``signoff run signoff/xe_top.toml -j 8 --record`` judged the final database. The checks that failed on run top-r2 for reasons outside the layout now pass: ``gatesim`` (22 of 22 runs from random starts, on the synthesized and the final netlist), ``structure`` and ``crossings`` with their new entries, and ``record``, which wrote the top's figures to ``runs/signoff.csv``. The verdict is SIGNOFF FAIL with 24 checks passed, among them DRC, antenna, grid, IR drop (0.082% on VDD, 0.066% on VSS) and power (32.4 mW), and ``levels`` open because the tile's own run is open. The model memory's read path, the removal check at the reset synchronizer and the fanout of the gated trees' roots no longer miss.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Result
     - Cause
   * - slack
     - setup −0.097 ns (``func``, slow), hold −0.078 ns (fast), 17 endpoints
     - setup: the synchronized reset into tile 2's ``rst_n``, which now also opens the lanes' clock gates; hold: the visibility chain from station 1 to station 2, whose clocks arrive 0.3 ns apart
   * - clocks
     - port skew 0.655 ns at the ``vis_*`` registers against 0.5
     - the east end's taps arrive late (see the clock tree below)
   * - electrical
     - 42 slew, 18 capacitance and 1 fanout misses at the worst corner and mode
     - the east model memory's tied BIST inputs and read-data pins, and the scan enable at station 5
   * - routing, lvs
     - 12 shorts on Metal5 and a supply short through ``response_data[23]``
     - the detailed router's 44 violations at tile 0's west edge
   * - drc
     - passes, 3 of 3 items, with the extra rules (76 minutes)
     - the SRAMs are checked as black boxes and density is not checked, by sign-off's own notes

Project checks
--------------

``make project-checks`` with the final databases and both levels' extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - PASS (792 samples)
   * - scan chains and shift
     - PASS: four chains of 4,716 to 4,722 flops through the tiles, 4,829 ``clk`` and 85 ``fclk`` flops in the top, every synchronizer's first stage followed by its second, 264 pattern bits through each chain without error
   * - tile channels
     - PASS
   * - clock tree
     - FAIL: insertion 3.355 to 4.437 ns and skew 1.083 ns at the slow corner; 1.733 to 2.401 ns and 0.667 ns at the fast corner
   * - flat timing
     - FAIL: setup +0.034 ns at the slow corner; hold −0.134 ns at the fast corner on the visibility chain and −0.087 ns on tile 2's result bus; every tile hop met (hold +0.492 ns)

Not checked on this layout: the strict antenna deck, and the ECO stage's result, which was not completed.
