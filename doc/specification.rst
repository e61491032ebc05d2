Cotabato-XE specification
=========================

Cotabato-XE is the X-engine of a VLBI correlator chip in IHP SG13G2. It takes the channelizer's corner-turned stream for one 64-channel sub-band of eight stations, forms the 36 baselines (28 cross products and 8 autos), corrects each baseline for its fractional delay by a phase rotation per channel, and integrates the products into accumulator banks. Completed integrations leave on a visibility stream to the readout engine. A host writes the delay models through an AHB-Lite slave. The block runs at 117.5 MHz (8.51 ns) on the compute clock and takes one input vector in every cycle without a stall.

Ports and registers are listed in *Interface*. This document defines the behaviour behind them exactly enough to build the reference model from it.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Instances
     - Content
   * - ``xe_tile``
     - ``u_tile0`` to ``u_tile5``
     - chain register, six baseline lanes, result serializer
   * - ``xe_top``
     - 1
     - input stage, AHB slave and bridge, register file, model memory and loader, six bank stations, visibility chain, reset synchronizer

The tile is hardened once and placed six times. Tile t learns its number from the static input ``tile_index``, tied to t at the top. The sizing parameter ``COEF_WIDTH`` (W below) is the signed width of the rotator coefficients. It may be set from 7 to 10 and is the only parameter of the design.

Data flow
---------

The input stage registers the antenna bus twice. Between its two registers it frames the stream and adds four flags (``commit``, ``dump``, ``emit``, ``abort``). Its second register, together with the loader's model beat, forms the chain bus. The chain bus enters tile 0 at its west edge and crosses every tile through exactly one register, the chain register, whose outputs feed the six lanes and leave at the east edge for the next tile. A vector at the ports in cycle 0 is in the input stage's registers in cycles 1 and 2 and in tile k's chain register in cycle k+3, so the sixth tile holds it in cycle 8.

Baseline b (0 to 35) is the station pair (i, j) with i ≤ j, numbered in the order (0,0), (0,1) … (0,7), (1,1) … (7,7). Tile t holds baselines 6t to 6t+5 in lanes 0 to 5. A lane rotates station i's sample with its channel phase, multiplies it by the conjugate of station j's sample and sums each burst. After the 16th sample of a burst the lane's sums go to a holding register, and the tile's serializer sends the six results south to its bank station, one beat every two cycles. The bank station adds each result into its bank, or replaces the word at the first sweep of an integration, and then sends the replaced value east on the visibility chain.

Input stage
-----------

The stage reads the ``ant_*`` inputs only when ``ant_valid`` is 1. It counts the valid samples of its own framing: a sample number (0 to 15) and an expected channel (0 to 63). A sample whose ``ant_burst`` equals (sample number = 0) and whose ``ant_channel`` equals the expected channel matches. A matching sample is passed on the chain with ``valid`` set, and the count advances, from sample 15 to sample 0 of the next channel, and from channel 63 to channel 0.

A sample that does not match is a framing error. It sets the sticky ``INPUT_ERROR`` bit and is passed with ``abort`` set, and every lane then discards its partial burst. If the offending sample carries ``ant_burst`` with channel 0, it is taken at once as the first sample of a new sweep (a resynchronization) and passed with ``valid`` set as well. Otherwise it is dropped, and the stage drops every following sample until one carries ``ant_burst`` with channel 0, which resynchronizes it. After a compute reset the stage starts in this dropping state, without an error. Samples dropped after an error or a reset set no further error.

A sweep start is a passed sample with ``ant_burst`` and channel 0, whether the stage was in step or resynchronizes. ``ant_epoch`` counts only on a sweep start. On any other passed sample it sets ``INPUT_ERROR`` and is ignored. On a dropped sample it is ignored without an error, like the rest of that sample.

Integrations
~~~~~~~~~~~~

