Trials of the metal-only change stage
=====================================

The stage was tried on each level's final database, in a build folder of its own (``make trial-tile``, ``make trial-top``), with a scratch change of the RTL that a patch under ``eco/`` applies to a copy of ``rtl/``. Neither trial is released. The scratch RTL's new register is named after the spare flop that carries it, because sign-off's RTL comparison pairs registers by name and failed on the first tile trial, whose register was named ``after_beat``, with the spare flop unpaired.

Tile
----

The scratch change holds ``result_dump`` low in the cycle after each result beat (``eco/trial_tile/rtl.patch``). A spare flop of the serializer's cluster loads ``result_valid``, and a spare inverter and NOR give ``result_dump`` AND NOT that flop to the port's buffer (``eco/trial_tile/cells.eco``). The bank ignores ``result_dump`` while ``result_valid`` is low, and the flop is high only in such cycles, so the change is visible at the tile's port but not at the top's ports. The flop takes its reset from a branch of the reset tree with four loads: on the first branch tried, the reset of ``result_dump``'s own register, it made nine and broke Liberty's fanout limit of 8 in sign-off.

The stage ran on run tile-r10's final database::

    metal eco: 10 changes, 9 nets to route
    eco route: 24102 nets held, 32 to route, 23 of them released
    eco route: 0 violations, antenna rounds 0
    eco splice: 32 nets spliced, 23 of them held nets released, 0 diodes
    metal eco: 44581 cells unchanged

Besides the nine nets of the patch, 23 kept nets with Metal1 or Metal2 wiring within 2 um of the moved pins were routed again. The first run of the stage, on run tile-r6, had held them and stopped on a short on Metal2 over the inverter's open output.

``signoff run signoff/xe_tile_trial.toml`` ran every check but the bench, coverage, mutants, the gate simulation and the project's record (``make trial-tile-checks`` names them). It gave SIGNOFF PARTIAL with 24 checks passed and none failed, macros not applicable:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - base_layers, pins and outline: 0 changes; 0 cells added, removed, resized or moved; 24 nets rerouted
   * - equiv
     - 161 of 161 outputs and 3,146 of 3,146 registers proved equal to the scratch RTL's synthesis
   * - rtl
     - 161 of 161 outputs proved equal to the scratch RTL; 3,387 of 3,460 registers proved and the rest equal over 64 random runs of 20,000 cycles
   * - slack
     - setup +0.101 ns, hold +0.077 ns (+0.100 and +0.074 ns on the released tile)
   * - drc, lvs
     - 0 violations; 0 opens and shorts
   * - ir, power
     - 0.0575% drop; 19.78 mW

The held testbench, whose expected values the change does not touch at the top's ports, ran from a copy of the repository outside it on the trial's netlist (``signoff run signoff/xe_tile_trial.toml --only bench,gatesim``): the bench passed 14 of 14 runs and the gate simulation 22 of 22.

Top
---

The scratch change (``eco/trial_top/rtl.patch``) sets the revision to 0xFE, so that every bit of ``ID[7:0]`` moves to the other cell of its pair, and holds ``vis_data[0]`` low in a cycle without a value on slot 0 that follows one with a value. A spare flop of the visibility cluster loads the inverted valid of slot 0, and a spare inverter, an OAI21 and a second inverter give the data AND (valid OR flop) to the port's ``sg13g2_buf_8`` (``eco/trial_top/cells.eco``). The flop's reset comes from a branch of the reset tree with six loads. The testbench's visibility checker reads ``vis_data`` only with ``vis_valid`` set, so only ``ID`` changes what it sees.

The first patch gave the result to the port's ``sg13g2_buf_1``. The stage routed it, but the new route of about 500 um on Metal3 broke the antenna rule at that buffer's input (ratio 428 against 200), and at the valid output's ``sg13g2_buf_1``, and five rounds of jumpers did not mend either, so the stage stopped::

    eco route: 0 violations, antenna rounds 5
    Error: eco_splice.tcl, 148 antenna violations after the ECO, see eco_antenna.rpt

A metal-only change can add no diode, so the patch now ends at the ``sg13g2_buf_8`` ahead of the port buffer, whose input has four times that gate area, and takes the data from the output register itself. The stage then ran on run top-r33's final database::

    metal eco: 30 changes, 26 nets to route
    eco route: 20651 nets held, 66 to route, 48 of them released
    eco route: 0 violations, antenna rounds 0
    eco splice: 66 nets spliced, 48 of them held nets released, 0 diodes
    metal eco: 46523 cells unchanged

Besides the 26 nets of the patch, 48 kept nets with Metal1 or Metal2 wiring within 2 um of the moved pins were routed again. No antenna round was needed.

``signoff run signoff/xe_top_trial.toml`` ran every check but the bench, coverage, mutants, the gate simulation and the project's record (``make trial-top-checks``). It gave SIGNOFF PARTIAL with 25 checks passed and none failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - base_layers, pins and outline: 0 changes
   * - equiv
     - 265 of 265 outputs and 4,915 of 4,915 registers proved equal to the scratch RTL's synthesis
   * - rtl
     - 265 of 265 outputs and 5,392 of 5,392 registers proved equal to the scratch RTL
   * - slack
     - setup +0.585 ns, hold +0.058 ns, as on the released top
   * - drc, lvs
     - clean (862 rules); no opens or shorts
   * - ir, power
     - 0.080% drop; 150.51 mW

The project's checks ran on the patched database with the released tile: the scan shift simulation passed on every chain, the clock tree passed (``clk`` 2.705 to 3.304 ns, skew 0.598 ns at the slow corner), and flat timing passed at both corners in both modes. At the fast corner the new path from slot 0's valid register to ``vis_data[0]`` is the worst setup path, with 2.704 ns.

The held testbench ran from a copy of the repository outside it, whose ``ID_VALUE`` in the bench package, the reference model's ``ID`` and the reset case's expected read were set to 0x584500FE and whose cases were generated again (``signoff run signoff/xe_top_trial.toml --only bench,gatesim``): the bench passed 15 of 15 runs and the gate simulation 22 of 22 on the trial's netlist. Before the reset case was generated again, its read of ``ID`` failed, as it should, with 0x584500FE against 0x58450001.
