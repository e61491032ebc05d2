Integration notes
=================

Cotabato-XE is delivered as one hard macro, ``xe_top``, which contains six placed copies of the hardened tile ``xe_tile`` and eight SRAMs. The channelizer abuts its west edge, the readout engine its east edge, and the fabric reaches its AHB-Lite slave from the north above the west end.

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

The views are extracted with the platform's single set of RC rules, so the three SPEF files are equal apart from their date line and only the cell libraries differ between corners. Sign-off extracts and times with its own settings (its SPEF files scale capacitance by 1.12 at the slow corner and by 0.88 at the fast corner), so timing of the hand-off files in OpenROAD does not repeat its figures. For the databases above the tile's worst setup slack at the slow corner in ``func`` is +0.375 ns against sign-off's +0.222 ns, and the top's worst hold slack at the fast corner is -0.134 ns against -0.078 ns. The sign-off figures are the judged ones.

Every view is built from committed files and none is committed. The top's views have not yet been built from a signed-off top.

Pin order
---------

The pin order of every edge of both levels is committed in ``doc/pins/``, one CSV file for each level and edge (``xe_top_west.csv`` and so on). The top's west edge faces the channelizer, its east edge the readout and its north edge the fabric. The tile's tables serve the integration of the top. The top's south edge and the tile's north edge have no signal pins, so their tables hold no rows. ``make pin-order`` writes the tables from the ``6_final.odb`` of each level, and ``make check-pin-order`` compares them with it. The committed tables come from the final databases of runs tile-r4 and top-r3.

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

``rst_n`` may be asserted at any time and must stay low for at least 8 ``clk`` cycles at 117.5 MHz with ``fclk`` at 75 MHz. With a slower ``fclk`` it must cover four ``fclk`` periods and one ``clk`` period. ``frst_n`` must be released on a rising ``fclk`` edge and stay low for at least 4 ``fclk`` cycles. After a compute reset the host must write all 36 baselines of the model window before it sets ``ARM``.

Host programming
----------------

1. Write ``INT_SWEEPS``.
2. Write the next model of every baseline into the model window.
3. Set ``ARM`` and poll ``STATUS`` until ``ARMED`` reads 1 (about 160 ``clk`` cycles after the write).
4. Send ``ant_epoch`` on the first sample of the sweep at which the new model must start. ``ARMED`` clears at the commit.

The readout learns the number of sweeps in each integration from the host, which sets ``INT_SWEEPS`` and the epochs. ``INT_LAST`` holds the length of the integration that ended last.

Power
-----

The top's grid joins every tile's Metal5 straps with TopMetal1 straps over the whole die. TopMetal2 is left to the chip. The static drop is analysed with the supply fed at the TopMetal1 straps where the chip's TopMetal2 straps are assumed to cross them, and the chip's own TopMetal2 grid must make those crossings. The 3% drop of each rail is shared as 1.5% in the top and 1.5% in the tile.
