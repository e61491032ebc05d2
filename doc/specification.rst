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

The tile is hardened once and placed six times. Tile t learns its number from the static input ``tile_index``, tied to t at the top. The sizing parameter ``COEF_WIDTH`` (W below) is the signed width of the rotator coefficients and may be set from 7 to 10. It is a parameter of ``xe_tile``. ``xe_top`` has none and builds its tiles at 8.

Data flow
---------

The input stage registers the antenna bus twice. Between its two registers it frames the stream and adds four flags (``commit``, ``dump``, ``emit``, ``abort``). Its second register, together with the loader's model beat, forms the chain bus. The chain bus enters tile 0 at its west edge and crosses every tile through exactly one register, the chain register, whose outputs feed the six lanes and leave at the east edge for the next tile. A vector at the ports in cycle 0 is in the input stage's registers in cycles 1 and 2 and in tile k's chain register in cycle k+3, so the sixth tile holds it in cycle 8. While ``valid`` is 0 a lane reads only ``abort`` and the model beat.

Baseline b (0 to 35) is the station pair (i, j) with i ≤ j, numbered in the order (0,0), (0,1) … (0,7), (1,1) … (7,7). Tile t holds baselines 6t to 6t+5 in lanes 0 to 5. A lane rotates station i's sample with its channel phase, multiplies it by the conjugate of station j's sample and sums each burst. After the 16th sample of a burst the lane's sums go to a holding register, and the tile's serializer sends the six results south to its bank station, one beat every two cycles. The bank station adds each result into its bank, or replaces the word at the first sweep of an integration, and then sends the replaced value east on the visibility chain.

Input stage
-----------

The stage reads the ``ant_*`` inputs only when ``ant_valid`` is 1. It counts the valid samples of its own framing: a sample number (0 to 15) and an expected channel (0 to 63). A sample whose ``ant_burst`` equals (sample number = 0) and whose ``ant_channel`` equals the expected channel matches. A matching sample is passed on the chain with ``valid`` set, and the count advances, from sample 15 to sample 0 of the next channel, and from channel 63 to channel 0.

A sample that does not match is a framing error. It sets the sticky ``INPUT_ERROR`` bit and is passed with ``abort`` set, and every lane then discards its partial burst. If the offending sample carries ``ant_burst`` with channel 0, it is taken at once as the first sample of a new sweep (a resynchronization) and passed with ``valid`` set as well. Otherwise it is dropped, and the stage drops every following sample until one carries ``ant_burst`` with channel 0, which resynchronizes it. After a compute reset the stage starts in this dropping state, without an error. Samples dropped after an error or a reset set no further error.

A sweep start is a passed sample with ``ant_burst`` and channel 0, whether the stage was in step or resynchronizes. ``ant_epoch`` counts only on a sweep start. On any other passed sample it sets ``INPUT_ERROR`` and is ignored. On a dropped sample it is ignored without an error, like the rest of that sample.

Integrations
~~~~~~~~~~~~

An integration starts at a sweep start that carries ``ant_epoch``, at every resynchronization, and at the sweep start that follows the last sweep of the running integration. A down-counter is loaded with ``INT_SWEEPS`` − 1 at every integration start and counts sweep starts. The integration ends when a sweep start finds it at 0, or earlier at an epoch or a resynchronization. A write to ``INT_SWEEPS`` therefore takes effect at the next integration start.

An integration is whole if no framing error occurs after its first sample and up to the sweep start that ends it, that sweep start included, so an offending sample that resynchronizes the stage breaks the integration that it ends. Every sample of an integration's first sweep carries ``dump``, and that sweep replaces the bank words in channel order. A sample also carries ``emit`` if the words of its channel hold a whole integration, so every word is emitted once if the integration that it held was whole. An integration that ends at a sweep start other than a resynchronization is whole, including one cut short by an epoch, and every burst of the next first sweep carries ``emit``. An epoch in the wrong place sets ``INPUT_ERROR`` but is not a framing error and breaks nothing.

A framing error in an integration's first sweep leaves the words of the channels below the broken burst with the broken integration, and the words from the broken burst's channel upward with the integration before it. The stage therefore keeps the lowest channel whose words hold a whole integration. It is 0 at an integration start that is not a resynchronization, 64 (no channel) after a compute reset and when a first sweep completes, and raised to the broken burst's channel by a framing error in a first sweep (to 64 if the error falls after channel 63 has completed). In the first sweep after a resynchronization a burst carries ``emit`` if its channel is at or above that channel. After a compute reset the banks hold no integration, so the first integration, which starts at a resynchronization, is written with ``emit`` clear and the stream stays silent until the second. At every integration start ``INT_LAST`` takes the number of sweep starts of the integration that ended, which is 0 at the first start after a reset.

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

