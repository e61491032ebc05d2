Integration notes
=================

Cotabato-XE is delivered as one hard macro, ``xe_top``, which contains six placed copies of the hardened tile ``xe_tile`` and eight SRAMs. The channelizer abuts its west edge, the readout engine its east edge, and the fabric reaches its AHB-Lite slave from the north above the west end.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - ``xe_top`` outline
     - 5,163.84 × 1,058.40 um, origin at the lower left corner
   * - ``xe_tile`` outline
     - 790.08 × 703.08 um, placed six times in one row along the north, 10.08 um apart
   * - layers used by the block
     - Metal1 to Metal5 for signals and supply, TopMetal1 for supply straps over the whole die
   * - layers left to the chip
     - TopMetal2 over the whole die; nothing of the block is drawn on it
   * - pins
     - west (``clk``, ``rst_n``, ``ant_*``, ``scan_*``, ``test_mode``) on Metal3; east (``vis_*``, ``scan_out``) on Metal3 and Metal5 by turns, beside the logic band; north (``fclk``, ``frst_n``, AHB-Lite) on Metal2, above the west end

The chip must not route over the block on Metal1 to TopMetal1. The block's own grid, rows and macros reach to 10.08 um of every edge, and its pins are 1.2 um deep from the die edge.

Supply and TopMetal2
--------------------

The block's supply pins are its TopMetal1 straps, 2.2 um wide, VDD and VSS alternating across the whole die on a 14.4 um pitch, so each net has one strap every 14.4 um (357 straps of each). The chip must cross them with its own TopMetal2 grid and drop vias onto every strap of the same net at each crossing.

Sign-off's IR analysis assumes TopMetal2 straps running east to west over the block, one net every 100 um, VDD first at 100 um above the die's lower edge (VDD at y = 100, 300, …, 900 um and VSS at y = 200, 400, …, 1,000 um). The top is fed at every crossing of those straps with its TopMetal1 straps of the same net, 1,785 points on each rail (``signoff/xe_top.power.toml``, written by ``make power-sources``). A chip grid at that pitch or finer, with its own drop to these points kept within the chip's share, meets the analysis.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Budget of the 3% per rail
     - Static drop
     - Run
   * - ``xe_tile``, fed at its Metal5 straps
     - 1.5%
     - 0.058% (0.69 mV)
     - tile-r24
   * - ``xe_top`` with the tiles as their own runs state, fed at the points above
     - 1.5%
     - 0.080% (0.95 mV)
     - run top-r40

The two drops add, so the block takes about 0.15% of the 3% per rail and leaves the rest to the chip's TopMetal2 grid and package. The power of the tiles enters the top's analysis only as their own run states it, so the top's figure is an estimate. The SRAMs' supply pins are their Metal4 bands, joined to the grid by the top's macro grids, and their power is the Liberty model's.

Clocks and port budgets
-----------------------

``clk`` enters on the west edge and reaches every flop of both levels through the top's trunk and the tiles' own trees. The figures below are from the project's clock tree check on the final databases of both levels with extracted parasitics, at each corner's capacitance as sign-off reads it (run top-r40).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock
     - Insertion, slow
     - Skew, slow
     - Skew, fast
   * - ``clk`` to every flop of both levels (limit 4.6 ns and 0.7 ns)
     - 2.712 to 3.306 ns
     - 0.594 ns
     - 0.271 ns
   * - ``fclk`` to the bridge's 87 flops
     - 0.708 to 0.806 ns
     - 0.098 ns
     - 0.043 ns