An integration starts at a sweep start that carries ``ant_epoch``, at every resynchronization, and at the sweep start that follows the last sweep of the running integration. A down-counter is loaded with ``INT_SWEEPS`` − 1 at every integration start and counts sweep starts. The integration ends when a sweep start finds it at 0, or earlier at an epoch or a resynchronization. A write to ``INT_SWEEPS`` therefore takes effect at the next integration start.

An integration is whole if no framing error occurs after its first sample and before the sweep start that ends it. Every sample of an integration's first sweep carries ``dump``. It also carries ``emit`` if the integration that it ends was whole. An integration cut short by an epoch is whole and is emitted. A resynchronization always starts an integration with ``emit`` clear, because the integration that it ends was broken by a framing error or a reset. An epoch in the wrong place sets ``INPUT_ERROR`` but is not a framing error and breaks nothing. After a compute reset the first integration starts at a resynchronization, so it is written with ``emit`` clear and the stream stays silent until the second. At every integration start ``INT_LAST`` takes the number of sweep starts of the integration that ended, which is 0 at the first start after a reset.

Commit
~~~~~~

A sweep start that carries ``ant_epoch`` while ``ARMED`` is set carries ``commit``, and ``ARMED`` clears in the same cycle. If ``ARM`` takes effect in that cycle, ``ARMED`` clears and no commit is raised.

Lanes
-----

Model and phase
~~~~~~~~~~~~~~~

A lane holds a model and a shadow, each of four 32-bit unsigned words: phase P (a fraction of a turn, 2^32 to the turn), step S (added per channel), phase rate R_P and step rate R_S (added per sweep). All arithmetic on them is modulo 2^32. A model beat on the chain whose baseline is the lane's own writes the named word of the shadow.

At every sweep start the lane updates its model before it rotates the sample:

- with ``commit``: the shadow is copied into the model, all four words;
- without: P becomes P + R_P and S becomes S + R_S, using the rates already held.

The channel phase of the burst of channel c in that sweep is θ = P + c·S, formed by adding S at every burst start after channel 0. A sweep start that is aborted later in its burst keeps its update, so a model advances once for every sweep start that the stage passes. Every sample of a burst is rotated with its burst's θ. The phase path from the chain register to the rotator has exactly the depth of the sample's own path, so the first sample of an interval is rotated with the new model and the last sample before it with the old one.

Coefficient tables
~~~~~~~~~~~~~~~~~~

The table index is the top W bits of θ, p = θ[31:32−W], so a turn has N = 2^W steps. A quarter-wave table holds Q = N/4 entries, sampled at the centre of each step:

    T[m] = floor(A · sin(2π (m + 0.5) / N) + 0.5),  m = 0 … Q−1,  A = 2^(W−1) − 1

With the quadrant q = p[W−1:W−2] and m = p[W−3:0], the sine coefficient is T[m], T[Q−1−m], −T[m] and −T[Q−1−m] for q = 0 to 3. The cosine coefficient is the sine coefficient at index p + N/4 modulo N. Both are W-bit signed, and 2^(W−1) stands for 1.0, which no entry reaches. For W = 8 the entries run from T[0] = 2 to T[63] = 127.

Rotation and rounding
~~~~~~~~~~~~~~~~~~~~~

Station i's sample x = x_r + j x_i (4-bit signed parts) is multiplied by cos θ + j sin θ:

    r_r = x_r·cos − x_i·sin,   r_i = x_r·sin + x_i·cos

Each part is divided by 2^(W−3), rounded to the nearest integer with ties to even, and saturated to −32 … 31. The 6-bit result y therefore has two fraction bits (one unit of x is 4), and a rotated part beyond 7.875 clips. For W = 8 the divisor is 32.

Conjugate product and burst sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With station j's sample z = z_r + j z_i, the lane forms y · conj(z) in 11-bit signed parts:

    v_r = y_r·z_r + y_i·z_i,   v_i = y_i·z_r − y_r·z_i

