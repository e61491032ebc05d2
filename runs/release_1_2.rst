Release 1.2
===========

Release 1.2 is built from tile run tile-r5 and top run top-r21, at commit be6074e. Both levels are signed off. Against release 1.1 the tile's timing views and the hand-off SPEF files carry sign-off's wire capacitance at each corner, the top's clock tree is balanced clock gate by clock gate, and the top's ECO stage repairs the routed database at sign-off's capacitance. The floorplan is release 1.1's, since the third attempt at the top's starting utilization did not close (runs/top_r11.rst and runs/top_r14.rst). The whole release was rebuilt from a fresh clone of that commit, whose empty build folder was the only thing added, with the defaults of the Makefile (8 threads, seed 1):

.. code-block:: sh

    make signoff
    make handoff
    signoff run signoff/xe_tile.toml -j 4 --release --out build/signoff-release/xe_tile
    signoff run signoff/xe_top.toml -j 8 --release --out build/signoff-release/xe_top

The databases that ``make signoff`` built are byte for byte those of the recorded runs: the tile's ``6_final.def`` equals run tile-r5's, and the top's ``6_2_grt.odb``, ``6_3_route.odb``, ``6_4_eco.odb`` and ``6_final.def`` equal run top-r21's.

Sign-off
--------

``make signoff`` ran each level's sign-off and then the project's checks, and exited 0 after 102 minutes (6,134 s, with the hand-off and the release runs beside its last half hour)::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, faults

The two release runs, which fail on any open item, ran in the same checkout beside the end of ``make signoff`` once the databases existed, and passed (563 s for the tile, 736 s for the top)::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, faults

A first release run of the top was started by mistake in another checkout, whose build folder held run top-r14's databases, and failed there (setup -0.169 ns, hold -0.089 ns, port skew 0.697 ns, record). Its result does not describe this release and was set aside.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (sign-off)
     - ``xe_tile``
     - ``xe_top``
   * - Setup WNS, slow (ns)
     - +0.298
     - +0.437 (release 1.1: +0.722)
   * - Hold WNS (ns)
     - +0.058
     - +0.061 (+0.050)
   * - Worst slew against its limit, slow
     - within every limit
     - 0.443 ns against 0.595 ns at model memory B's ``A_DIN[4]``
   * - Port skew at the ``clk`` port registers (ns, limit 0.5)
     - 0.148
     - 0.275 (0.318)
   * - Static IR drop, worst rail
     - 0.056%, fed at the tile's Metal5 straps
     - 0.115% (0.084%), fed at the 1,755 and 1,760 assumed TopMetal2 crossings
   * - Power (mW)
     - 19.25
     - 147.26, each tile counted with its own run's 19.25 mW
   * - Die area (um²)
     - 555,489 (goal 555,500)
     - 5,378,027 (goal 5,485,000)
   * - Cell area (um²)
     - 402,559
     - 477,338 (478,085)
   * - DRC, LVS
     - clean
     - clean (DRC 3 of 3 items, with the extra rules)

At the release commit ``runs/signoff.csv`` held the figures of runs tile-r5 and top-r21. The top's slack, power, routing and size figures were written by ``signoff run --record --only slack,power,routing,size`` on run top-r21's databases, and a complete sign-off run on the same databases then passed with its record check (17 of 17 items).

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
     - PASS: ``clk`` insertion 3.118 to 3.649 ns and skew 0.531 ns at the slow corner, 0.243 ns at the fast corner
   * - flat timing
     - PASS at both corners in both modes; worst setup +0.363 ns slow, worst hold +0.041 ns fast
   * - TopMetal2 spacing
     - PASS, no TopMetal2 shape on either level
   * - pin order
     - PASS, 292 tile and 408 top pins equal to the committed tables
   * - IR feed points
     - PASS

Hand-off
--------

``make handoff`` wrote both levels' views into ``build/LEVEL/handoff/`` in 153 s: GDS, LEF, Liberty and SPEF for the slow, typical and fast corners, the netlist with and without supply pins, the constraints of each mode at each corner, and the pin order. The SPEF files of both levels carry ``*C_UNIT 1.12 PF``, ``1 PF`` and ``0.88 PF`` at the slow, typical and fast corners, and the timing models were written on them. The stage's check of the units stopped as it should on a copy of the tile's views whose fast SPEF carried ``1 PF``::

    Error: handoff.tcl, 63 xe_tile_fast.spef does not carry the capacitance unit 0.88 PF of its corner

What was run
------------

``make ci`` passed with an empty ``HOME`` on a clone of the release commit (642 s, 4 threads). The back-end commands ran inside ``make signoff``, and ``make project-checks``, ``make check-pin-order`` and ``make check-power-sources`` inside its checks. ``make pin-order`` and ``make power-sources``, which rewrite committed files, were not run in the release checkout. Their checks passed, and they compare the same output with the committed files.

Not checked
-----------

DRC density, which sign-off leaves out by its own note; the SRAMs inside, which DRC and LVS treat as black boxes; the strict antenna deck at the tiles' pins in the top; and timing of the hand-off SPEF files in a receiving tool. The flow's own final reports still time both corners at nominal capacitance, although the ECO stage before them now repairs at sign-off's. The ECO stage's check that every kept net's wiring is unchanged was never seen to fail, because no input makes the splice touch a net outside its list. Release 1.1's commands that this release did not change (``make model``, ``cases``, ``bench``, ``early``, ``check-floorplan``, ``check-topmetal2-cases``) were not run again from a separate clone.
