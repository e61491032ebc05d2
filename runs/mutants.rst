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

Sign extension of the real product at widths 9 and 10
------------------------------------------------------

A one-line change to ``xe_conj_mac`` widens the real product with bit 9 in place of its sign bit, bit 10. Every run of the top's testbench passes with it. The two bits differ only where v_r is +512, and the tile reaches that value only at ``COEF_WIDTH`` = 9 and 10 (specification, *Conjugate product and burst sums*). At width 8, at which the top builds its tiles, no port of either level can show the change. The sign-off testbench cannot build the tile at any other width, so the tile testbench runs the tile alone at widths 7 to 10 (design checks, *Tile at every coefficient width*).

With the change applied to a copy of the RTL, the 24 runs of ``tests/tile/run_tile_bench.sh`` gave:

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Width
     - Runs
     - Beats wrong per run
     - First mismatch in every run
   * - 7, 8
     - 12 pass
     - 0 of 1,862
     - none
   * - 9
     - 6 fail
     - 1,006 to 1,109 of 1,862
     - cycle 36, lane 0, channel 0: sums 8,192 expected, −24,576 read
   * - 10
     - 6 fail
     - 1,006 to 1,109 of 1,862
     - as at width 9

``make tile-bench-fault`` repeats the runs at widths 9 and 10 and fails unless all twelve fail. The same change to the imaginary part changes no output at any width, because v_i stays within ±504. With that patch in its place the target reported ``FAIL (0 of 12 runs fail)``, as it must for a fault that the testbench does not catch.

Sign-off draws its mutants on the RTL at width 8 only. The tile testbench is a project test outside sign-off and draws no mutants of its own, so other faults that show only at widths 7, 9 or 10 are not sought.