and sums v over the 16 samples of the burst in 16-bit signed parts. The sums cannot overflow, since |v| ≤ 512 and 16 · 512 = 2^13. A burst's ``dump`` and ``emit`` are those of its first sample. When the 16th sample has been added, the sums, the channel and the two flags go to the lane's holding register. An ``abort`` clears a partial burst, and a burst start begins a new one.

Result bus
~~~~~~~~~~

After the holding registers are loaded, the tile's serializer sends the six results in lane order, one beat every second cycle, on ``result_valid``, ``result_lane``, ``result_channel``, ``result_dump``, ``result_emit``, ``result_real`` and ``result_imag``. Bursts are at least 16 cycles apart, so the six beats leave before the next burst completes.

Bank stations
-------------

Bank station k owns a 512 × 64 bank for tile k. Word 64·l + c holds lane l's channel c, with the 32-bit real part in bits 63:32 and the imaginary part in bits 31:0. For each result beat it reads the word at edge E, registers the read data at E+1, registers the new value at E+2 and writes it at E+3. The new value is the old word plus the sign-extended burst sums, modulo 2^32 in each part, or the sums alone when ``dump`` is set. Reads fall on even and writes on odd edges of the beat schedule, so six beats use edges 0 to 13 of a burst's 16 cycles and no port cycle holds both a read and a write. The flags come from the beat, never from the live chain, because the beats of channel 63 arrive while the next sweep has begun.

An integration of at most 2^18 − 1 sweeps adds at most (2^18 − 1) · 2^13 in magnitude, which stays inside a signed 32-bit word.

When ``dump`` and ``emit`` are both set, the old word goes to the visibility chain with its baseline 6k + l and channel c.

Visibility chain
----------------

The chain runs east with one register stage at every station and three slots. Station k writes slot k/2 (rounded down) through a four-entry FIFO, whenever the slot arrives empty at its stage. Each slot then carries at most 12 values in any 16 cycles against a capacity of 16, and the FIFO never fills. The last station's registers drive the ``vis_*`` ports at the east edge.

Model load
----------

The host writes the next model of every baseline into the model window, two 64 × 64 memories: memory A holds P in bits 31:0 and S in bits 63:32 of word b, memory B the phase rate and the step rate. Writing ``ARM`` starts the loader, which reads both memories at word b for b = 0 to 35 and sends four beats per baseline on the model bus (baseline, word index 0 to 3, 32-bit data), one beat per cycle. After the 144th beat it clears ``LOADING`` and sets ``ARMED``.

Because the model bus and the antenna bus cross every tile through one register each, a beat sent before a commit reaches every lane before the commit does, and a beat sent after it arrives after it. The loader sends no beat in the 16 cycles that follow a commit, so no shadow is written in the cycle in which a lane copies it.

The model memory holds no defined contents after a compute reset, because the reset can clear the loader's and the bridge's memory controls inside the memory's setup and hold window. The host must write all 36 baselines before it sets ``ARM`` again.

Bridge
------

The AHB-Lite slave runs on ``fclk``. For a transfer to the compute domain it holds the address, direction and write data in a request register and raises a request. The compute side takes the request through a two-flop synchronizer, performs the access, loads its read-data and response register and raises an acknowledge. The fabric side takes the acknowledge through a two-flop synchronizer, registers the data and response, ends the transfer and lowers the request. The compute side then lowers the acknowledge, and the fabric side starts no new request until it has seen it low. The request register and the compute side's read-data register have no reset, because the handshake holds them stable until the acknowledge falls and a reset on the far side may still be sampling them. These and the reset synchronizers are the only clock-domain crossings.

The fabric side decides size, alignment and ``ID``. The compute side decodes every other address and returns ERROR for an unmapped address, for a model-window access while ``LOADING`` is set and for a write of 0 to ``INT_SWEEPS``.

Resets
------

