Release 1.1
===========

Release 1.1 is built from tile run tile-r5 and top run top-r10, at commit c29f694. Both levels are signed off, and the top's detailed routing starts from global routes without overflow. The whole release was rebuilt from a fresh clone of that commit, whose empty build folder was the only thing added, with the defaults of the Makefile (8 threads, seed 1):

.. code-block:: sh

    make signoff
    make handoff
    signoff run signoff/xe_tile.toml -j 4 --release --out build/signoff-release/xe_tile
    signoff run signoff/xe_top.toml -j 8 --release --out build/signoff-release/xe_top

The databases that ``make signoff`` built are byte for byte those of the recorded runs: the tile's ``6_final.def`` equals run tile-r5's, and the top's ``6_2_grt.odb``, ``6_3_route.odb``, ``6_4_eco.odb`` and ``6_final.def`` equal run top-r10's.

Sign-off
--------

``make signoff`` ran each level's sign-off and then the project's checks, and exited 0 after 86 minutes (5,177 s: tile flow 16 minutes, top flow 23 minutes with its ECO stage 5, tile sign-off 10, top sign-off 29, project checks 9)::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, faults

The two release runs, which fail on any open item, followed in the same checkout, side by side, and passed (9 and 10 minutes)::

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
     - +0.722
   * - Hold WNS (ns)
     - +0.058
     - +0.050
   * - Worst slew against its limit, slow
     - within every limit
     - 0.522 ns against 0.595 ns at model memory A's ``A_ADDR[0]``
   * - Port skew at the ``clk`` port registers (ns, limit 0.5)
     - 0.148
     - 0.318
   * - Static IR drop, worst rail
     - 0.056%, fed at the tile's Metal5 straps
     - 0.084%, fed at the 1,755 and 1,760 assumed TopMetal2 crossings
   * - Power (mW)
     - 19.25
     - 147.1, each tile counted with its own run's 19.25 mW
   * - Die area (um²)
     - 555,489 (goal 555,500)
     - 5,378,027 (goal 5,485,000)
   * - DRC, LVS
     - clean
     - clean (DRC 3 of 3 items, with the extra rules)

At the release commit ``runs/signoff.csv`` held the figures of runs tile-r5 and top-r10, written by a ``--record`` run of the top on run top-r10's databases.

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
     - PASS: ``clk`` insertion 3.166 to 3.855 ns and skew 0.689 ns at the slow corner, 0.300 ns at the fast corner
   * - flat timing
     - PASS at both corners in both modes; worst setup +0.608 ns slow, worst hold +0.028 ns fast
   * - TopMetal2 spacing
     - PASS, no TopMetal2 shape on either level
   * - pin order
     - PASS, 292 tile and 408 top pins equal to the committed tables
   * - IR feed points
     - PASS

Hand-off
--------

``make handoff`` wrote both levels' views into ``build/LEVEL/handoff/`` in 123 s: GDS, LEF, Liberty and SPEF for the slow, typical and fast corners, the netlist with and without supply pins, the constraints of each mode at each corner, and the pin order. Each folder's ``README.rst`` marks the figures that rest on the SRAMs' and the tile's abstracts as estimates.

What was run from a clean checkout
----------------------------------

The other commands of the README were run from a second fresh clone of the same commit, with an empty ``HOME`` and ``THREADS=4``, one after another and beside the release build. Each exited 0: ``make model`` (1 s), ``make cases`` (5 s), ``make cases-check`` (6 s), ``make bench`` (28 s), ``make function`` (328 s), ``make early`` (130 s), ``make check-floorplan`` (1,646 s, which builds both levels to placement) and ``make check-topmetal2-cases`` (29 s). ``make ci`` passed with an empty ``HOME`` on a clone of the commit before, which differs from the release commit only in documents, the picture and the sign-off record (445 s). The back-end commands ran inside ``make signoff``, and ``make project-checks``, ``make check-pin-order`` and ``make check-power-sources`` inside its checks. ``make pin-order`` and ``make power-sources``, which rewrite committed files, were run in the release checkout afterwards and left it unchanged.

Not checked
-----------

DRC density, which sign-off leaves out by its own note; the SRAMs inside, which DRC and LVS treat as black boxes; the strict antenna deck at the tiles' pins in the top; and timing of the hand-off SPEF files, which differ from sign-off's own extraction. The ECO stage's check that every kept net's wiring is unchanged was never seen to fail, because no input makes the splice touch a net outside its list.