and sums v over the 16 samples of the burst in 16-bit signed parts. The sums cannot overflow, since neither part of v exceeds 512 in magnitude and 16 · 512 = 2^13. Only v_r reaches 512, for y = −32−32j and z = −8−8j. The rotation gives −32−32j only at W = 9 and 10, from x = −8−8j at a table index next to zero, so v_r stays at or below 496 at W = 7 and 504 at W = 8, and v_i within ±504 at every width. A burst's ``dump`` and ``emit`` are those of its first sample. When the 16th sample has been added, the sums, the channel and the two flags go to the lane's holding register. An ``abort`` clears a partial burst, and a burst start begins a new one.

Result bus
~~~~~~~~~~

After the holding registers are loaded, the tile's serializer sends the six results in lane order, one beat every second cycle, on ``result_valid``, ``result_lane``, ``result_channel``, ``result_dump``, ``result_emit``, ``result_real`` and ``result_imag``. Lane 0's beat is on the result bus 7 cycles after the chain register takes the burst's 16th sample, and lane l's beat 2l cycles after lane 0's. Bursts are at least 16 cycles apart, so the six beats leave before the next burst completes.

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

The host writes the next model of every baseline into the model window, two 64 × 64 memories: memory A holds P in bits 31:0 and S in bits 63:32 of word b, memory B the phase rate and the step rate. Writing ``ARM`` starts the loader, which reads both memories at word b for b = 0 to 35 and sends four beats per baseline on the model bus (baseline, word index 0 to 3, 32-bit data), one beat per cycle. ``LOADING`` sets one cycle after the compute side writes ``ARM``. With the first cycle of ``LOADING`` as cycle 0, the first beat is on the model bus in cycle 3 and the 144th in cycle 146, in which ``LOADING`` clears and ``ARMED`` sets.

Because the model bus and the antenna bus cross every tile through one register each, a beat sent before a commit reaches every lane before the commit does, and a beat sent after it arrives after it. The loader sends no beat in the 16 cycles that follow a commit on the chain bus, so no shadow is written in the cycle in which a lane copies it. A load whose ``LOADING`` sets within 14 cycles after the commit therefore sends its first beat 17 cycles after the commit.

The model memory holds no defined contents after a compute reset, because the reset can clear the loader's and the bridge's memory controls inside the memory's setup and hold window. The host must write all 36 baselines before it sets ``ARM`` again.

Bridge
------

The AHB-Lite slave runs on ``fclk``. For a transfer to the compute domain it holds the address, direction and write data in a request register and raises a request. The compute side takes the request through a two-flop synchronizer, performs the access, loads its read-data and response register and raises an acknowledge. The fabric side takes the acknowledge through a two-flop synchronizer, registers the data and response, ends the transfer and lowers the request. The compute side then lowers the acknowledge, and the fabric side starts no new request until it has seen it low. The request register and the compute side's read-data register have no reset, because the handshake holds them stable until the acknowledge falls and a reset on the far side may still be sampling them. These and the reset synchronizers are the only clock-domain crossings.

The fabric side decides size, alignment and ``ID``. The compute side decodes every other address and returns ERROR for an unmapped address, for a model-window access while ``LOADING`` is set and for a write of 0 to ``INT_SWEEPS``.

Resets
------

``rst_n`` is released through a two-flop synchronizer on ``clk``. The input stage takes its first sample at the third rising ``clk`` edge after ``rst_n`` rises, or at the fourth if ``rst_n`` rises inside the first edge's setup window. The synchronized reset clears every compute flop, the tiles' included, and its release is timed by recovery and removal checks. The fabric side takes the synchronized compute reset through a two-flop synchronizer on ``fclk``. While it sees the compute domain in reset, it ends the waiting transfer with ERROR unless its acknowledge synchronizer has already captured the acknowledge, in which case the transfer ends OKAY with the data that the compute side read. It then lowers its request and answers every further compute transfer with ERROR until it sees the compute domain out of reset and the acknowledge low.

``frst_n`` is the fabric's HRESETn, which the fabric releases on an ``fclk`` edge, so it has no synchronizer and is timed like an AHB input. It clears the slave and drops the request. The compute side completes an access that it has already taken and drops its acknowledge when it sees the request low. The fabric side's acknowledge synchronizer is set by ``frst_n``, so after the release the slave accepts the address phase in the first cycle but holds a transfer to the compute domain (``hreadyout`` low) until it has seen the acknowledge low.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronized reset leaves the synchronizer in the west end and runs east along the band on a trunk of ``sg13g2_buf_16``, at least one a column, built by the same script as the clock trunk. Each column has two taps. One feeds the local tree of the station's registers, which the flow's electrical repair builds. The other, an ``sg13g2_buf_8`` beside the tile's ``rst_n`` pin, drives that pin alone. The tile's slow timing view asks for the release of ``rst_n`` 2.42 ns before the clock at the pin (tile run r5), because the reset also opens the lanes' clock gates. With the taps padded to one mean arrival, a tile's clock pin stands the middle of the tile's own insertion (1.19 ns, tile run r5) before the synchronizer's clock, so the reset must reach the farthest tile within 8.51 − 2.42 − 0.26 − 1.19 ≈ 4.6 ns of the synchronizer's clock edge, against about 3.0 ns for the synchronizer's output, the trunk across the die and the tap.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