``rst_n`` is released through a two-flop synchronizer on ``clk``. The synchronized reset clears every compute flop, the tiles' included, and its release is timed by recovery and removal checks. The fabric side takes the synchronized compute reset through a two-flop synchronizer on ``fclk``. While it sees the compute domain in reset, it ends the waiting transfer with ERROR unless its acknowledge synchronizer has already captured the acknowledge, in which case the transfer ends OKAY with the data that the compute side read. It then lowers its request and answers every further compute transfer with ERROR until it sees the compute domain out of reset and the acknowledge low.

``frst_n`` is the fabric's HRESETn, which the fabric releases on an ``fclk`` edge, so it has no synchronizer and is timed like an AHB input. It clears the slave and drops the request. The compute side completes an access that it has already taken and drops its acknowledge when it sees the request low. The fabric side's acknowledge synchronizer is set by ``frst_n``, so after the release the slave accepts the address phase in the first cycle but holds ``hreadyout`` low until it has seen the acknowledge low.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronized reset leaves the synchronizer in the west end and runs east along the band on a trunk of ``sg13g2_buf_16``, at least one a column, built by the same script as the clock trunk. Each column has two taps. One feeds the local tree of the station's registers, which the flow's electrical repair builds. The other, an ``sg13g2_buf_8`` beside the tile's ``rst_n`` pin, drives that pin alone. The tile's slow timing view asks for the release of ``rst_n`` 2.42 ns before the clock at the pin (tile run r5), because the reset also opens the lanes' clock gates. With the taps padded to one mean arrival, a tile's clock pin stands the middle of the tile's own insertion (1.19 ns, tile run r5) before the synchronizer's clock, so the reset must reach the farthest tile within 8.51 − 2.42 − 0.26 − 1.19 ≈ 4.6 ns of the synchronizer's clock edge, against about 3.0 ns for the synchronizer's output, the trunk across the die and the tap.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

With T_c = 8.51 ns and T_f = 13.333 ns:

- ``rst_n`` must stay low until the fabric side has seen it and lowered its request, or the compute side could take a stale request after its release. The fabric synchronizer needs at most 3 T_f (two stages and one period of phase), and the request falls at the next ``fclk`` edge, 4 T_f = 53.3 ns. One more ``clk`` cycle for the compute synchronizer gives 61.8 ns, so the minimum is 8 ``clk`` cycles (68.1 ns).
- ``frst_n`` must stay low until the compute side has seen the request low and dropped an acknowledge that it may have raised, or the slave could take that acknowledge for its next transfer. That takes 3 T_c through the synchronizer and one more cycle, 4 T_c = 34.0 ns, and the slave's acknowledge synchronizer needs one ``fclk`` cycle after release to load, 47.4 ns in all. The minimum is 4 ``fclk`` cycles (53.3 ns).

At other clock frequencies the same sums apply. No port accepts a transfer while the logic behind it is in reset. The input stage passes nothing while the compute domain is in reset, and every stage behind it leaves reset in the same cycle.

Test
----

Every flop is a scan flop. Each tile has four chains, entering at ``scan_in[3:0]`` on its west edge and leaving at ``scan_out[3:0]`` on its east edge, so the top strings them through the six tiles. The top adds one chain of its ``clk`` flops and one of its ``fclk`` flops. No chain ends on a synchronizer's first stage. Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on their test enable. Every gate of a register with a reset is also open while its domain's reset is asserted. The asynchronous reset clears those registers in silicon, but a simulation that starts with the reset already low sees no reset edge, and a clock edge through the open gate then clears them (a gate-level run from a random start state failed without it). In scan shift ``test_mode`` is 1, which bypasses the ``rst_n`` synchronizer so that ``rst_n`` drives the compute reset directly.

Clocking
--------