The channelizer, the readout and the fabric must clock their interface registers with the same insertion as this block, because every port budget counts from the mean clock arrival at the port registers (``at_mean_arrival``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - Budget outside the block
     - Reference
   * - ``ant_*`` inputs
     - 3.4 ns maximum, 0 ns minimum input delay
     - mean ``clk`` arrival at the input registers
   * - ``vis_*`` outputs
     - 4.3 ns maximum, 0 ns minimum output delay
     - mean ``clk`` arrival at the output registers
   * - AHB-Lite and ``frst_n``
     - 6.0 ns input and output delay
     - mean ``fclk`` arrival at the port registers
   * - every port in ``shift`` (25 MHz)
     - 12 ns input and output delay
     - as above
   * - uncertainty
     - 0.26 ns setup, 0.05 ns hold, every clock and mode
     - 

Test
----

``test_mode`` and ``scan_en`` are static in operation and must be held at 0. In shift both are 1, both clocks run at 25 MHz, and ``test_mode`` bypasses the ``rst_n`` synchronizer so that ``rst_n`` drives the compute reset directly. Every flop is a scan flop, and every clock gate opens on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Chain
     - Clock
     - Flops
     - Path
   * - 0
     - ``clk``
     - 4,770
     - ``scan_in[0]`` on the west edge, through tiles 0 to 5 in the direction of the data (795 flops in each), to ``scan_out[0]`` on the east edge
   * - 1 to 3
     - ``clk``
     - 4,764 each
     - as chain 0, with 794 flops in each tile
   * - 4
     - ``clk``
     - 4,859
     - the top's own ``clk`` flops, stitched by location
   * - 5
     - ``fclk``
     - 87
     - the bridge's ``fclk`` flops

The counts include the spare flops, which are scan flops on their clock's chains. They are the lengths that the project's scan shift simulation shifted through on the final netlists of release 1.5 (runs tile-r24 and top-r40). No chain ends on a synchronizer's first stage.

Spare cells and revision
------------------------

Both levels carry clusters of spare cells for a later fix in the metal layers alone: two scan flops and fourteen gates each, with inputs tied low by tie cells of the cluster and outputs open (see the specification, *Spare cells and metal-only changes*). The tile has 16 clusters, every tile register within 300 um of one, and the top 12, every top register within 540 um of one. The low byte of ``ID`` is the block's revision, 0x01 in release 1.3. It is set by tie cells, so a metal-only fix at either level bumps it with wiring alone. A fix is a patch of connections under ``eco/``, which ``flow/scripts/metal_eco.tcl`` applies to a copy of the final database, routing only the changed nets and the wires next to the moved pins. The chip's own masks below Metal1 and the block's supply grid do not change.

What the block leaves unchecked
-------------------------------

- The SRAMs are the kit's macros. Sign-off's DRC and LVS treat them as black boxes, and their layout in the kit has empty bit-cell arrays.
- Sign-off's DRC does not check density. The block has no fill of its own beyond filler cells.
- The kit's antenna deck counts a driver that only a higher metal joins. The project runs a stricter copy of it on both levels' final GDS (``make check-antenna-strict``, see the design checks), and the release record gives its result.
- Both LEFs carry antenna figures on every signal pin, with the gate and diffusion areas on the pin's layer and the level's own metal and cut areas on each layer. OpenROAD's antenna checker reads only the gate and diffusion areas, and credits the diffusion at the pin's layer even where the driver joins the pin through a higher layer inside the block. A parent that routes long wires into these pins should check its merged layout with a deck that sees the block's wiring.
- The hand-off SPEF files carry sign-off's wire capacitance at each corner, but they come from the flow's own extraction, not sign-off's (see *Hand-off views*). ``make check-handoff`` times the hand-off files alone at every corner and mode and compares them with the flow's reports and the flat checks; its differences from sign-off's own figures are in the release record.
- ``signoff/pending`` lists the targets of the plan that stay open, with their figures: the outline's aspect and the top's starting utilization. None of them is a sign-off check.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Made by, into build/LEVEL/
   * - GDS of both levels
     - ``make tile-gds``, ``make top-gds`` (``6_final.gds``)
   * - LEF abstracts, and Liberty and SPEF for the slow, typical and fast corners, one openroad session per corner
     - ``make tile-views``, ``make top-views`` (``views/``)
   * - all of the above, Verilog netlists with and without supply pins, constraints of each mode and corner, pin order of every edge
     - ``make handoff`` (``handoff/``)

``make handoff`` gathers the views of each level into ``handoff/`` and writes a ``README.rst`` there that lists the files and marks as estimates the figures that rest on the abstracts of the SRAMs and the tile. The netlist without supply pins leaves out fill and decap cells, and the one with supply pins holds every cell.

The constraints are the project's SDC read as sign-off reads it and written again by ``write_sdc``, so they need neither ``SIGNOFF_MODE`` nor the repository. Every port delay refers to the clock pin of the register nearest the mean clock arrival, and that register changes with the corner, so each of ``func`` and ``shift`` is written for every corner. On the final databases of runs tile-r4 and top-r3 the twelve files equal line for line the constraints that sign-off's timing wrote out, apart from that register and the way the 20 fF output load is written (0.020 here, in pF). Sign-off picked registers whose clock arrives up to 6.2 ps away from the ones picked here. Read back in OpenROAD, every file gives the same worst and total slacks, setup and hold, as the project's SDC in its mode and corner.

The platform's extraction rules hold one nominal model. Sign-off times the slow corner with 12% more wire capacitance and the fast corner with 12% less, which its SPEF files state in their capacitance unit. The views do the same: each corner's session extracts the routed level once, writes the SPEF with the capacitance unit of its corner and times its Liberty model on that file.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Capacitance unit
     - Wire capacitance
   * - ``LEVEL_slow.spef``, ``LEVEL_slow.lib``
     - ``*C_UNIT 1.12 PF``
     - 1.12 × nominal
   * - ``LEVEL_typ.spef``, ``LEVEL_typ.lib``
     - ``*C_UNIT 1 PF``
     - nominal
   * - ``LEVEL_fast.spef``, ``LEVEL_fast.lib``
     - ``*C_UNIT 0.88 PF``
     - 0.88 × nominal

Resistance is nominal at every corner. A reader that honours the capacitance unit needs no scaling of its own. ``make handoff`` fails if the three files differ in anything but that unit and their date line. The top's sign-off reads the tile's slow and fast models, so the tile's boundary arcs are timed at the capacitance of their corner.

Every view is built from committed files and none is committed. The views of release 1.5 come from tile run tile-r24 and top run top-r40, and both are signed off.

Pin order
---------

The pin order of every edge of both levels is committed in ``doc/pins/``, one CSV file for each level and edge (``xe_top_west.csv`` and so on). The top's west edge faces the channelizer, its east edge the readout and its north edge the fabric. The tile's tables serve the integration of the top. The top's south edge and the tile's north edge have no signal pins, so their tables hold no rows. ``make pin-order`` writes the tables from the ``6_final.odb`` of each level, and ``make check-pin-order`` compares them with it. The tile's committed tables come from the final database of run tile-r5, and run tile-r10's equal them. The top's come from the final database of run top-r32, and run top-r33's equal them. Release 1.3's route channel moved tile 0 and every pin of the top's east edge 82.56 um east of release 1.2's.

Each file starts with a comment line that names its generator and gives the die size, followed by the column names. The pins are listed in order along the edge, from south to north on the west and east edges and from west to east on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``port``
     - port name without its bit index
   * - ``bit``
     - bit index, empty for a single-bit port
   * - ``layer``
     - metal layer of the pin
   * - ``x_um``, ``y_um``
     - centre of the pin from the die's lower left corner, in um
   * - ``width_um``
     - width of the pin along the edge, in um

Clocks and resets
-----------------

``clk`` enters on the west edge. The channelizer and the readout must clock their interface registers with the same insertion as this block (at most 4.6 ns from the ``clk`` port to any flop), because the port budgets count from the mean clock arrival at the port registers. ``fclk`` enters on the north edge and is asynchronous to ``clk``.

``rst_n`` may be asserted at any time and must stay low for at least four ``fclk`` periods and one ``clk`` period, rounded up to whole ``clk`` cycles, which is 8 ``clk`` cycles at 117.5 MHz with ``fclk`` at 75 MHz. ``frst_n`` must be released on a rising ``fclk`` edge and stay low for at least six ``clk`` periods, rounded up to whole ``fclk`` cycles, which is 4 ``fclk`` cycles at the rated clocks. ``fclk`` may stop while ``frst_n`` is low. After a compute reset the host must write all 36 baselines of the model window before it sets ``ARM``.

Host programming
----------------

1. Write ``INT_SWEEPS``.
2. Write the next model of every baseline into the model window.
3. Set ``ARM`` and poll ``STATUS`` until ``ARMED`` reads 1. ``ARMED`` sets 147 ``clk`` cycles after the compute side writes ``ARM`` (specification, *Model load*).
4. Send ``ant_epoch`` on the first sample of the sweep at which the new model must start. ``ARMED`` clears at the commit.

The readout learns the number of sweeps in each integration from the host, which sets ``INT_SWEEPS`` and the epochs. ``INT_LAST`` holds the length of the integration that ended last. After a framing error in an integration's first sweep (``INPUT_ERROR`` set), the rest of the previous integration's words are replaced in the first sweep after the resynchronization, by channel from the broken burst upward, and each value leaves within the bound that the interface gives after the burst that replaces it (interface, *Visibility stream*). The readout must keep that integration open until the last of them has left.

Power
-----

The top's grid joins every tile's Metal5 straps with TopMetal1 straps over the whole die. TopMetal2 is left to the chip. The static drop is analysed with the supply fed at the TopMetal1 straps where the chip's TopMetal2 straps are assumed to cross them, and the chip's own TopMetal2 grid must make those crossings. The 3% drop of each rail is shared as 1.5% in the top and 1.5% in the tile.
