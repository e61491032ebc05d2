# Cotabato-XE

Cotabato-XE is the fractional-delay X-engine of a VLBI correlator chip in IHP SG13G2. It takes the channelizer's corner-turned stream of eight stations and one 64-channel sub-band, forms all 36 baselines, rotates each by its delay model's phase per channel, and integrates the products into six accumulator banks at one input vector per cycle on a 117.5 MHz compute clock. A host loads the delay models through an AHB-Lite slave on a 75 MHz fabric clock, and completed integrations leave on a three-slot visibility stream. The block is built as six copies of one hardened tile (`xe_tile`) and a top (`xe_top`) with eight SRAMs.

![xe_top after routing (run top-r40)](runs/xe_top_routed.png)

Release 1.5 of the block comes from tile run tile-r24 and top run top-r40, which the flow of commit fb004f3 built from an empty build folder and `make signoff` then signed off (runs/release_1_5.rst). A fresh clone of commit a328584 rebuilt both levels to the same layouts, and its `make signoff` exited 0 after 167 minutes (runs tile-r25 and top-r41). Both levels are signed off: each sign-off run ends in SIGNOFF PASS, also with `--release`, and the project's own checks across both levels pass. Against release 1.4 the input stage no longer loses the rest of the last whole integration when a framing error falls in an integration's first sweep: the words from the broken burst's channel upward emit their old values in the first sweep after the resynchronization (specification, *Integrations*), and the testbench's malformed case carries such errors. The top's flow moves a flop that global placement left far from its gated group back to the group (specification, *Floorplan*). The tile is release 1.4's, rebuilt unchanged, and `ID` still reads 0x58450001. Two targets of the plan stay open in `signoff/pending` with their derivations and attempts: the 3.5:1 outline and the top's 52% starting utilization. Releases 1.4 (commit 9110056, tile run tile-r21 and top run top-r35), 1.3 (commit e2ddbfa) and 1.2 (commit be6074e) stay buildable from their commits.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, slow corner with 5% OCV | 8.51 ns | tile +0.246 ns, top +0.671 ns (sign-off; release 1.4: +0.246 and +0.360 ns); +0.274 ns flat across both levels | tile-r24, top-r40, `make check-flat-timing` |
| Fabric clock | 13.333 ns | met (sign-off) | top-r40 |
| Hold, slow and fast | no negative slack | tile +0.074 ns, top +0.031 ns (sign-off, release 1.4: +0.040 ns); +0.009 ns flat at the fast corner | tile-r24, top-r40 |
| Throughput | 1 vector per cycle | 1.000 (workload run) | `make bench` |
| Insertion, port to any flop | at most 4.6 ns | 2.71 to 3.31 ns at the slow corner over every flop of both levels, extracted, each corner's capacitance as sign-off reads it | top-r40, `make check-clock-tree` |
| Skew, every flop of both levels | at most 0.7 ns | 0.594 ns slow, 0.271 ns fast, extracted likewise (release 1.4: 0.608 and 0.262 ns); 0.482 ns on the global routes against the flow's gate of 0.55 ns | top-r40, `make check-clock-tree` |
| Port budgets | `ant_*` 3.4 ns in, `vis_*` 4.3 ns out, AHB 6.0 ns | met in sign-off timing; port skew 0.199 ns at the `clk` port registers in `func` (limit 0.5) and 0.301 ns over every port register in `shift` (limit 1.2) | top-r40 |
| Outline | about 3.5:1 | 4.88:1 (5,163.84 × 1,058.40 um, 5,465,408 um², within the 5.485 mm² goal), open; banks staggered in two rows or built of two macros would need more than the goal (specification, Floorplan) | top-r40 |
| Starting utilization | 58% tile, 52% top | 57.7% tile (58.7% with its spare cells); top 40.6% (41.1% with its spare cells), open after three attempts (41.3% in release 1.2; the third attempt, 41.7% on 5,380,081 um², missed the clock skew) | tile-r24, top-r40, top-r21, top-r19 |
| Channels between tiles | at most 20 um, empty | 10.08 um, empty, every tile-to-tile pin at the same offset | top-r40, `make check-channels` |
| Static IR drop per rail | 1.5% per level | tile 0.058%, top 0.080% fed at the assumed TopMetal2 crossings | tile-r24, top-r40 |
| Slew, capacitance, fanout | Liberty's limits | met on both levels | tile-r24, top-r40 |
| Antennas | the kit's rule | sign-off's check passes on both levels; the strict deck finds no marker in either GDS | tile-r24, top-r40, `make check-antenna-strict` |
| Cells | tile 18,000, top 11,000 | tile 20,061, top 11,120 (without buffers and ties); spare cells apart: tile 336 (5,283.5 um², 16 clusters), top 273 (4,292.9 um², 13 clusters) | `make synth`, tile-r24, top-r40 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | both pass on both levels (top: lines 100%, branches 99.7%, mutants 100% and 95% of the control draw) | tile-r24, top-r40, runs/mutants.rst |
| DRC and LVS | clean | both levels clean (sign-off, SRAMs as black boxes) | tile-r24, top-r40 |
| TopMetal2 spacing | 5 um where a line is wider than 5 um over 50 um | no TopMetal2 shape at either level | `make check-topmetal2` |

## Not checked