``clk`` enters on the west edge. A trunk designed by script runs from it east along the strip's logic band on double-width Metal4 and Metal5, with placed buffers and one tap for every tile clock pin (at the middle of the tile's south edge), every bank and every group of the top's flops. The taps are balanced to each other. Leaf trees in the top are built by the tree builder and padded so that the top's flops arrive with the tiles' flops, whose own tree adds its latency behind the tile pin. SRAM clock pins are balanced with the flops that launch into them. ``fclk`` enters on the north edge above the west end and has a local tree there.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``clk`` port to a tile's clock pin
     - 2.6 ns
   * - tile clock pin to its flops
     - 1.6 ns
   * - ``clk`` port to any flop, tiles included
     - at most 4.6 ns
   * - skew over every flop of both levels, at each corner without derates
     - at most 0.7 ns
   * - skew between the clock pins of neighbouring tiles
     - at most 0.3 ns

The tree is balanced twice with ``sg13g2_buf_2`` pads, after the tree is built against placement estimates and after global routing against the global routes at sign-off's slow capacitance. The unit of balance is a tap, or, under a tap of gated flops, each clock gate with the flops on its gated net, because the tree builder does not balance gates of different fan-out against each other (in release 1.1 the gates of the west end alone spread over 0.65 ns). A tap is padded in front of its buffer, and a gate in front of its clock pin, with the pad beside the driver of the gate's clock net, so that the long wire stays a leaf net. A tile counts with its pin arrival plus its own earliest and latest flop from its timing view. A unit is padded until its earliest flop lies inside a window that ends at the latest flop of both levels: as wide as the widest unit after the tree is built, and 0.49 ns on the global routes, which is the aim below less the pad tolerance of 0.06 ns. The SRAM clock pins follow the flops' mean arrival. The gates of the west end are padded one by one on the global routes only, although their tap may take a pad after the tree is built. Hold is repaired after the second balance on the same parasitics, with a margin of 0.1 ns.

The global-routing stage fails when the flop skew at the slow corner exceeds 0.55 ns, which leaves 0.15 ns of the 0.7 ns budget for what the tree does between global routing and the routed, extracted database. In run top-r10 every flop's clock arrived 0.30 to 0.68 ns later once routed and extracted at the slow corner. Against the tiles, whose trees are fixed in their views, the top's units moved between 0.06 ns earlier and 0.30 ns later (0.03 ns earlier to 0.11 ns later at the fast corner). The flop skew grew by 0.09 ns in run top-r10, by 0.10 to 0.13 ns when that run's global-route arrivals were balanced in this way and moved by each flop's measured shift, and by 0.12 ns in the first routed trial of this balance, so the margin covers the growth seen with 0.02 ns to spare. It is not a bound. The units' shifts spread over 0.36 ns, and a tree whose earliest unit moved least and whose latest unit moved most would grow by that much, so the 0.55 ns gate stops only a tree that is already far off. On release 1.1's floorplan the released tree ended at 0.493 ns on the global routes and at 0.531 ns routed and extracted (0.243 ns at the fast corner), 0.169 ns under the limit (run top-r21). On the third floorplan (see *Floorplan*) the same balance ended at 0.491 ns on the global routes and at 1.016 ns routed (run top-r18). The routed skew is judged by the project's clock-tree check at each corner with sign-off's capacitance, which ``make signoff`` runs and which fails over 0.7 ns. The stage's report ``grt_clock_taps.rpt`` gives every unit's earliest and latest arrival and the margins to the aim and the limit.

Every tile hop crosses a channel between separately built trees. Its hold margin at the fast corner comes from the hop's own wire across the tile and from the hold requirements on the tile's chain ports, derived in *Timing constraints*. The insertion cap forbids a later clock as a cure.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Region
     - Place
     - Content
   * - west end
     - full height at the west
     - input stage, bridge, register file, model SRAMs, loader, reset synchronizer, clock root
   * - tiles
     - one row, west to east, along the north
     - tiles 0 to 5, channels of at most 20 um with nothing placed in them
   * - strip
     - along the south under the tiles
     - a logic band under each tile, then its bank, mirrored so that its pins face north

