Release 1.0
===========

Release 1.0 is built from tile run tile-r5 and top run top-r9, at commit 334228d. Both levels are signed off. The whole release was rebuilt from a fresh clone of that commit, whose empty build folder was the only thing added, with the defaults of the Makefile (8 threads, seed 1):

.. code-block:: sh

    make signoff
    make handoff
    signoff run signoff/xe_tile.toml -j 4 --release --out build/signoff-release/xe_tile
    signoff run signoff/xe_top.toml -j 8 --release --out build/signoff-release/xe_top

The databases that ``make signoff`` built are byte for byte those of the recorded runs: the tile's ``6_final.def`` equals run tile-r5's, and the top's ``6_3_route.odb``, ``6_4_eco.odb`` and ``6_final.def`` equal run top-r9's.

Sign-off
--------

``make signoff`` ran each level's sign-off and then the project's checks, and exited 0 after 80 minutes (4,795 s: tile flow 15 minutes, top flow 24 minutes with its ECO stage 6, tile sign-off 8, top sign-off 26, project checks 7)::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, faults

The two release runs, which fail on any open item, followed in the same checkout and passed (9 and 10 minutes)::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (sign-off)
     - ``xe_tile``
     - ``xe_top``
   * - Setup WNS, slow (ns)
     - +0.298
     - +0.291
   * - Hold WNS (ns)
     - +0.058
     - +0.036
   * - Worst slew against its limit, slow
     - within every limit
     - 0.490 ns against 0.595 ns at model memory B's ``A_DIN[52]``
   * - Static IR drop, worst rail
     - 0.056%, fed at the tile's Metal5 straps
     - 0.073%, fed at the 1,755 and 1,760 assumed TopMetal2 crossings
   * - Power (mW)
     - 19.25
     - 147.5, each tile counted with its own run's 19.25 mW
   * - Die area (um²)
     - 555,489 (goal 555,500)
     - 5,378,027 (goal 5,485,000)
   * - DRC, LVS
     - clean
     - clean (DRC 3 of 3 items, with the extra rules)
   * - Time, in ``make signoff`` and in the release run
     - 8 and 9 minutes
     - 26 and 10 minutes (DRC 25 and 8, the first beside other runs)

At the release commit ``runs/signoff.csv`` held the figures of runs tile-r5 and top-r4, and the record check accepted run top-r9's, which lie within its 2% (setup within 2% of the period). A further run of the top with ``--record`` in the release checkout (SIGNOFF PASS, 30 checks, the record check not applicable) then wrote run top-r9's figures, which are committed.

Project checks
--------------

``make signoff`` ran the project's own checks on the final databases and extracted parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - PASS (792 samples)
   * - scan chains and shift
     - PASS on both levels; six chains of the top, every synchronizer's first stage followed by its second
   * - tile channels
     - PASS
   * - clock tree
     - PASS: ``clk`` insertion 3.580 to 4.245 ns and skew 0.665 ns at the slow corner, 0.315 ns at the fast corner
   * - flat timing
     - PASS at both corners in both modes; worst setup +0.659 ns slow, worst hold +0.003 ns fast
   * - TopMetal2 spacing
     - PASS, no TopMetal2 shape on either level
   * - pin order
     - PASS, 292 tile and 408 top pins equal to the committed tables
   * - IR feed points
     - PASS

Hand-off
--------

``make handoff`` wrote both levels' views into ``build/LEVEL/handoff/`` in 107 s: GDS, LEF, Liberty and SPEF for the slow, typical and fast corners, the netlist with and without supply pins, the constraints of each mode at each corner, and the pin order, whose tables equal the committed ones. Each folder's ``README.rst`` marks the figures that rest on the SRAMs' and the tile's abstracts as estimates.

What was run from a clean checkout
----------------------------------

Every command of the README was also run from a second fresh clone of the same commit, with an empty ``HOME`` and ``THREADS=4``, one after another. Each exited 0: ``make model`` (2 s), ``make cases`` (7 s), ``make cases-check`` (7 s), ``make bench`` (28 s), ``make function`` (365 s), ``make early`` (103 s), ``make check-floorplan`` (1,539 s, which builds both levels to placement), ``make check-topmetal2-cases`` (24 s) and ``make ci`` (432 s). The back-end commands (``make route``, ``make gds``, ``make views``, ``make top-eco``, ``make top-gds``) ran inside ``make signoff``, and ``make project-checks``, ``make check-pin-order`` and ``make check-power-sources`` inside its checks. ``make pin-order`` and ``make power-sources``, which rewrite committed files, were run in the release checkout afterwards and left it unchanged.

Not checked
-----------

DRC density, which sign-off leaves out by its own note; the SRAMs inside, which DRC and LVS treat as black boxes; the strict antenna deck at the tiles' pins in the top; and timing of the hand-off SPEF files, which differ from sign-off's own extraction. The ECO stage's check that every kept net's wiring is unchanged was never seen to fail, because no input makes the splice touch a net outside its list.
