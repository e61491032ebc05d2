Trials of the metal-only change stage
=====================================

The stage was tried on the tile's final database, in a build folder of its own (``make trial-tile``, ``make trial-top``), with a scratch change of the RTL that a patch under ``eco/`` applies to a copy of ``rtl/``. Neither trial is released. The scratch RTL's new register is named after the spare flop that carries it, because sign-off's RTL comparison pairs registers by name and failed on the first tile trial, whose register was named ``after_beat``, with the spare flop unpaired.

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

The top's trial is prepared and was not run, because release 1.3's top has no routed database (runs top-r22 to top-r30). Its scratch change (``eco/trial_top/rtl.patch``) sets the revision to 0xFE, so that every bit of ``ID[7:0]`` moves to the other cell of its pair, and holds ``vis_data[0]`` low in a cycle without a value on slot 0 that follows one with a value, with a spare flop, two inverters and an OAI21 of the visibility cluster. The patch of connections (``eco/trial_top/cells.eco``) is to be written from the routed top's instance names. The scratch testbench for it needs only ``ID_VALUE`` set to 0x584500FE, since the visibility checker reads ``vis_data`` only with ``vis_valid`` set.