- The SRAMs are the kit's macros with empty bit-cell arrays, and sign-off's DRC and LVS treat them as black boxes. Sign-off's DRC does not check density.
- OpenROAD's antenna checker reads the gate and diffusion areas of the tile's pins but not the tile's own wiring behind them, and credits a tile driver's diffusion at the pin's layer. Only the strict deck on the merged GDS sees both.
- The hand-off SPEF files come from the flow's extraction, not sign-off's. `make check-handoff` reports the differences from sign-off's figures without judging them.
- Sign-off's testbench, coverage and mutants see the tile only inside the top, at `COEF_WIDTH` = 8. The tile testbench runs the tile alone at widths 7 to 10 but draws no mutants and measures no coverage, and only width 8 is synthesized and laid out.
- The tile was built at seeds 1 to 3 only (for release 1.4, on the same inputs), and the top at seed 1 only.
- The input stage's rule for `emit` after a resynchronization is covered by the testbench's malformed case and by a review's random streams through the reference model and a copy of the RTL's logic, not by a formal proof. The reference model refuses an epoch on a dropped sample, which the block ignores, so no generated case holds one (design review row V3).
- In the fresh clone's `make signoff` (runs tile-r25 and top-r41) the lock check did not apply, since the command finds no lock outside the project's own checkout, and the `--release` runs were not repeated there. `make check-floorplan`, `check-topmetal2-cases` and `check-spares-cases` ran on the main line's build only, and passed. `make ci` (model, cases, testbench with coverage and mutants, the tile testbench with its fault case, the tile's flow to global placement and the early sign-off) passed from a separate clone of commit 54cb2d7 with an empty HOME in 763 s.

## Use

The test command is `make ci`. It runs the reference model's tests, checks the generated cases, runs the testbench with coverage and mutants on the RTL, runs the tile testbench at every coefficient width with its fault case, takes the tile through global placement with the floorplan check, and runs the early sign-off of both levels. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow of both levels up to that stage, restarting from the last stage whose inputs changed |
| `make bench` | the testbench on the RTL |
| `make function` | testbench, coverage and mutants |
| `make tile-bench`, `make tile-bench-fault` | the tile alone at every `COEF_WIDTH` from 7 to 10 and every `tile_index`, and the same runs at widths 9 and 10 on a copy of the RTL with a fault that only those widths show, all of which must fail |
| `make model`, `make cases`, `make cases-check` | the reference model's tests, and the generated test cases |
| `make early` | constraints of both levels before routing |
| `make check-floorplan` | the placed databases against the floorplan and scan targets |
| `make route`, `make gds`, `make views` | the back end of the tile, and its views for the top |
| `make tile-eco`, `make top-eco` | the ECO stage of each level: repairs on the routed database against extracted parasitics, in three rounds, routing only the nets that they change |
| `make top-gds` | the top to GDS, its ECO stage included |
| `make signoff` | every level to GDS, both sign-off runs and the project's own checks (110 to 176 minutes from a clean checkout on 8 threads, by the machine's load; outside CI) |
| `make project-checks` | the tile testbench, four-state reset, scan shift, tile channels, clock tree and flat timing across the levels, TopMetal2 spacing, the pin order tables, the IR feed points, the spare reach, the revision cells, the strict antenna deck, the antenna figures of the hand-off LEFs and the hand-off views |
| `make check-spares`, `make check-revision`, `make check-spares-cases` | the spare reach of both levels and the top's revision cells on the final databases, and both checks on spoiled copies, each of which must fail |
| `make trial-tile`, `make trial-top` | the metal-only change stage on a copy of a level's final database, with the trial patch and scratch RTL under `eco/`, in `build/trial_tile/` or `build/trial_top/`; the patches name cells and nets of release 1.3's layouts and run at its commit e2ddbfa (runs/metal_trials.rst), outside `make signoff` and CI |
| `make trial-tile-checks`, `make trial-top-checks` | a trial's sign-off run (without bench and gate simulation) and the scan, clock-tree and flat-timing checks on the patched database |
| `make check-topmetal2-cases` | the TopMetal2 check on its bad inputs, each of which must give its expected verdict |
| `make check-antenna-strict`, `make check-antenna-strict-cases` | the kit's antenna deck in a strict form on both levels' final GDS, and on small layouts that must pass or fail |
| `make check-pin-antenna`, `make check-pin-antenna-cases` | the antenna figures of both hand-off LEFs against the final netlists, and on a LEF with a changed gate area, which must fail |
| `make check-handoff`, `make check-handoff-cases` | the hand-off views alone, timed at every corner and mode and read with the kit's technology LEF and KLayout, and on a spoiled SPEF and LEF, which must fail |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlists, resolved constraints and pin order of both levels, into `build/LEVEL/handoff/` |
| `make pin-order`, `make check-pin-order` | the pin order tables in `doc/pins/` from the final databases, and their check |
| `make power-sources`, `make check-power-sources` | the top's IR feed points in `signoff/xe_top.power.toml` from its final database, and their check |

The flow writes into `build/`, which is never committed. `THREADS` (default 8) and `SEED` pin the tools' thread count and seed; the recorded runs used 8 threads and seed 1, and other thread counts give other layouts.

## Tools

The project needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, GNU patch, the IHP SG13G2 PDK in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS counts as signed off.

## Documents

- `doc/specification.rst`: the behaviour, the clocking and the floorplan
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/constraints.rst`: clocks, modes and port budgets of both levels
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `doc/checks.rst`: the project's own checks across the levels
- `runs/`: the table of runs and a record of each run that decided something, the trials of the metal-only change stage, the tile at three seeds, and the records of releases 1.0 to 1.5
