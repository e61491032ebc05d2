Release 1.3
===========

Release 1.3 is built from tile run tile-r10 and top run top-r33. Both levels are signed off. Against release 1.2 both levels carry spare clusters, the top's ``ID[7:0]`` comes from sixteen tie cells as a revision that a metal-only change can set, the tile has the top's ECO stage on its routed database, and the top's west end has a route channel, which widens the die by 82.56 um (``top_r32.rst``). A metal-only change stage was tried on both levels (``metal_trials.rst``). The function and the testbench are release 1.2's, and ``ID`` reads 0x58450001.

The release was rebuilt from a fresh clone of commit 007137b, whose empty build folder was the only thing added, with the defaults of the Makefile (8 threads, seed 1):

.. code-block:: sh

    make signoff
    make handoff
    signoff run signoff/xe_tile.toml -j 4 --release --out build/signoff-release/xe_tile
    signoff run signoff/xe_top.toml -j 8 --release --out build/signoff-release/xe_top

While the top was being built, the clone was fast-forwarded to commit 27ec155, which renewed the top's figures in ``runs/signoff.csv`` from run top-r33 and changed documents, the pending list and the top trial's patch, none of them an input of the flow. The sign-off runs and the project's checks ran on that commit. The databases that ``make signoff`` built are byte for byte those of the recorded runs: the tile's ``6_final.def`` and timing views equal run tile-r10's, and the top's ``6_2_grt.odb``, ``6_3_route.odb`` and ``6_final.def`` equal run top-r33's.

Sign-off
--------

``make signoff`` ran each level's sign-off and then the project's checks, and exited 0 after about 110 minutes, with other runs beside it::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, faults

The two release runs, which fail on any open item, ran in the same checkout once ``make signoff`` had ended, and passed::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's sign-off on the main line's build of run top-r33, which wrote its figures to ``runs/signoff.csv`` with ``--record``, passed as well (30 checks, the record not compared).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``xe_tile`` 1.2
     - ``xe_tile`` 1.3
     - ``xe_top`` 1.2
     - ``xe_top`` 1.3
   * - Setup WNS, slow (ns, sign-off)
     - +0.298
     - +0.100
     - +0.437
     - +0.585
   * - Hold WNS (ns, sign-off)
     - +0.058
     - +0.074
     - +0.061
     - +0.058
   * - Flat setup and hold across both levels (ns)
     - 
     - 
     - +0.363, +0.041
     - +0.269, +0.038
   * - ``clk`` insertion, every flop of both levels, slow (ns)
     - 
     - 
     - 3.118 to 3.649
     - 2.705 to 3.302
   * - Skew, every flop of both levels, slow and fast (ns)
     - 
     - 
     - 0.531, 0.243
     - 0.596, 0.248
   * - Port skew at the ``clk`` port registers (ns)
     - 0.148
     - 0.168
     - 0.275
     - 0.144
   * - Power (mW)
     - 19.25
     - 19.77
     - 147.26
     - 150.51
   * - Static IR drop, worst rail
     - 0.056%
     - 0.058%
     - 0.115%
     - 0.080%
   * - Cell area (um², spares included)
     - 402,559
     - 412,547
     - 477,338
     - 480,170
   * - Spare cells
     - none
     - 336 cells, 5,283.5 um², 16 clusters, reach 300 um
     - none
     - 252 cells, 3,962.6 um², 12 clusters, reach 540 um
   * - Starting utilization (without and with spares)
     - 57.7%
     - 57.7%, 58.7%
     - 41.3%
     - 40.5%, 41.0%
   * - Die area (um²)
     - 555,489
     - 555,489
     - 5,378,027
     - 5,465,408
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

The tile's setup slack fell because its placement took the spare clusters and its margins are set at sign-off's capacitance (``tile_r6.rst``). The top's setup slack rose above release 1.2's, which the review of release 1.2 asked to keep. The top's routed skew is 0.596 ns, 0.065 ns above release 1.2's, and grew by 0.106 ns from the global routes' 0.490 ns. Its latest flop is ``u_station4.g_slot[2].baseline[3]`` at 3.302 ns. The whole clock came 0.35 to 0.41 ns earlier than in release 1.2, because the clock's feed down the route channel no longer detours round the crowded west end.

Project checks
--------------

``make signoff`` ran the project's own checks on the final databases and extracted parasitics of both levels. The clock tree and flat timing read each corner's wires with sign-off's capacitance.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - PASS (792 samples)
   * - scan chains and shift
     - PASS on both levels
   * - tile channels
     - PASS
   * - clock tree
     - PASS: ``clk`` insertion 2.705 to 3.302 ns and skew 0.596 ns at the slow corner, 0.248 ns at the fast corner
   * - flat timing
     - PASS at both corners in both modes; worst setup +0.269 ns slow, worst hold +0.038 ns fast
   * - TopMetal2 spacing
     - PASS, no TopMetal2 shape on either level
   * - pin order
     - PASS, 292 tile and 408 top pins equal to the committed tables
   * - IR feed points
     - PASS
   * - spare reach
     - PASS: tile 16 of 16 clusters complete, farthest register 210.7 um from a cluster against 300 um; top 12 of 12, farthest register ``u_model_mem.held[32]`` 491.0 um against 540 um
   * - revision cells
     - PASS: 16 cells, revision 0x01 as in the RTL

Hand-off
--------

``make handoff`` wrote both levels' views into ``build/LEVEL/handoff/`` in about two minutes, beside the top's release run: GDS, LEF, Liberty and SPEF for the slow, typical and fast corners, the netlist with and without supply pins, the constraints of each mode at each corner, and the pin order. The SPEF files carry ``*C_UNIT 1.12 PF``, ``1 PF`` and ``0.88 PF`` at the slow, typical and fast corners.

What was run
------------

``make ci`` passed with an empty ``HOME`` on a clone of commit 4abe86a (524 s, 4 threads), whose later commits change only documents. The back-end commands ran inside ``make signoff``, and ``make project-checks`` inside it. ``make pin-order`` and ``make power-sources``, which rewrite committed files, ran on run top-r32's final database, whose pins and grid are run top-r33's, and their checks passed on the release's databases. The trials of the metal-only stage ran on the main line's build, on the same final databases.

Not checked
-----------

DRC density, which sign-off leaves out by its own note; the SRAMs inside, which DRC and LVS treat as black boxes; the strict antenna deck at the tiles' pins in the top; and timing of the hand-off SPEF files in a receiving tool. The ECO stage's check that every kept net's wiring is unchanged was never seen to fail. Release 1.2's commands that this release did not change (``make model``, ``cases``, ``bench``, ``early``, ``check-floorplan``, ``check-topmetal2-cases``) were not run again from a separate clone. The tile's ECO stage stays fragile against small changes of its placement (runs tile-r11 to tile-r13), and the spare clusters hold no antenna diode, so a long metal-only route must end at a gate with a large input (``metal_trials.rst``).