The bank (784.48 × 191.34 um) sets the tile pitch. The tile is 790.08 um wide and the channels 10.08 um, a pitch of 800.16 um. The tile's height follows from its synthesized cell area at 58% utilization: 313,387 um² of cells need a core of 540,322 um², 184 rows of 3.78 um, so the tile is 790.08 × 703.08 um. A 20 um east margin beside tile 5 carries its ``scan_out`` nets to the ports.

The top's regions are sized at 52% from the cells that each region holds. After flat synthesis only registers keep a module's name, so every other cell is counted with the region of the nearest register, gate or macro pin in its fan-out (``flow/xe_top/regions.tcl``). A station's band thus carries the whole of its logic, not only its registers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Region
     - Cells (um²)
     - Seeded by
   * - band k
     - 39,527 to 48,160
     - station k's registers, gates and bank, tile k's south pins, and for band 5 the ``vis_*`` registers and outputs
   * - model
     - 17,181
     - the model memory, loader and register file, the compute side's host registers
   * - input
     - 10,690
     - the input stage, the chain registers, the reset synchronizer and tile 0's chain inputs
   * - bridge
     - 7,907
     - the AHB-Lite slave, the request and response registers and the synchronizers of the handshake

Each band also holds its share of the 1,500 hold delay cells that the banks' inputs need (250 ``sg13g2_dlygate4sd3_1`` per band). The largest band (band 5) then needs 34 rows of 3.78 um (128.52 um). Release 1.1's top placed 214 to 266 of them in each band (see *Where the top's area goes*).

The west end is built from its data flow. From west to east it holds model memory A standing rotated with its pins east, the model column, model memory B with its pins west, and the input column beside tile 0. The model column holds the model region between the two memories' pin edges, so the memories' data, the held read register and the loader's beat register never cross a macro. Its width is the model region's area at 52% over the memories' height, 42.24 um. Every macro keeps a channel of 10.08 um free of rows to its east and west, and 4.80 um above and below. Above the memories lies a strip of about 250 um across the west end. The ``ant_*`` ports enter there on the west edge, after the clock and the test inputs, in ascending bit order from the south, and the input stage lies between them and tile 0, so the antenna bus crosses no macro. Tile 0's data pins run the other way, so the bus turns over inside the input stage. The AHB-Lite ports lie on the north edge above the memories and the model column, over the bridge. The input column carries down to tile 0 the chain inputs that lie below the memories' top edge, one vertical track each on Metal2 and Metal4 at half their capacity: 39 from the input stage and, when it does not cross memory B, the 41-bit model bus from the loader, 38.40 um for the 80 pins. The loader's beat register drives the model bus across memory B on Metal5, or round it through the input column. Where a TopMetal1 strap crosses a supply band of a model memory, the macro grid places a single via stack (two Via4 cuts and one TopVia1 cut) rather than a full array, so that Metal5 over the memory stays open to signals. The west end's own cells, 35,778 um², need 195.2 um of width at 52% with the two memories, less than the 250.08 um that the memories and the two columns take, so the columns set the width (the floorplan script's check counts the memories up to their top edge and asks for 197.1 um, which changes nothing). The regions are sized on the synthesized netlist, as the tile's 58% is; scan replacement then adds about 24% to every region.

The die is therefore 5,081.28 × 1,058.40 um (5.38 mm²), an aspect of 4.80:1. The 3.5:1 outline of the plan would need a die about 1,452 um tall at this width, which leaves a tile about 1,097 um tall at 37% utilization. Utilization and the row order are kept and the aspect is listed as open.

Tiles route Metal1 to Metal4, with supply straps on Metal4 and Metal5, and the Metal5 straps are the tile's supply pins. The top routes to Metal5, but never over a tile: a routing obstruction on Metal5 covers every tile, so that no top net can meet a tile's straps. Its grid adds Metal5 straps over its own rows and TopMetal1 straps over the whole die, joined to every tile's Metal5. Each SRAM has a macro grid placed from the shapes of its supply pins: Metal5 straps inside the bands of a bank, and TopMetal1 straps across the bands of a rotated model SRAM. TopMetal2 belongs to the chip. The 3% static drop of each rail is shared as 1.5% in the top and 1.5% in the tile.

