Mutant runs
===========

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and fails a draw when fewer than 26 and 14 are caught. Both levels draw from the same RTL and run the same eleven testbench runs, but each configuration draws its own set.

Top (``signoff run signoff/xe_top.toml --only mutants``)
--------------------------------------------------------

The first draw left four survivors. Two were answered by new cases, and two cannot change any port of the block.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 31
     - bit 5 of ``step + step_rate`` stuck at 0 in one lane
     - caught by the boundary case, which puts a channel phase of every lane on a table-index boundary and the next a unit below it
   * - 110
     - bit 12 of the integration counter's load value stuck at 0
     - caught by the lengths case, which writes ``INT_SWEEPS`` = 2^k + 1 for k = 0 to 17
   * - 94
     - the reset term of the loader's beat-register clock gate stuck at 1
     - survives. The gate is then always open and the beat registers also load when no beat is sent, but every consumer uses a beat only together with ``model_valid``, which both versions load on the same edge. An equality proof of the loader's outputs under that condition holds.
   * - 106
     - the burst-start condition of a lane's flag latch inverted
     - survives. The input stage changes ``emit`` and ``dump`` only on a sweep start, which is also a burst start, so the flags are constant from a burst's first sample to its sixteenth and the latch holds the same value either way. Only scan shift, which opens the clock gates, shows a difference.

After the new cases the draw gives 30 of 30 and 18 of 20 (run in ``build/signoff-survivors-mut``, 11 runs, 9.9 s of simulation).

Tile (``signoff run signoff/xe_tile.toml``, run tile-r3)
--------------------------------------------------------

The tile's draw gives 93% and 90% (28 of 30, 18 of 20), with four survivors, all in a lane's multiply-accumulate (``xe_conj_mac``):

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port of the block can show it
   * - 28
     - ``product_abort`` stuck at 0
     - After an abort the input stage passes no sample until the next sweep start, which restarts the count, so a partial burst never completes either way.
   * - 29, 99
     - the burst-start condition of the flag latch inverted or stuck at 1
     - as mutant 106 of the top
   * - 109
     - ``count != 0`` stuck at 1
     - Every sample that the input stage passes belongs to a burst that began with a burst start, so the count is never 0 at a valid sample that is not a burst start.

These four are reachable only by a stream on the chain bus that the input stage never sends. The tile is tested where it stands, inside the top, so no test of the block can reach them, and they stay listed here as known survivors.

Draws on the RTL with the clock gates open in reset (runs tile-r4 and top-r3)
-----------------------------------------------------------------------------

The change added a reset term to the enable of every gate in the lanes, so the draws changed. The top's draw (run top-r3) leaves two survivors, the same two kinds as before under new numbers: 94 is the reset term of the loader's beat-register gate stuck at 1, and 108 is the flag latch's burst-start condition inverted (mutant 106 above). The tile's draw (run tile-r4) leaves four:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port of the block can show it
   * - 29
     - ``product_abort`` stuck at 0
     - as mutant 28 of run tile-r3
   * - 30, 100
     - the burst-start condition of the flag latch inverted or stuck at 1
     - as mutant 106 of the top
   * - 92
     - the reset term of lane 0's holding-register gate stuck at 1
     - The gate is then always open, and the holding register loads again in every cycle. The serializer reads lane 0 in the first cycle after ``done``, when the register still holds the burst's sums, so its beats do not change. The same change in any other lane would be caught.

Both draws pass their bars (sign-off ``mutants`` check).