With T_c = 8.51 ns and T_f = 13.333 ns:

- ``rst_n`` must stay low until the fabric side has seen it and lowered its request, or the compute side could take a stale request after its release. The fabric synchronizer needs at most 3 T_f (two stages and one period of phase), and the request falls at the next ``fclk`` edge, 4 T_f = 53.3 ns. One more ``clk`` cycle for the compute synchronizer gives 61.8 ns, so the minimum is 8 ``clk`` cycles (68.1 ns).
- ``frst_n`` must stay low until the compute side has dropped every acknowledge that it may still raise, or the slave could end its first new transfer with that acknowledge and the dropped access's data. A request that the compute side's synchronizer sampled just before ``frst_n`` fell is still taken up to 2 T_c later. A model-window read then passes through execute, fetch and deliver, so its acknowledge rises up to 5 T_c and falls up to 6 T_c = 51.1 ns after ``frst_n`` fell. The minimum is 4 ``fclk`` cycles (53.3 ns).

At other clock frequencies the same sums apply, rounded up to whole ``clk`` cycles for ``rst_n`` and whole ``fclk`` cycles for ``frst_n``. No port accepts a transfer while the logic behind it is in reset. The input stage passes nothing while the compute domain is in reset, and every stage behind it leaves reset in the same cycle.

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

The global-routing stage fails when the flop skew at the slow corner exceeds 0.55 ns, which leaves 0.15 ns of the 0.7 ns budget for what the tree does between global routing and the routed, extracted database. In run top-r10 every flop's clock arrived 0.30 to 0.68 ns later once routed and extracted at the slow corner. Against the tiles, whose trees are fixed in their views, the top's units moved between 0.06 ns earlier and 0.30 ns later (0.03 ns earlier to 0.11 ns later at the fast corner). The flop skew grew by 0.09 ns in run top-r10, by 0.10 to 0.13 ns when that run's global-route arrivals were balanced in this way and moved by each flop's measured shift, and by 0.12 ns in the first routed trial of this balance, so the margin covers the growth seen with 0.02 ns to spare. It is not a bound. The units' shifts spread over 0.36 ns, and a tree whose earliest unit moved least and whose latest unit moved most would grow by that much, so the 0.55 ns gate stops only a tree that is already far off. On release 1.1's floorplan the released tree ended at 0.493 ns on the global routes and at 0.531 ns routed and extracted (0.243 ns at the fast corner), 0.169 ns under the limit (run top-r21). Release 1.3's tree, on the floorplan with the route channel, ended at 0.490 ns on the global routes and at 0.596 ns routed and extracted (0.248 ns at the fast corner), 0.104 ns under the limit (run top-r33). Release 1.4's ended at 0.428 ns on the global routes and at 0.608 ns routed and extracted (0.262 ns at the fast corner), read with each tile's wire on the nets that cross its edge, 0.092 ns under the limit (run top-r35). Release 1.5's ended at 0.482 ns on the global routes and at 0.594 ns routed and extracted (0.271 ns at the fast corner), 0.106 ns under the limit (run top-r40). On the third floorplan (see *Floorplan*) the same balance ended at 0.491 ns on the global routes and at 1.016 ns routed (run top-r18). The routed skew is judged by the project's clock-tree check at each corner with sign-off's capacitance, which ``make signoff`` runs and which fails over 0.7 ns. The stage's report ``grt_clock_taps.rpt`` gives every unit's earliest and latest arrival and the margins to the aim and the limit.

The balance does not weigh setup. It pads a unit only to bring its earliest flop into the window, whatever paths the unit launches or captures, and leaves setup to the repairs on the global routes (margin 0.5 ns) and in the ECO stage (0.1 ns). In release 1.2 the pad of ``u_bridge.u_gate_command``, which launches the register file's read path, came after its capturing gate's and took the top's sign-off setup from +0.722 to +0.437 ns. Weighing setup would need the critical paths between every pair of units, and a pad that helps one path costs skew or hold on others, so the repairs serve instead. Release 1.3's top ended at +0.585 ns (run top-r33). Release 1.4's top, placed again when the tile's abstract changed, ended at +0.360 ns on the register file's read path from ``host_word[1]`` (run top-r35), below release 1.2's +0.437 ns. Release 1.5's top ended at +0.671 ns on the same register file's read path from ``host_word[0]`` (run top-r40). The balance was not changed to weigh that path.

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