Where the top's area goes
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives, for each region of release 1.1's top (run top-r10), its free rows, its synthesized cells, its placed cells after scan and placement, its cells in the final database, and the hold delay cells placed there with the SRAM input pins that they delay. Cells are counted by the region of their logic before placement and by their centre after it. The figures come from ``scripts/region_report.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 10 10

   * - Region
     - Rows (um²)
     - Synthesized (um²)
     - Placed (um²)
     - Final (um²)
     - Hold cells
     - SRAM pins
   * - model column
     - 33,136
     - 35,778 (west end)
     - 19,158
     - 22,713
     - 59
     - 3
   * - input column
     - 14,094
     -
     - 314
     - 764
     - 3
     - 5
   * - west, above the memories
     - 59,202
     -
     - 29,889
     - 37,335
     - 167
     - 1
   * - band 0 to band 4
     - 102,837 each
     - 39,527 to 47,104
     - 43,270 to 61,974
     - 52,830 to 73,334
     - 214 to 248
     - 73 to 78
   * - band 5
     - 101,541
     - 48,160
     - 67,664
     - 81,071
     - 266
     - 74
   * - east margin
     - 2,591
     - 0
     - 1,056
     - 2,341
     - 0
     - 0
   * - total
     - 724,748
     - 299,224 (41.3%)
     - 399,153 (55.1%)
     - 478,085 (66.0%)
     - 1,636
     - 454

The memory slots, the banks' row, the channels and the die margins hold no rows. From synthesis to the final database every region grows by 1.3 to 1.8 times: scan adds 24%, and the clock tree, repair buffers, port buffers and hold delay cells the rest. Repair placed 1,636 hold delay cells (26,700 um², 5.6% of the final cells), 214 to 266 in each band, close to the 250 a band that release 1.1 reserved. Of the SRAM pins they delay, 391 are ``A_DIN``, 54 ``A_ADDR`` and 9 ``A_WEN`` or ``A_REN``. Each band's cells also delay 89 to 136 flop inputs, and 911 of all the cells lead to an SRAM pin. A bank clock that reaches each SRAM ahead of its station's flops would save most of them, about 2,500 um² a band, which is less than one row of the band, so the clock structure is kept. Band 5, the densest, reached 79.8% in the final database and routed without a violation.

To start at 52% the top's 299,224 um² of cells must sit on 575,400 um² of rows, 20.6% fewer than release 1.1 had. Three limits stand in the way:

- One band height serves all six stations, which range from 39,527 to 48,160 um². With the largest station at 52% the bands together start at 47.4%. The visibility output stage is not the cause. Drawn as its own region it holds 14,943 um², and band 4 (47,104 um²) would then set 30 rows, saving about 19,200 um² of die. Its own rows would cost more: a column beside band 5 and bank 5 (rows beside tile 5 are kept clear) would be 97.44 um wide, and even with rows over the whole core height 28.32 um and a channel, at least 39,900 um² of die.
- The west end's width is set by the two upright model memories and its two columns, and its height by the die. Its 35,778 um² of cells would need 68,800 um² of rows at 52%, against 107,000 um².
- A band at 52% of the largest station (31 rows) leaves band 5 at 87.6% of its rows in the final database, and the east end, where band 5 also meets the 237 visibility pins, then overflowed in global routing (runs top-r12 and top-r13). Bands sized from the mean station (28 rows) would leave band 5 at 96%.

The die height is set by the tile (703.08 um), the bank (191.34 um) and band 5, the width by the six tile pitches and the west end.

Third attempt
~~~~~~~~~~~~~

