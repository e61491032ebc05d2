Release 1.2
===========

Release 1.2 is built from tile run tile-r5 and top run top-r21, at commit be6074e. Both levels are signed off. Against release 1.1 the tile's timing views and the hand-off SPEF files carry sign-off's wire capacitance at each corner, the top's clock tree is balanced clock gate by clock gate, and the top's ECO stage repairs the routed database at sign-off's capacitance. The floorplan is release 1.1's, since the third attempt at the top's starting utilization did not close (runs/top_r11.rst and runs/top_r14.rst). The whole release was rebuilt from a fresh clone of that commit, whose empty build folder was the only thing added, with the defaults of the Makefile (8 threads, seed 1):

.. code-block:: sh

    make signoff
    make handoff
    signoff run signoff/xe_tile.toml -j 4 --release --out build/signoff-release/xe_tile
    signoff run signoff/xe_top.toml -j 8 --release --out build/signoff-release/xe_top

The databases that ``make signoff`` built are byte for byte those of the recorded runs: SAMEDB

Sign-off
--------

``make signoff`` ran each level's sign-off and then the project's checks, and exited EXITCODE after MINUTES minutes::

    TILEVERDICT
    TOPVERDICT

The two release runs, which fail on any open item, followed in the same checkout, side by side, and passed::

    TILEREL
    TOPREL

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
     - FOURSTATE
   * - scan chains and shift
     - SCAN
   * - tile channels
     - CHANNELS
   * - clock tree
     - CLOCKTREE
   * - flat timing
     - FLAT
   * - TopMetal2 spacing
     - TM2
   * - pin order
     - PINS
   * - IR feed points
     - POWERSRC

Hand-off
--------

HANDOFF

What was run
------------

``make ci`` passed with an empty ``HOME`` on a clone of the release commit (CITIME). The back-end commands ran inside ``make signoff``, and ``make project-checks``, ``make check-pin-order`` and ``make check-power-sources`` inside its checks. PINORDER

Not checked
-----------

DRC density, which sign-off leaves out by its own note; the SRAMs inside, which DRC and LVS treat as black boxes; the strict antenna deck at the tiles' pins in the top; and timing of the hand-off SPEF files in a receiving tool. The flow's own final reports still time both corners at nominal capacitance, although the ECO stage before them now repairs at sign-off's. The ECO stage's check that every kept net's wiring is unchanged was never seen to fail, because no input makes the splice touch a net outside its list. Release 1.1's commands that this release did not change (``make model``, ``cases``, ``bench``, ``early``, ``check-floorplan``, ``check-topmetal2-cases``) were not run again from a separate clone.
