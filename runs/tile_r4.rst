Tile run r4: clock gates open in reset, and prefix adders
=========================================================

Run r4 rebuilt the tile from synthesis (``make tile-gds tile-views``) for two reasons from the top's sign-off run top-r2, and then once more for a third that the first attempt showed.

Gate-level runs from a random start
-----------------------------------

Run top-r2's ``gatesim`` check failed 8 of 22 runs from random start states, on the synthesized netlist as well as the routed one. A Verilator run of the RTL from random start states (``--x-initial unique``, seed 4) gave the same miss::

    BENCH FAIL commit: baseline 0 channel 0: got re 172 im -608, expected re 636 im 0 (clk cycle 3416, 29070.160 ns)

Probes in the lanes showed that the lanes' reset input started low at time zero and never fell, so the model registers behind the lanes' clock gates (shadow, model, rates, channel phase) saw neither a reset edge nor a clock edge in reset, and kept their start values into the first sweep. The registers of the top were already clocked in reset through their gates. Every gate in the lane and the burst-sum holding register's gate is now open while ``rst_n`` is low. The commit, lengths and both reset runs then pass from eight random starts each, and the bench passes.

Lane adders
-----------

The first rebuild missed setup by 1.40 ns after routing, on a lane's ``theta + step`` adder::

    Startpoint: g_lane[2].u_lane.step[1]$_DFF_PN0_
    Endpoint: g_lane[2].u_lane.theta[23]$_DFF_PN0_
    -1.396   slack (VIOLATED)

The path was a carry chain of 32 ``nand3`` stages (8.4 ns at the slow corner) with a string of twelve ``rebuffer`` cells that timing repair had added on it. Runs tile-r2 and tile-r3 had met this path by 0.03 to 0.1 ns only. Yosys maps an adder as a Brent-Kung prefix tree, but the generic ABC pass inside ``synth`` rewrote it into a carry chain for area, and the project's ABC script never saw its delay target, because Yosys substitutes ``{D}`` only in its own scripts. Synthesis now skips the generic pass (``synth -noabc``), writes the target into a copy of the script, and gives ABC the period less 3 ns, since ABC's model has no wires, clock tree, setup time or uncertainty. The synthesized netlist then reads 3.0 ns on the same path with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells without buffers and ties
     - Their area (um²)
     - Tile outline (um)
   * - generic pass, carry chains (runs r3, r4 first attempt)
     - 17,285
     - 287,848
     - 790.08 × 646.38
   * - one ABC pass with a delay target (run r4)
     - 20,061
     - 313,358
     - 790.08 × 703.08

The tile is 11% over its estimate of 18,000 cells. It stays at ``COEF_WIDTH`` = 8 (see the specification, Size).

Results
-------

Global routing had no overflow. The detailed router reached 0 violations, and the antenna loop ended at its cap of five rounds with one net left::

    [INFO ANT-0002] Found 1 net violations.
    route violations 0, antenna rounds 5

Sign-off (``signoff run signoff/xe_tile.toml --record``) passed 26 checks and failed ``antenna`` on that net (``out_data[51]`` on Metal3 into the east port's delay cell, ratio 1,153 against 200). It is listed in ``signoff/pending``. The record check wrote the new figures to ``runs/signoff.csv``. A second run with the row listed ends in SIGNOFF OPEN: 27 checks passed and ``antenna`` open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r3
     - Run r4
   * - Setup WNS, ``func``, slow (ns, sign-off)
     - +0.074
     - +0.222
   * - Hold WNS (ns, sign-off)
     - +0.081
     - +0.058
   * - Nets over the antenna ratio
     - 0
     - 1
   * - Clock insertion, mean at slow and fast (ns)
     - 1.331, 0.552
     - 1.347, 0.557
   * - Clock skew over the flops, slow (ns)
     - 0.227
     - 0.298
   * - Cells in the synthesized netlist
     - 18,605
     - 21,611
   * - Cell area after routing (um²)
     - 375,628
     - 402,254
   * - Wire length (um)
     - 824,565
     - 886,060
   * - Power (mW)
     - 18.0
     - 19.2

Not run on this layout: the strict antenna deck, and the density rules of the DRC deck (by sign-off's own note).