A third floorplan removed the reserve for hold cells and sized the band from the largest station's growth to the end of the flow: 1.68 times its synthesized cells in run top-r10, at 82% of its rows, which gives 33 rows. Its input column carried its pins at a third of its tracks (58.56 um), because at half of them the nets that go down past the memories' top edge overflowed there (runs top-r11 and top-r13b), and it had no rows beside tile 0. It started at 41.7% on a die of 5,101.44 × 1,054.62 um (5,380,081 um²), 0.04% more than release 1.1's, since the wider input column costs more than the band's row saves. Its global routing ended without overflow, but none of its routed runs closed. The clock arrivals at the east end, where band 5 is densest, moved far later after routing (run top-r18: the visibility register ``vis_data[36]``, at most 3.248 ns on the global routes, at 4.019 ns routed), and the flop skew reached 0.949 ns with the taps balanced on their means (run top-r19) and 1.016 ns with the balance by clock gate (run top-r18). The released floorplan is therefore release 1.1's, and the attempts are listed in ``signoff/pending`` with their figures.

Global routing of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing of the top starts only from global routes without overflow. With Metal5 as its top routing layer, the global router counts no Metal5 capacity over a macro whose obstructions reach Metal4, so it found no way across the upright model memories, although their Metal5 holds only the single via stacks of their macro grid. For each complete global route the model memories' master is therefore read as a standard cell, whose obstructions the router takes shape by shape, so that Metal1 to Metal4 stay closed over the memories and Metal5 is open. The master is a block again before any other step runs. The west end's vertical tracks lie only beside and between the upright memories, and 80 congestion rounds clear them.

The repairs on the global routes (slew and capacitance, the taps' second padding, setup with a margin of 0.5 ns and hold with a margin of 0.1 ns) time the slow corner with 12% more wire capacitance than nominal and the fast corner with 12% less, which are sign-off's extraction corners, and give vias the kit's resistance. The setup margin covers the register file's read paths, which run the height of the west end. The repairs' incremental routes can leave a few edges over, so the stage ends with a second complete route of the repaired design, which must again end without overflow.

Repairs on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's routed database is repaired by an ECO stage before fill and GDS. The stage extracts the routed wires and reads them at each corner with sign-off's capacitance, 1.12 times nominal at the slow corner and 0.88 times at the fast corner. It repairs slew and capacitance with margins of 30% and 15% (the scan enable too, whose ``func`` case is lifted for the repair) and places a ``sg13g2_buf_2`` beside every SRAM input whose slew still exceeds 0.48 ns, 20% under the SRAMs' limit of 0.595 ns. It then repairs setup with a margin of 0.1 ns and hold with none, so that only misses that routing left are mended. At nominal capacitance the flow had read +0.071 ns on the register file's read path where sign-off read -0.510 ns (run top-r18), and run top-r14 left a hold miss of -0.168 ns at the fast corner that the stage did not repair. Only new and resized cells move.

Their nets are routed in a scratch design read from DEF, in which every other net is held as special wiring that the router cannot move, so that the clock trunk and every other kept wire stay as they are. A net with Metal1 or Metal2 wiring within 2 um of a new or resized cell is routed again as well, because its wires can cover the new pins. Antenna diodes are added in the same design, and the routed nets' wires and the diodes are then copied into the database. The stage runs twice, because the buffers that the first round adds show their own slew only once they are routed.

Size
----

At ``COEF_WIDTH`` = 8 the tile synthesizes to 20,061 cells without buffers and ties (21,611 in all), against 18,000 planned, and the top's own logic to 10,909 (11,393 in all), against 11,000. The tile is 11% over its estimate because its adders are mapped as parallel-prefix trees, which the clock needs (run tile-r4); it is neither padded nor cut. The width was set at the first synthesis, in which a quick synthesis of the tile alone gave 18,036 cells at 8 and 17,197, 19,462 and 21,637 at widths of 7, 9 and 10, so 8 was kept. By the same ratios a width of 7 would now give about 19,100 cells, nearer the estimate but still over it. The width stays at 8, for which the reference model, the coefficient tables and every test case are written. The runs that gave these figures are recorded in runs/.
