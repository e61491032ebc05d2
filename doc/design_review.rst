Design review
=============

The plan was reviewed twice against the requirements before the RTL was written, and the specification was then fixed. The rebuilt west end, the second padding of the clock taps and the reset distribution were reviewed once more before their first run (rows W1 to W4), and so were the third floorplan of the top, with its measurements of where the area goes (rows W5 to W10), and the balance of the top's clock tree by clock gate (rows K1 to K4). The clock rows were found after the balance's own trials on run top-r10's databases and before its first run in the top's flow. The move of far clock gates among their flops was added after run top-r16 and was not reviewed before its first run (run top-r18). The third floorplan is not in the released layout (see runs/), so its rows record what was found and tried. The balance by clock gate is released on release 1.1's floorplan, without the move of clock gates (run top-r21). The spare cells, the revision cells and the metal-only change stage of release 1.3 were reviewed twice: once as a plan (rows E1 to E6), and once more as built, after the tile's first placement and routing with spares and the first trial of the stage on it, but before the top's first run and before either level was placed again for release (rows S1 to S7). The route channel that release 1.3 adds to the top's west end, with the reset trunk's new first span, was reviewed before its first run (rows C1 to C6). A plan for a narrower pitch with the banks staggered in two rows of the strip was reviewed after release 1.3 and withdrawn before any work on it (rows O1 to O5), and its figures joined the outline's derivation in the specification. The input stage's rule for ``emit`` after a resynchronization, which release 1.5 changes, was reviewed once after its RTL, model and cases were written and the top had been placed again (rows V1 to V3), and its findings changed only documents. The review drove the reference model and a line-by-line copy of the RTL's logic with 22 built cases and 100 random streams of 40,000 samples, against a checker that records which integration each channel's words hold, and found no case where either breaks the rule. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Rows D1 to D3 were found while the specification was written. The status of each cover is kept in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port budgets read against an ideal clock. A ``vis_*`` bit launched after 4.2 ns of insertion misses its 4.3 ns budget by about 0.9 ns, and ``ant_*`` hold with a 0 ns minimum fails by the capture latency.
     - serious
     - Port delays count from the mean clock arrival at the port registers (``at_mean_arrival``), since the neighbours are clocked with the same insertion.
     - constraints read by ``signoff run --early``, then the full timing check at both corners
   * - R2
     - The 3.5:1 outline cannot hold at 58% utilization if a tile has about 0.32 mm² of cells. Six banks fix the die near 5.2 mm wide, so 3.5:1 would need about 0.52 mm² per tile, and ``COEF_WIDTH`` moves the tile by only 5 to 10%.
     - serious
     - The first synthesis fixes the figures. Utilization and row order are kept, and an aspect more than 10% off 3.5:1 stays open with its derivation.
     - synthesis cell and area counts and the floorplan record in runs/
   * - R3
     - The rotated model memories get no supply. After a quarter turn their Metal4 supply bands run east to west, parallel to Metal5, and the 18.9 um ``VDDARRAY!`` band falls between TopMetal1 straps on a 75.6 um pitch.
     - serious
     - Every SRAM gets a macro grid placed from its queried pin shapes: Metal5 inside the bands of a bank, TopMetal1 across the bands of a rotated model memory.
     - the CI flow's unconnected-supply check, sign-off ``grid`` and ``lvs``
   * - R4
     - Bank read-modify-write collides. With beats two cycles apart and the write two cycles after the read, beat 0's write and beat 1's read meet on the single port.
     - serious
     - Read at E, register the data at E+1, the sum at E+2, write at E+3. Reads fall on even and writes on odd edges, 12 port cycles of 16.
     - workload run with continuous bursts, and an assertion in every bank station that no port cycle has both a read and a write
   * - R5
     - ``dump`` and ``emit`` taken from the live chain. Channel 63's beats reach the bank during channel 0 of the next sweep and would dump an incomplete value.
     - serious
     - Every burst latches its flags at its first sample and every result beat carries them.
     - the integration run, which checks the values emitted at every integration boundary
   * - R6
     - A short or long burst reaches the lanes. A 10-sample burst is seen only when the early ``ant_burst`` arrives, after its samples have gone, and a long burst drops channels that are then never dumped, so the next emit carries 2N − 1 bursts.
     - serious
     - ``abort`` flag on the chain. Lanes discard partial bursts and emit only after 16 samples. A resynchronization starts a new integration, whose first sweep emits only the words that still hold a whole integration.
     - malformed run with short, long and misordered bursts, and with framing errors in first sweeps (at channel 40, inside the channel-0 burst, on a channel-0 burst start, and twice before a resynchronized sweep completes)
   * - R7
     - The first AHB transfer after ``frst_n`` is lost. A two-flop release keeps the slave in reset for two cycles in which the master already runs.
     - serious
     - ``frst_n`` is the fabric's synchronously released HRESETn, with no synchronizer, and is timed by recovery and removal.
     - resets runs: access in the first ``fclk`` cycle after ``frst_n`` rises
   * - R8
     - The bridge payload is cleared while the far side samples it. A ``frst_n`` 1 ns after the compute side took the request clears the request register, and a ``rst_n`` just after the acknowledge clears read data that the fabric then returns as OKAY.
     - serious
     - The request register and the compute read-data register have no reset.
     - resets runs: each reset in each cycle of a transfer, from a random start state
   * - R9
     - An epoch off a sweep start commits mid-sweep, and the next sweep's rate step then offsets the whole interval.
     - serious
     - ``ant_epoch`` counts only on a sweep start. Elsewhere it sets ``INPUT_ERROR`` and is ignored.
     - malformed run with a misplaced epoch while armed
   * - R10
     - A phase path shallower than the sample path changes the coefficient one sample early. The last sample before a commit is then rotated with the new model, and a check of the first sample after it still passes.
     - minor
     - Phase and sample paths have exactly the same depth.
     - commit run, with non-zero samples on both sides of every commit at every lane
   * - R11
     - "At every other sweep start" reads as alternate sweeps.
     - minor
     - Worded as every sweep start that is not a commit.
     - specification wording, and the commit run over several sweeps with non-zero rates
   * - R12
     - A reset released in mid-sweep sets the sticky input error on a clean stream.
     - minor
     - The input stage leaves reset in the dropping state without an error.
     - reset run: release in mid-sweep, ``INPUT_ERROR`` read afterwards
   * - R13
     - An ``INT_SWEEPS`` write during an integration can stretch it past 2^18 − 1 sweeps and overflow 32 bits, and a write of 0 never ends one.
     - minor
     - A down-counter is loaded at every integration start, and a write of 0 gets ERROR.
     - integration run: writes during an integration and a write of 0
   * - R14
     - SRAM inputs need up to 1.05 ns of hold at the slow corner under balanced clocks, about 1,500 delay cells that the top's size did not include.
     - minor
     - Budgeted in the logic band beside the bank pins.
     - band utilization at placement, hold at both corners
   * - R15
     - The 0.7 ns skew had no rule for derates.
     - minor
     - Skew is the spread of clock arrivals over every flop of both levels at each corner, without derates.
     - the project's insertion and skew script on the flat design
   * - R16
     - Tile 5's ``scan_out`` pins lie in the tile row, out of reach of ports in the strip.
     - minor
     - An east margin of about 20 um beside tile 5 carries them.
     - top routing and the scan shift simulation
   * - S1
     - A framing error just before an epoch drops the epoch sample. With one sample lost in the last channel-63 burst, the next sample carries ``ant_burst``, channel 0 and the epoch but is the mismatch. The stage then waits a whole sweep and ignores the epoch, so the old model runs for a whole interval.
     - serious
     - An offending sample that carries ``ant_burst`` with channel 0 resynchronizes at once. It aborts the partial burst, starts the sweep and an integration, and its epoch counts.
     - malformed run: the offending sample carries the epoch while armed and commits
   * - S2
     - An abort in a channel-0 burst leaves the model one sweep behind. If P advanced only when the channel-0 burst completed, an aborted sweep start would advance nothing while the sweep still elapsed.
     - serious
     - P and S advance at every sweep start that the stage passes, before its first sample is rotated, and keep the advance if the burst is aborted. A sweep whose start is not marked by ``ant_burst`` with channel 0 is not a sweep to the block.
     - malformed run: abort inside a channel-0 burst, then sweeps with non-zero rates
   * - S3
     - It was not defined whether an integration cut short by an epoch is emitted, and the stream carries no sweep count.
     - minor
     - Every whole integration is emitted, including one cut short by an epoch. ``INT_LAST`` gives the length of the integration that ended last, and the host tells the readout the lengths.
     - integration run: an integration cut short by an epoch, and ``INT_LAST`` reads
   * - S4
     - An asynchronous compute reset can corrupt the model memories, whose contents after reset were not specified. A host that only sets ``ARM`` again would commit a corrupted model with no error reported.
     - minor
     - The model window is undefined after a compute reset, and the host must write all 36 baselines before ``ARM``.
     - specification and interface wording, reset run rewrites the window before it arms
   * - S5
     - The scale of the 6-bit rotated sample was not defined. Zero, one or two fraction bits all fit the stated widths but give visibilities differing by factors of 2 and 4, and in clipping.
     - serious
     - Two fraction bits, coefficient 2^(W−1) for 1.0 (not reached), table index from the top W bits of θ with half-step sampling.
     - rounding run and the reference model's own tests
   * - S6
     - An OKAY promised for an acknowledge sent before a compute reset cannot be kept. The reset clears the acknowledge before the fabric side samples it, and the fabric side cannot tell this from a transfer that was never taken.
     - minor
     - The outcome follows what the fabric side captured: OKAY if its synchronizer captured the acknowledge before it saw the reset, otherwise ERROR, after which a write may or may not have taken effect.
     - resets runs: ``rst_n`` asserted in each cycle of a transfer
   * - D1
     - After a short ``frst_n`` the slave could take a late acknowledge of the dropped request for its next transfer, because its acknowledge synchronizer would restart at 0 and the compute side may raise the acknowledge after the release.
     - serious
     - The acknowledge synchronizer is set by ``frst_n``, so the slave waits until it has seen the acknowledge low, and ``frst_n`` lasts at least 4 ``fclk`` cycles so that the compute side has seen the request low by then.
     - resets runs: ``frst_n`` at its minimum length in each cycle of a transfer
   * - D2
     - A compute reset shorter than the fabric side's view of it lets the compute side take a stale request after its release, after the host was told ERROR.
     - serious
     - ``rst_n`` lasts at least 8 ``clk`` cycles, derived in the specification from four ``fclk`` periods and one ``clk`` period.
     - resets runs: ``rst_n`` at its minimum length in each cycle of a transfer
   * - D3
     - The plan gave the tile a ``test_mode`` pin that nothing in the tile reads. The tile's reset comes from the top's synchronizer, which already holds the bypass, so the pin would be an unread input of the hardened block.
     - minor
     - The tile has no ``test_mode`` pin.
     - structure check of the tile's netlist
   * - W1
     - The top's regions are sized on the netlist before scan replacement. The scan flops add 24% of area, so at 34 rows the bands start at 52 to 62% and the model column at 64% before any tree, repair or hold cell, and band 5 would need 41 rows at 52% after scan.
     - serious
     - No change to the basis. The 52% is the starting utilization of the synthesized netlist, as the tile's 58% is. With 41 rows the die would be 5,091 × 1,085 um (5.52 mm²), over the top's die-area goal of 5.485 mm². The bands get 34 rows, two more than run top-r3's, which routed in the bands at 63 to 79% after routing. Each region's placed utilization is reported by the floorplan check.
     - floorplan check's region utilization and the routing of run top-r4
   * - W2
     - The ``ant_*`` ports were placed in ascending bit order from the south, while tile 0's ``in_data[0]`` is its northernmost data pin, so every bit of the antenna bus crossed the others through the input stage (10,235 um of vertical travel against 8,212 um).
     - minor
     - The antenna and scan inputs were placed in the order of the tile 0 pins that they feed in runs top-r5 and top-r7. Both lost setup in the west end (−0.64 and −0.44 ns in the flow, −1.05 ns in sign-off) and port skew at the ``vis_*`` registers, so the released layout keeps run top-r4's ascending order, whose bus routed without a violation.
     - runs top-r4, top-r5 and top-r7
   * - W3
     - The reset budget quoted 1.71 ns for the tile's ``rst_n`` requirement, while the tile's slow view asks for 2.35 to 2.42 ns, and the 4.8 ns allowance did not follow from the figures given.
     - minor
     - The budget is restated from the tile view's release requirement. Tile 5's direct tap leaves about +1.6 ns on run top-r3's trunk.
     - sign-off recovery and setup at ``u_tile*/rst_n``, slow corner
   * - W4
     - Four figures of the Floorplan section did not match the script: the west end's width from its cells (the script's 197.1 um, not 194.8), the halo above and below a macro (4.8 um, not 10.08), the 80 pins brought down the input column (41 of them are the model bus from the loader), and the single via cut per crossing (two Via4 cuts and one TopVia1 cut).
     - minor
     - The specification is corrected. The script's formula counts the memories' slots up to their top edge rather than over their height, which overstates the width needed, but the columns set the width here, so the released layout keeps the formula it was built with.
     - reading of the floorplan log of run top-r4
   * - W5
     - Band 5 falls from 34 to 31 rows (92,582 um² of rows) without a reserve for hold cells. Release 1.1's band 5 ended with 81,071 um² of cells, 87.6% of the new rows, against the 79.8% that routed, and its 67,664 um² after placement exceed the placer's density of 0.65 there, so about 7,500 um² must move west into band 4.
     - serious
     - No change before the first run, since the bands form one row of sites along the strip and a station's cells may spread into band 4. At 31 rows the east end overflowed in global routing (runs top-r12 and top-r13), so the band is now sized from the largest station's growth to the end of the flow (1.68 times in run top-r10) at 82% of its rows: 33 rows.
     - runs top-r12 and top-r13 (global routing), runs top-r14, top-r18 and top-r19
   * - W6
     - The die margin of 4.80 um loses tracks that release 1.1 used. 43 nets of the west end ran north in the west margin beside memory A, 20 of them side by side, while a 4.80 um margin holds 18 Metal2 and Metal4 tracks.
     - serious
     - The west margin stayed 10.08 um, and the north, east and south margins, where 2 to 4 nets ran lengthwise, became 4.80 um. Run top-r12 then overflowed beside the visibility pins at the east edge, so every die margin is 10.08 um again.
     - runs top-r11 and top-r12 (global routing)
   * - W7
     - A placement blockage does not cut rows. The input column beside tile 0 kept 126 rows (18,518 um²), and a strip 9.6 um wide beside memory B's channel was open to placement.
     - minor
     - The rows in the input column beside tile 0 are removed after the rows are cut, from memory B's east edge to tile 0.
     - floorplan log of run top-r11 (126 rows removed) and the floorplan check's utilization
   * - W8
     - A memory slot is 84.52 um wide, not 84.36 um, so the west end's parts did not add up to its width.
     - minor
     - The specification is corrected.
     - reading of the floorplan log of run top-r11
   * - W9
     - The width of an east column for the visibility output stage was given only for rows beside band 5 and bank 5. Over the whole core height it would be 28.32 um.
     - minor
     - The specification gives both widths. Either costs more die area than the band row that it saves.
     - reading of the floorplan log
   * - W10
     - The tile height that a 3.5:1 outline would leave was given as about 1,100 um at 37%, while 1,449 um of die less the strip and margins leave 1,112.6 um at 35.7%.
     - minor
     - The specification is corrected for the new die (1,114 um at 35.6%).
     - reading of the Floorplan section
   * - K1
     - The 0.15 ns margin under the 0.7 ns skew does not bound the routed skew. Between global routing and the routed database the trial's flop units moved later by 0.309 ns (``u_station0.u_gate_data``) to 0.665 ns (``u_station4.u_gate_read``). With those two units at the edges of a 0.472 ns window on the global routes, the routed skew would be 0.828 ns, and a tree at the 0.55 ns gate could reach 0.906 ns.
     - serious
     - The specification states that the margin covers the skew growth seen (0.09 to 0.13 ns) and is not a bound, and that the gate stops only a tree far off. The routed skew is judged at each corner by the project's clock-tree check in ``make signoff``, which fails over 0.7 ns. Balancing on arrivals predicted from the last routed run's shifts was not taken.
     - run top-r18 on the third floorplan: 0.491 ns on the global routes and 1.016 ns routed; run top-r21: 0.493 ns and 0.531 ns, ``make check-clock-tree``
   * - K2
     - The trial's final database broke the SRAM input slew limit at three pins of the model memories (1.43 ns against 0.595 ns at sign-off's slow capacitance), on a net driven by an ``sg13g2_buf_1`` that the ECO stage's second round added.
     - serious
     - Not shown to come from the clock change. The ECO stage now reads each corner's wires at sign-off's capacitance, so the memory inputs' slew check sees what sign-off sees.
     - sign-off electrical check of runs top-r18 and top-r21 (passed)
   * - K3
     - One pad beside the driver of a gate's clock net moved its unit by 0.185 to 0.430 ns, and nothing checks the unit's latest flop against the window's end, so a pad could make that unit the latest flop and raise insertion and skew (the loader's gate ended 9 ps short of the end).
     - minor
     - No change. Insertion and skew after balancing are in the global-routing stage's report and are judged on the routed database by the clock-tree check.
     - ``grt_clock_taps.rpt`` and the clock-tree check of run top-r21 (insertion 3.118 to 3.649 ns)
   * - K4
     - The specification said that the west end's gates are padded on the global routes only, while the tap of ``gates_west`` took a pad after the tree was built.
     - minor
     - The specification says that the tap may take a pad after the tree is built.
     - reading of the Clocking section
   * - E1
     - A spare flop tied off at its clock, scan enable and data and kept from the tree builder cannot pass the flow. The constraint check stops on a register clock pin without a clock, the stitching and the scan check stop on a scan flop on no chain, and a ``dont_touch`` flop stops the tree builder. Added to a routed database it would need a new sink on a built tree and a rewired chain.
     - serious
     - Spare flops are clocked from an ungated clock net, take ``scan_en``, are stitched like every flop and are left to the tree builder, with only data and reset tied. They exist before stitching, so both levels are placed again.
     - the scan shift simulation and the clock-tree check on both levels' final databases, and the full sign-off
   * - E2
     - The tile's outline leaves no room for spares in its sizing. 184 rows hold 314,847 um² at 58% against 313,387 um² of cells, so more than about 1,460 um² counted there adds a row (790.08 × 706.86 um, 558,476 um², over the 555,500 um² goal).
     - serious
     - The tile keeps 184 rows. Spares are not counted in its sizing, and utilization is given with and without them.
     - sign-off ``size`` and the die area goal; the tile's floorplan log (184 rows)
   * - E3
     - An ``[[allow]]`` entry for spares fails. The structure check reports a constant output only at an output port, and an entry that matches nothing fails, as would dropping the existing entries.
     - serious
     - No entry for spares; the existing entries stay.
     - sign-off ``structure`` on both levels
   * - E4
     - The tile has no revision. ``ID`` lives in the top's AHB-Lite slave and the tile has no read path, so a tile trial that bumps the revision changes nothing.
     - serious
     - The revision is ``ID[7:0]`` in the top, bumped for a metal-only fix at either level. The tile's trial changes something visible at its ports.
     - the tile's trial record
   * - E5
     - Unused revision cells are removed (``opt_clean -purge``, dead-logic removal, tie repair), and a trial from 0x01 to 0x02 would still pass by swapping two bits' nets.
     - serious
     - The revision cells get the spares' protection, the trial sets 0xFE so that all eight bits flip, and a project check counts the sixteen cells.
     - ``make check-revision`` and its cases, the top's trial record
   * - E6
     - The trial's sign-off cannot pass the held testbench, which expects 0x58450001, and the frozen and equivalence checks see only functional mode.
     - minor
     - The trial's sign-off leaves out the bench and the gate simulation and says so. The bench runs on the trial's netlist from a scratch copy outside the repository, and the scan, clock-tree and flat-timing checks run on each patched database.
     - the trials' run records
   * - S1
     - Spare gates and ties had no supply connection. ``global_connect`` passes over instances marked ``dont_touch`` (ODB-0383, 204 times in the tile's first placement with spares), so their ``VDD`` and ``VSS`` were on no net, and sign-off's grid check would fail.
     - serious
     - ``spares.tcl`` runs ``global_connect`` before it marks the spare gates and ties.
     - sign-off ``grid`` and ``ir`` on both levels and both trials; no ODB-0383 in the placement logs
   * - S2
     - Clusters broke apart in legalization, and the spare check could not see it. The loader's cluster was seeded in the 42.24 um model column, started off its row, and detailed placement moved one tie cell 420 um and the cluster's XOR 185 um. The check still passed, since it measured from each cluster's mean centre.
     - serious
     - A cluster is packed into rows of at most 26 um, placed in the nearest rows free of fixed cells and fixed there. The check requires every cell of a complete cluster within 30 um of its centre, and a case with a tie cell moved 200 um must fail. The top's runs then showed that clusters in the model column spoil its global routes and leaf clocks, so no cluster stands in a row narrower than 60 um, and the top's reach is 450 um.
     - ``make check-spares`` and ``make check-spares-cases``
   * - S3
     - Revision pairs did not stay side by side: an open cell has no net, and detailed placement moved bit 0's open cell 230 um from its twin, so a change of the bit would be a long route.
     - minor
     - Each pair is fixed side by side where its connected cell was placed. The revision check requires the pair to abut, and a case with a pair 20 um apart must fail.
     - ``make check-revision`` and its cases
   * - S4
     - The specification said that only nets whose pins changed are routed again, while the tile's trial also routed 25 held nets near the moved pins again. A ``disconnect`` of an input would leave it floating, which sign-off's structure check fails.
     - minor
     - The specification states that nets with Metal1 or Metal2 wiring within 2 um of a cell whose pins move are routed again. The stage refuses ``disconnect`` on an input pin.
     - the trials' route reports; the patch reader
   * - S5
     - An antenna violation on a new long route only stopped the stage, although ``repair_antennas -jumper_only`` mends it with metal alone.
     - minor
     - The stage repairs antennas with jumpers only, and stops on any that remain.
     - not exercised: neither trial's routes broke the antenna rule
   * - S6
     - The reach is derived against the cycle, not against slack or hold. About 30 endpoints in the tile have less slack than the 0.64 ns that a fix at the reach adds, and the mix had no buffer or delay cell for a hold miss on a new path.
     - minor
     - The specification states that the reach bounds the wire, not the timing of a fix. Each cluster gains an ``sg13g2_buf_2`` and an ``sg13g2_dlygate4sd3_1``.
     - the trials' timing in sign-off
   * - S7
     - The bridge's spare flops were on ``clk``, while the bridge runs on ``fclk``, so the only ``fclk`` unit had no usable spare flop, and moving a flop's clock in metal would put an ``fclk`` flop in the ``clk`` chain.
     - minor
     - The bridge's cluster takes ``fclk`` for its flops, which join the ``fclk`` chain.
     - the scan shift simulation and the crossings check on the top
   * - C1
     - The spare seeding stops the top's global placement. The farthest register at the model column's foot, ``u_model_mem.held[0]`` at (93.36, 20.79) um, lies 453.12 um from the nearest place that may take a cluster, (357.48, 209.79) um, once tile 0 moves 64.32 um east. A reach of 500 um allows 450 um at seeding. The distance before the change was 388.8 um at seeding, not the 365 um that the specification gave.
     - serious
     - The top's reach is 540 um, because the count of the Metal4 straps (row C4) moves tile 0 a further 18.24 um east, to 471.4 um at seeding.
     - the top's global placement log (the clusters placed) and ``make check-spares`` on the final top
   * - C2
     - The reset trunk's first span, straight down from the synchronizer at (31.32, 822.06) um and east along the band, grows to 1,260.87 um, past the 1,200 um repeater step, so a repeater lands at (89.09, 249.39) um in the model column, the passage that is already full. Run top-r31 tried repeaters on that span and ended with 518 hold endpoints.
     - serious
     - The first span runs east above the memories and down the route channel, as the clock's feed does, and a trunk buffer whose point falls in the channel goes to the nearest row beside it.
     - the top's clock-tree stage log, and the first span's delay and the recovery slack at ``u_tile5/rst_n`` on the global routes (1.047 ns in run top-r30)
   * - C3
     - The strip above the memories keeps exactly its rows (58,968 um² before, 58,997 um² after), so the 94% cell density per 100 um square that run top-r31 reached there after the clock tree (85% in release 1.2) stays as it was.
     - serious
     - The route channel keeps its rows from 40 um above the memories, where the spare clusters' keep-out ends, so the strip gains about 17,300 um² of rows (55 rows of 83.04 um).
     - cell density of the placed top against release 1.2's 85%, and its global routes
   * - C4
     - The channel's width left out the core grid's Metal4 straps (1.84 um, one every 20.16 um), which take about five of each 42 tracks. The 366 routes would then take 81% of the router's capacity, not 75%.
     - minor
     - The straps are counted, and the channel is 82.56 um wide. The die is 5,465,408 um², under the 5,485,000 um² goal.
     - the global routes' congestion in the west end
   * - C5
     - One row at y = 797.58 um stayed in the input column beside tile 0, which release 1.2 did not have, because only rows that ended below the memories' top were removed. The comment also said that cut_rows kept rows of 79 sites, while it dropped them.
     - minor
     - Every row of the input column that starts below the memories' top and its channel is removed, and the comment says why the column had no rows in release 1.2.
     - row listing of the floorplan database
   * - C6
     - The change updated no document, although tile 0 and every east pin move and the die grows.
     - minor
     - The specification, the integration notes, the README and the pin order files follow the change with the run that makes them.
     - ``make check-pin-order`` on the routed top
   * - O1
     - An even tile's south nets cannot cross its bank. Metal5 runs east to west, the bank's macro grid lays Metal5 straps across it and Metal1 to Metal4 are obstructed, so no vertical track crosses a bank. All 50 south nets (the result bus, ``clk``, ``rst_n``, ``tile_index`` and ``scan_en``) would detour 287 to 522 um round the bank.
     - serious
     - Plan withdrawn.
     - the outline's derivation in the specification, Floorplan
   * - O2
     - The two bank rows meet only in a 9.6 um gap. Bank k (upper row) ends at 726.88 um and bank k+1 (lower row) starts at 622.56 um in tile k's frame, so no x is free in both rows. The gap would carry the visibility chain, the even tiles' nets, 27 bank pins for each overlap and the trunks, 158 to 287 tracks against about 30, which needs a channel of 66 to 119 um between the rows.
     - serious
     - Plan withdrawn, the outline stays listed.
     - the outline's derivation in the specification, Floorplan
   * - O3
     - Bank 5 lies outside the die. Centred under tile 5 it reaches 56.8 um past the tile's east edge against a 20.16 um margin. Inside the die the outline is over the die area goal before any channel of O2.
     - serious
     - Plan withdrawn.
     - the outline's derivation in the specification, Floorplan
   * - O4
     - A tile near 670 × 830 um needs 218 rows (557,239 um², over the tile's die area goal); 217 rows fit with 837 um² to spare.
     - minor
     - None, the plan was withdrawn.
     - none
   * - O5
     - The west end above the memories would grow to about 110,000 um² of rows and stations 0 and 5 would widen, so the top would start near 36% utilization, not 41%. Of the 366 routes across the memories' top edge at most 80 would go away, so a route channel of at least 35 um would stay.
     - minor
     - None, the plan was withdrawn.
     - none
   * - V1
     - The definition of a whole integration ended before the sweep start that ends it. An offending sample with ``ant_burst`` and channel 0 at channel 20 of a first sweep is both the framing error and that sweep start, so read literally the broken integration counted as whole and its channels 0 to 19 would be emitted. The model and the RTL emit channels 20 to 63 only.
     - minor
     - The specification counts that sweep start in the integration that it ends.
     - malformed run: the offending sample starts a channel-0 burst at channel 20 of a first sweep
   * - V2
     - The visibility stream's description said that an integration leaves its 2,304 values during the next integration's first sweep and that ``INT_LAST`` gives its length. With ``INT_SWEEPS`` 4 and a framing error at channel 40 of the next first sweep, 1,440 values leave there and 864 in the first sweep after the resynchronization, when ``INT_LAST`` reads 1, the broken integration's length.
     - serious
     - The interface and the integration notes say when the rest of the values leave and that ``INT_LAST`` then describes the broken integration.
     - interface and integration notes wording; malformed run (values of channels 40 to 63 after the resynchronization)
   * - V3
     - The reference model refuses an epoch on a dropped sample (``ModelError``), which the specification ignores without an error and the RTL ignores too, so no generated case can hold it.
     - minor
     - None yet. The model's refusal is older than the change and stays listed.
     - none
