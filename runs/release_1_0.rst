Release 1.0
===========

Release 1.0 is built from tile run tile-r5 and top run top-r4. The flow at the release commit rebuilds both databases. The top's final database and DEF written by ``make top-gds`` at that commit are byte for byte those of run top-r4, and the tile's are those of run tile-r5.

Sign-off
--------

Both levels were judged from the project's root with the release commit's configuration, the tile first so that the top's LVS finds the tile's own result::

    signoff run signoff/xe_tile.toml -j 4 --record
    SIGNOFF PASS xe_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

    signoff run signoff/xe_top.toml -j 6 --record
    SIGNOFF OPEN xe_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (sign-off)
     - ``xe_tile``
     - ``xe_top``
   * - Setup WNS, slow (ns)
     - +0.298
     - +0.190
   * - Hold WNS (ns)
     - +0.058
     - +0.036
   * - Static IR drop, worst rail
     - 0.056%, fed at the tile's Metal5 straps
     - 0.073%, fed at the 1,755 and 1,760 assumed TopMetal2 crossings
   * - Power (mW)
     - 19.25
     - 147.5, each tile counted with its own run's 19.25 mW
   * - Die area (um²)
     - 555,489 (goal 555,500)
     - 5,378,027 (goal 5,485,000)
   * - DRC
     - clean
     - clean (3 of 3 items, with the extra rules)
   * - Time
     - 13 minutes
     - 27 minutes, DRC 26 of them

The top's open items are the electrical rows of ``signoff/pending``: at the slow corner, six write-data pins of model memory B over their 0.595 ns slew limit (worst 0.656 ns), bank 0's ``A_DOUT[9]`` and ``A_DOUT[10]`` over their 64 fF capacitance limit (worst 75.3 fF), and the scan enable's ``fanout8686`` at 654.7 fF against 600 fF in ``shift``. Two trials of the ECO stage on this database are recorded in the record of run top-r4. Neither closed them without breaking the clock trunk's wires or hold.

A release run (``signoff run --release``), which allows nothing open, was made of the tile (``--release``, SIGNOFF PASS with 29 checks). It was not made of the top, whose sign-off is open, and which takes 80 minutes a run.

Project checks
--------------

``make project-checks`` with both levels' final databases and extracted parasitics (``TILE_FINAL=6_final.odb TOP_FINAL=6_final.odb TILE_SPEF=build/xe_tile/6_final.spef TOP_SPEF=build/xe_top/6_final.spef``), as ``make signoff`` runs it:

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
     - PASS: ``clk`` insertion 3.591 to 4.253 ns and skew 0.662 ns at the slow corner, 0.316 ns at the fast corner
   * - flat timing
     - PASS at both corners in both modes; worst setup +0.710 ns slow, worst hold +0.003 ns fast
   * - TopMetal2 spacing
     - PASS, no TopMetal2 shape on either level
   * - pin order
     - PASS, 292 tile and 408 top pins equal to the committed tables
   * - IR feed points
     - PASS

Hand-off
--------

``make handoff`` wrote both levels' views into ``build/LEVEL/handoff/``: GDS, LEF, Liberty and SPEF for the slow, typical and fast corners, the netlist with and without supply pins, the constraints of each mode at each corner, and the pin order. Each folder's ``README.rst`` marks the figures that rest on the SRAMs' and the tile's abstracts as estimates.

What was run from a clean checkout
----------------------------------

``make ci`` passed from a fresh clone with an empty ``HOME`` (about 9 minutes). ``make signoff``, ``make handoff`` and the project checks ran in the working build folder, whose stages were up to date with the release commit's scripts, and not from a clean checkout: a clean rebuild of both levels and both sign-off runs takes about three hours.

Not checked
-----------

DRC density, which sign-off leaves out by its own note; the SRAMs inside, which DRC and LVS treat as black boxes; the strict antenna deck at the tiles' pins in the top; and timing of the hand-off SPEF files, which differ from sign-off's own extraction.