The slots that a station only passes on (slot 0 at stations 2 to 5, slot 1 at stations 4 and 5) have one wire in and one out at every flop, so the global placer can slide them along the chain at no cost in wire length. It keeps each gate's flops together but may leave the group in another station's column (station 4's slot-0 group sat 1.4 mm west, in column 2, in release 1.4 as in run top-r40), where the clock balance serves it from the nearer tap. A group that it splits spreads its gate's leaf tree, so after global placement a flop that lies outside its station's column and more than half a column from the middle of its gated group is moved to that middle on its own row. In run top-r36 seven flops of station 5's slot-0 gate stood 1.5 to 2.8 mm west of the rest, the gate's leaves spread over 0.57 ns and the flop skew on the global routes reached 0.611 ns. The rule moves nothing on release 1.4's placement.

The west end is built from its data flow. From west to east it holds model memory A standing rotated with its pins east, the model column, model memory B with its pins west, a route channel, and the input column beside tile 0. The model column holds the model region between the two memories' pin edges, so the memories' data, the held read register and the loader's beat register never cross a macro. Its width is the model region's area at 52% over the memories' height, 42.24 um. Every macro keeps a channel of 10.08 um free of rows to its east and west, and 4.80 um above and below. Above the memories lies a strip of about 330 um across the west end. The ``ant_*`` ports enter there on the west edge, after the clock and the test inputs, in ascending bit order from the south, and the input stage lies between them and tile 0, so the antenna bus crosses no macro. Tile 0's data pins run the other way, so the bus turns over inside the input stage. The AHB-Lite ports lie on the north edge above the memories and the model column, over the bridge. The input column carries down to tile 0 the chain inputs that lie below the memories' top edge, one vertical track each on Metal2 and Metal4 at half their capacity: 39 from the input stage and, when it does not cross memory B, the 41-bit model bus from the loader, 38.40 um for the 80 pins. The loader's beat register drives the model bus across memory B on Metal5, or round it through the input column. Where a TopMetal1 strap crosses a supply band of a model memory, the macro grid places a single via stack (two Via4 cuts and one TopVia1 cut) rather than a full array, so that Metal5 over the memory stays open to signals. The west end's own cells, 35,778 um², need 195.2 um of width at 52% with the two memories, less than the 250.08 um that the memories and the two columns take, so the columns set the width (the floorplan script's check counts the memories up to their top edge and asks for 197.1 um, which changes nothing). The regions are sized on the synthesized netlist, as the tile's 58% is; scan replacement then adds about 24% to every region.

Below the memories' top edge the west end's vertical routes pass only through its two columns, the memories' channels and the die's margin, 131.04 um in all. With the global router's reserve on Metal2 (0.65) and Metal4 (0.15), and the core grid's Metal4 straps (1.84 um every 20.16 um, five of each 42 tracks), these give about 300 vertical tracks. Release 1.2's top sent 301 global routes across that edge, and release 1.3's, with its spare clusters, 366 (run top-r31), and its global routes overflowed there (runs top-r22 to top-r31). A route channel east of memory B brings the passages to three quarters of the router's capacity for 366 routes, which takes 82.56 um. It has no rows up to 40 um above the memories, where the spare clusters' keep-out ends, so that the routes enter it free of cells. Above that its rows take some of the strip's cells, which reached 94% of the area of some 100 um squares after the tree in run top-r31 (85% in release 1.2). The input column has no rows between the band and the strip, as in release 1.2, where cut_rows dropped its rows of 79 sites. The clock's feed and the reset trunk's first span turn down in the route channel. The reset's span ran straight down from the synchronizer over memory A in release 1.2, which is closed to vertical routes there.

The die is therefore 5,163.84 × 1,058.40 um (5.47 mm²), an aspect of 4.88:1. Release 1.2's die, without the route channel, was 5,081.28 um wide (5.38 mm², 4.80:1). The 3.5:1 outline of the plan would need a die about 1,475 um tall at this width, which leaves a tile about 1,120 um tall at 36% utilization. Utilization and the row order are kept and the aspect is listed as open.

Two other bank arrangements would narrow the pitch below the bank's width. Both keep the tile's area (555,489 um², release 1.3) and the west end (332.64 um), so that a tile w wide is 555,489 / w tall, and both need a larger die than the top's goal of 5,485,000 um².

With the banks staggered in two rows of the strip, the even columns' banks stand in the upper row and the odd columns' in the lower one, and each station lies in the other row of its column. At any pitch p under the bank's 784.48 um, a bank and its neighbour in the other row overlap in x by 784.48 − p (104.3 um at p = 680.16 um), so no vertical passage is free in both rows. Metal5 runs east to west, and a bank's macro grid and obstructions close Metal2 and Metal4 over it. Every net between the rows must therefore run east to west in a channel between them: the visibility chain (77 to 231 bits), an even tile's 50 south nets, which must also pass round their bank, 27 bank pins for each overlap and the clock and reset trunks, 158 to 287 tracks at a crossing. At about 2.4 usable horizontal tracks per um (Metal3 and Metal5 at 0.42 um, each at half its capacity after the router's reserve and the grid's Metal5 straps) the channel is 66 to 119 um tall. Bank 5, centred under tile 5, reaches (784.48 − w) / 2 past the tile's east edge, 57.2 um at w = 670.08 um against the 20.16 um margin, so the east margin grows to about 62 um. The die is then 10.08 + 332.64 + 6w + 5 × 10.08 + 62 + 10.08 um wide and 2 × 196.56 (two bank rows on the row grid) + the channel + 555,489 / w + 26.22 um tall (margins and halo):

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Die, channel 66 um
     - Die, channel 119 um
   * - 700.00
     - 4,594.8 × 1,290.5 um, 5.93 mm², 3.56:1
     - 4,594.8 × 1,343.5 um, 6.17 mm², 3.42:1
   * - 680.16
     - 4,485.7 × 1,314.3 um, 5.90 mm², 3.41:1
     - 4,485.7 × 1,367.3 um, 6.13 mm², 3.28:1
   * - 600.00
     - 4,044.8 × 1,427.0 um, 5.77 mm², 2.83:1
     - 4,044.8 × 1,480.0 um, 5.99 mm², 2.73:1

Near 3.5:1 the die is 5.90 to 6.17 mm², 8 to 13% over the goal, and a narrower pitch lowers the area only as the aspect falls away from 3.5:1.

With each bank built of two 512 × 32 macros (416.64 × 191.34 um each) stacked with their pin edges facing, the bank no longer sets the pitch. The pair holds 159,441 um² of macro against 150,102 um² for one 512 × 64 macro, 56,030 um² more over six banks, and needs a pin channel between the two macros for both macros' address, data and control pins, taken as 20 to 40 um. The strip grows by one macro height and the channel, to 567 to 587 um, so the die is 423.36 + 6w um wide and that strip plus 555,489 / w um tall. At w = 700 um it is 4,623.4 × 1,360 to 1,380 um (6.29 to 6.38 mm², 3.35 to 3.40:1), and at w = 750 um 4,923.4 × 1,307 to 1,327 um (6.44 to 6.54 mm², 3.71 to 3.77:1). The smallest die of this arrangement, at w = 430 um, is 5.58 mm² at 1.6:1, still over the goal. It also needs fourteen SRAMs against the plan's eight.

Neither arrangement meets the die area goal at 3.5:1, so the row of banks under the tiles stays, and the aspect stays listed as open with this derivation.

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

Detailed routing of the top starts only from global routes without overflow. With Metal5 as its top routing layer, the global router counts no Metal5 capacity over a macro whose obstructions reach Metal4, so it found no way across the upright model memories, although their Metal5 holds only the single via stacks of their macro grid. For each complete global route the model memories' master is therefore read as a standard cell, whose obstructions the router takes shape by shape, so that Metal1 to Metal4 stay closed over the memories and Metal5 is open. The master is a block again before any other step runs. The west end's vertical tracks lie only beside and between the upright memories and in the route channel, and 80 congestion rounds clear them.

The repairs on the global routes (slew and capacitance, the taps' second padding, setup with a margin of 0.5 ns and hold with a margin of 0.1 ns) time the slow corner with 12% more wire capacitance than nominal and the fast corner with 12% less, which are sign-off's extraction corners, and give vias the kit's resistance. The setup margin covers the register file's read paths, which run the height of the west end. The repairs' incremental routes can leave a few edges over, so the stage ends with a second complete route of the repaired design, which must again end without overflow.

After detailed routing, each antenna round adds diodes and routes the changed nets again, up to five rounds in either level. A pin that breaks the rule in two rounds running gets an ``sg13g2_buf_8`` beside it, whose input has 3.2 times the gate area of a flop's scan input, and the buffer takes the long wire. In run top-r32 the scan input of ``u_input.chain_valid`` hung on 520 um of Metal2 of ``host_word[0]`` down the route channel, and the router joined the net's diodes on Metal3, so three rounds of diodes and two of routing the net anew left the same violation (ratio 460 against 200). The router's check leaves out the wiring inside an SRAM behind its input, which the SRAM's LEF gives as the pin's cumulative ratio inside the macro (``ANTENNAMAXAREACAR``, 9.8 at a data input and up to 21.1 at the clock), and the strict antenna deck found a data input of model memory A at 204.5 in release 1.3's top. The route stage therefore checks the net of every SRAM input against 200 less that pin's own ratio and gives a pin over it the same buffer.

Repairs on the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database of each level is repaired by an ECO stage before fill and GDS. The tile took the stage in release 1.3, after repairs to margins after its tree left it from -0.071 to +0.093 ns at sign-off's capacitance from run to run (runs tile-r7 to tile-r10). The SRAM slew limit below concerns the top only. The stage extracts the routed wires and reads them at each corner with sign-off's capacitance, 1.12 times nominal at the slow corner and 0.88 times at the fast corner. It repairs slew and capacitance with margins of 30% and 15% (the scan enable too, whose ``func`` case is lifted for the repair) and places a ``sg13g2_buf_2`` beside every SRAM input whose slew still exceeds 0.48 ns, 20% under the SRAMs' limit of 0.595 ns. It then repairs setup with a margin of 0.1 ns and hold with none, so that only misses that routing left are mended. The buffers that a round adds drive nets that have no wire until the round is routed, so the round times them as bare loads. Load splitting and setup repair therefore use buffers of drive 4 and up (``sg13g2_buf_1``, ``sg13g2_buf_2`` and the delay cells are left out until hold is repaired): on the chain outputs, which run across the tile past their lane loads, an ``sg13g2_buf_1`` from a round took 0.13 to 0.20 pF once routed and about 1.1 ns, and seeds 2 and 3 of the tile ended 0.79 and 0.51 ns short at sign-off (runs tile-r15 and tile-r16). The stage runs three rounds, each routed and extracted before the next, and a round that changes nothing leaves its source as the result. The report after each round's routing reads sign-off's capacitance too; at nominal capacitance it had shown +0.164 ns where the finished tile read −0.037 ns (run tile-r19). At nominal capacitance the flow had read +0.071 ns on the register file's read path where sign-off read -0.510 ns (run top-r18), and run top-r14 left a hold miss of -0.168 ns at the fast corner that the stage did not repair. Only new and resized cells move.

Their nets are routed in a scratch design read from DEF, in which every other net is held as special wiring that the router cannot move, so that the clock trunk and every other kept wire stay as they are. A net with Metal1 or Metal2 wiring within 2 um of a new or resized cell is routed again as well, because its wires can cover the new pins. Antenna diodes are added in the same design, and the routed nets' wires and the diodes are then copied into the database. The stage runs twice, because the buffers that the first round adds show their own slew only once they are routed.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells in clusters, and the top builds its revision from tie cells, so that a late fix at either level can be made in the metal layers alone, without new base layers.

Spare clusters
~~~~~~~~~~~~~~

The cells of a cluster follow the cells that the two levels' own logic uses most. By count in release 1.2's synthesized netlists these are two-input NAND (4,163 in the tile and 1,398 in the top), the flop (3,145 and 4,914), XNOR and XOR (2,877 and 682), inverters, two-input NOR, AOI21 and OAI21. A cluster is sized for the largest change that one cluster must carry, two flops and a dozen gates.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``D`` tied low, ``RESET_B`` tied high, ``CLK`` on the ungated ``clk``, ``SCE`` on ``scan_en``, ``SCD`` on its chain
   * - ``sg13g2_inv_2``
     - 2
     - tied low
   * - ``sg13g2_nand2_2``
     - 3
     - tied low
   * - ``sg13g2_nor2_2``
     - 2
     - tied low
   * - ``sg13g2_a21oi_2``
     - 1
     - tied low
   * - ``sg13g2_o21ai_1``
     - 1
     - tied low
   * - ``sg13g2_xor2_1``
     - 1
     - tied low
   * - ``sg13g2_xnor2_1``
     - 1
     - tied low
   * - ``sg13g2_mux2_2``
     - 1
     - tied low
   * - ``sg13g2_buf_2``
     - 1
     - tied low
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - tied low
   * - ``sg13g2_tielo``
     - 4
     - one for every eight tied-low inputs
   * - ``sg13g2_tiehi``
     - 1
     - drives the flops' ``RESET_B``

A cluster has 21 cells and 330.2 um². Inverters, NAND, NOR, AOI21, the multiplexer and the buffer have twice the minimum drive, so they can drive a route across the reach below. The XOR, XNOR and OAI21 come in one drive only, and the buffer can follow them on a long route. The delay cell serves a hold repair on a new short path.

Every register lies within the reach of the centre of a complete cluster, measured as a route runs (the sum of the distances in x and y): 300 um in the tile and 540 um in the top. A fix at that distance runs out to the cluster and back, 600 um of new wire, which at the slow corner with sign-off's capacitance is 116 fF and 1.24 kΩ. From a flop's output through a spare ``sg13g2_nand2_2`` to another flop, 300 um of wire each way add 0.64 ns at the slow corner (1.05 ns against 0.41 ns without the wires), with slews up to 0.46 ns against Liberty's 2.5 ns and 58 fF on each net against its 0.3 pF. That is under a tenth of the 8.51 ns cycle. At the top's 540 um the same route adds 1.16 ns, under a seventh of it. The top's reach is longer because no cluster stands in the west end's columns and route channel beside the upright model memories (see below), and the model column holds 222 registers down to its foot. The farthest of them, ``u_model_mem.held[0]``, lies 471 um from the nearest place that may take a cluster, east of the route channel (see *Floorplan*), and clusters are seeded 50 um inside the reach. The reach bounds the wire, not the timing of a fix. A fix on a path with less slack than its detour (in the tile, about 30 endpoints have less than 0.64 ns) needs the nearest cluster well inside the reach, or a change that shortens the path elsewhere.

Clusters are placed after global placement and before the scan chains are stitched (``flow/scripts/spares.tcl``). One cluster goes to the centroid of the registers of each unit of the data flow. In the tile these are the six lanes, the result serializer with its output registers, and the chain register. In the top they are each station, in its band, and in the west end the input stage, the bridge, the register file and the loader, and at the east end the visibility output stage. Further clusters are then added while any register lies more than 50 um short of the reach from every cluster, each at the middle of the uncovered registers near the farthest one. The 50 um covers the moves of detailed placement and the spread of a cluster's cells about its point, which left the top's farthest register 24 um beyond the seeding distance in a first trial. No cluster stands in a row narrower than 60 um, which keeps clusters out of the west end's model and input columns. In the top no cluster stands in the west end below the memories' top and 40 um above it, nor within 20 um east of tile 0's west edge, so that the columns' ends stay free as well: clusters there took the clock trunk's and the reset trunk's global routes round the west end (run top-r29). A point that falls where no cluster may stand moves to the nearest place that may take one. With clusters in the model column, global routing of the top left nets over capacity there and the clock's leaf wires down the column came 1 to 2 ns late, in every variant of its clocking that was tried (runs top-r22 to top-r28). The cells of a cluster are packed into rows of at most 26 um and stand in the rows nearest its point that are free of cells already fixed. They are then fixed there (``FIRM``), so that legalization neither splits a cluster nor moves it. In a first trial, whose clusters stood in two rows and stayed movable, the loader's cluster in the model column was scattered by legalization over 400 um. The project's spare check measures the reach on each level's final database and fails where a cluster lacks a cell of the mix or a register lies farther than its level's reach from every complete cluster.

Spare flops are the flow's own scan flop. Their clock comes from the ungated ``clk`` net, and ``scan_en`` drives their scan enable, so the constraint check finds a clock on every register pin, and they are stitched into the chains by place like every other flop. They are left free for the tree builder, which refuses a flop that may not be touched, and for repair. Only ``D`` (low) and ``RESET_B`` (high) are tied. The bridge's cluster is the exception to the clock: its flops take ``fclk``, because the bridge's registers run on ``fclk``, and they join the ``fclk`` chain, so that no chain mixes clocks.

Every spare gate input is tied low by a tie cell of its own cluster, one ``sg13g2_tielo`` for every eight inputs, Liberty's fanout limit. The tie nets are routed with the signal nets, on the lowest routing layers inside the cluster. A metal-only change frees an input by taking it off its tie net, which is then routed again, and connects it where the fix needs it. Gate outputs are left open. Spare gates and ties are marked ``dont_touch`` when they are created, so that repair, resizing, the flow's tie repair (one tie cell per load), dead-logic removal and buffer removal pass them by. ``global_connect`` passes over such cells too, so their supply pins are connected before the mark is set. The structure check of sign-off reports a constant only at an output port, so the spares need no ``[[allow]]`` entry.

The spares are not counted in either level's sizing. The tile keeps its 184 rows, because its sizing counts the synthesized cells only, and about 1,460 um² more would add a row (790.08 × 706.86 um, 558,476 um², over the 555,500 um² goal). The spares' area and the starting utilization with and without them are given in *Size*.

Revision
~~~~~~~~

The low byte of ``ID`` is the revision of the block, 0x01 in this release. It is bumped for a metal-only fix at either level, since only the top has ``ID``. ``rtl/xe_revision.v`` builds it from eight pairs of an ``sg13g2_tiehi`` and an ``sg13g2_tielo``. In each pair the cell that gives the bit's value drives the bit, and the other is left open. All sixteen cells carry ``keep`` in synthesis and ``dont_touch`` in the flow. Each bit drives one input of the read multiplexer in front of ``hrdata``. After global placement the flow fixes each pair side by side where its connected cell was placed, near that multiplexer in the bridge region. An open cell has no net to hold it, and a first trial's detailed placement moved open cells up to 230 um from their twins. A change of a bit moves the multiplexer's input from one cell of the pair to the other, which touches only wires and vias on Metal1 to Metal3 between the pair and the multiplexer. The project's revision check counts the sixteen cells, eight of each kind, and requires in each pair exactly one cell that drives exactly one load, the pair's two cells abutting, and the value that the connections give equal to the RTL's, on the top's final database.

Layers
~~~~~~

The base layers of SG13G2 are every layer up to and including the contacts: the wells, active area, gate poly, the implants, the salicide block and the contacts (``Cont``). A metal-only change keeps them and every cell, fill included, in its place. It changes only signal wiring and vias, on the level's routing layers: Metal1 to Metal4 with Via1 to Via3 in the tile, and Metal2 to Metal5 with Via1 to Via4 in the top. The supply grid (the tile's Metal5 straps and the top's TopMetal1 straps) is left as it is, and TopMetal2 belongs to the chip.

Metal-only change stage
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix is committed as a patch under ``eco/``, one change per line:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Line
     - Meaning
   * - ``net NAME``
     - a new net
   * - ``connect INSTANCE PIN NET``
     - takes the pin off its net and connects it to ``NET``
   * - ``disconnect INSTANCE PIN``
     - takes an output pin off its net and leaves it open

Instance and net names are those of the final database, and a net can also be named by a pin on it (``INSTANCE/PIN``), since the flow numbers the nets that it adds. ``#`` starts a comment. An input is never left open: a freed input goes back to a tie net of its cluster. The stage (``flow/scripts/metal_eco.tcl``) copies the level's final database into a build folder of its own and applies the patch there. It stops if a line names a missing instance, pin or net. Every net whose pins changed then loses its wires and is routed again: an incremental global route, then detailed routing in a scratch design read from DEF in which every other net is held as special wiring (as in the ECO stage of the routed levels). A held net with Metal1 or Metal2 wiring within 2 um of a cell whose pins the patch moves is routed again as well, because a wire of another net may run over an open spare pin. The tile's first trial stopped on such a short. The routed wires are copied into the database, which must then hold the wires of every net that was not routed again exactly as before, the same cells in the same places and orientations, fill included, no routing violation and no antenna violation. A diode would be a new base-layer cell, so antenna violations are repaired with jumpers to a higher metal only (``repair_antennas -jumper_only``), and any that remain stop the stage. The clusters hold no antenna diode. A new route of some 500 um on one layer into an ``sg13g2_buf_1`` input broke the rule in the top's first trial (ratio 428 against 200), and jumpers did not mend it, so a long metal-only route must end at a gate with a larger input, such as an ``sg13g2_buf_8``, or at a driver's output. The stage then writes the database, DEF, netlist and GDS. The level's own build is left as it was, so that ``make`` still rebuilds the released design.

Size
----

At ``COEF_WIDTH`` = 8 the tile synthesizes to 20,061 cells without buffers and ties (21,611 in all), against 18,000 planned, and the top's own logic to 11,120 (11,638 in all), against 11,000. The top had 10,909 (11,393) in release 1.2 and 11,055 (11,555) in release 1.4, before the input stage kept the lowest channel that holds a whole integration. The revision's bits are no longer constants, and with them ABC's mapping of the whole top moved by 146 cells and 852 um². The tile is 11% over its estimate because its adders are mapped as parallel-prefix trees, which the clock needs (run tile-r4); it is neither padded nor cut. The width was set at the first synthesis, in which a quick synthesis of the tile alone gave 18,036 cells at 8 and 17,197, 19,462 and 21,637 at widths of 7, 9 and 10, so 8 was kept. By the same ratios a width of 7 would now give about 19,100 cells, nearer the estimate but still over it. The width stays at 8, at which the top builds its tiles and for which the top's test cases are written. The reference model, the coefficient tables and the tile's own test case cover every width from 7 to 10. The runs that gave these figures are recorded in runs/.

The spare cells come on top of these counts, while the top's 16 revision cells are among its synthesized cells. The tile carries 16 spare clusters, 336 cells and 5,283.5 um², and the top 13 clusters, 273 cells and 4,292.9 um² (runs top-r35 and top-r40; 12 clusters in release 1.3, whose placement seeded one fewer for the reach). The spares are not in either level's sizing. The tile starts at 57.7% of its rows without them and at 58.7% with them, and the top at 40.6% without and 41.1% with them.
