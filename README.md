# Cotabato-XE

Cotabato-XE is the fractional-delay X-engine of a VLBI correlator chip in IHP SG13G2. It takes the channelizer's corner-turned stream of eight stations and one 64-channel sub-band, forms all 36 baselines, rotates each by its delay model's phase per channel, and integrates the products into six accumulator banks at one input vector per cycle on a 117.5 MHz compute clock. A host loads the delay models through an AHB-Lite slave on a 75 MHz fabric clock, and completed integrations leave on a three-slot visibility stream. The block is built as six copies of one hardened tile (`xe_tile`) and a top (`xe_top`) with eight SRAMs.

![xe_top after routing (run top-r33)](runs/xe_top_routed.png)

Release 1.3 of the block comes from tile run tile-r10 and top run top-r33, which `make signoff` rebuilt byte for byte from a clean checkout of commit 007137b and signed off after a fast-forward to commit 27ec155 that changed no input of the flow (runs/release_1_3.rst). Later commits change only documents, run records, the recorded figures in `runs/signoff.csv`, the pending list and the top trial's patch. Both levels are signed off: each sign-off run ends in SIGNOFF PASS, also with `--release`, and the project's own checks across both levels pass. Against release 1.2 it adds spare cells in both levels, the low byte of `ID` as a revision set by tie cells, a metal-only change stage that was tried on both levels, an ECO stage on the routed tile, and a route channel in the top's west end, which widens the die by 82.56 um. `ID` still reads 0x58450001. Two targets of the plan stay open in `signoff/pending` with their derivations and attempts: the 3.5:1 outline and the top's 52% starting utilization. Release 1.2 (commit be6074e, tile run tile-r5 and top run top-r21) stays buildable from its commit.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, slow corner with 5% OCV | 8.51 ns | tile +0.100 ns, top +0.585 ns (sign-off; release 1.2: +0.298 and +0.437 ns); +0.269 ns flat across both levels | tile-r10, top-r33, `make check-flat-timing` |
| Fabric clock | 13.333 ns | met (sign-off) | top-r33 |
| Hold, slow and fast | no negative slack | tile +0.074 ns, top +0.058 ns (sign-off); +0.038 ns flat at the fast corner | tile-r10, top-r33 |
| Throughput | 1 vector per cycle | 1.000 (workload run) | `make bench` |
| Insertion, port to any flop | at most 4.6 ns | 2.71 to 3.30 ns at the slow corner over every flop of both levels, extracted, each corner's capacitance as sign-off reads it | top-r33, `make check-clock-tree` |
| Skew, every flop of both levels | at most 0.7 ns | 0.596 ns slow, 0.248 ns fast, extracted likewise (release 1.2: 0.531 ns); 0.490 ns on the global routes against the flow's gate of 0.55 ns | top-r33, `make check-clock-tree` |
| Port budgets | `ant_*` 3.4 ns in, `vis_*` 4.3 ns out, AHB 6.0 ns | met in sign-off timing; port skew 0.144 ns at the `clk` port registers against 0.5 | top-r33 |
| Outline | about 3.5:1 | 4.88:1 (5,163.84 × 1,058.40 um, 5,465,408 um², within the 5.485 mm² goal), open | top-r33 |
| Starting utilization | 58% tile, 52% top | 57.7% tile (58.7% with its spare cells); top 40.5% (41.0% with its spare cells), open after three attempts (41.3% in release 1.2; the third attempt, 41.7% on 5,380,081 um², missed the clock skew) | tile-r10, top-r33, top-r21, top-r19 |
| Channels between tiles | at most 20 um, empty | 10.08 um, empty, every tile-to-tile pin at the same offset | top-r33, `make check-channels` |
| Static IR drop per rail | 1.5% per level | tile 0.058%, top 0.080% fed at the assumed TopMetal2 crossings | tile-r10, top-r33 |
| Slew, capacitance, fanout | Liberty's limits | met on both levels; top's worst slew 0.504 ns against 0.595 ns at a model memory pin | tile-r10, top-r33 |
| Cells | tile 18,000, top 11,000 | tile 20,061, top 11,055 (without buffers and ties; 10,909 in release 1.2); spare cells apart: tile 336 (5,283.5 um², 16 clusters), top 252 (3,962.6 um², 12 clusters) | `make synth`, tile-r10, top-r33 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | both pass on both levels | tile-r10, top-r33, runs/mutants.rst |
| DRC and LVS | clean | both levels clean (sign-off, SRAMs as black boxes) | tile-r10, top-r33 |
| TopMetal2 spacing | 5 um where a line is wider than 5 um over 50 um | no TopMetal2 shape at either level | `make check-topmetal2` |

## Use

The test command is `make ci`. It runs the reference model's tests, checks the generated cases, runs the testbench with coverage and mutants on the RTL, takes the tile through global placement with the floorplan check, and runs the early sign-off of both levels. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow of both levels up to that stage, restarting from the last stage whose inputs changed |
| `make bench` | the testbench on the RTL |
| `make function` | testbench, coverage and mutants |
| `make model`, `make cases`, `make cases-check` | the reference model's tests, and the generated test cases |
| `make early` | constraints of both levels before routing |
| `make check-floorplan` | the placed databases against the floorplan and scan targets |
| `make route`, `make gds`, `make views` | the back end of the tile, and its views for the top |
| `make tile-eco`, `make top-eco` | the ECO stage of each level: repairs on the routed database against extracted parasitics, in two rounds, routing only the nets that they change |
| `make top-gds` | the top to GDS, its ECO stage included |
| `make signoff` | every level to GDS, both sign-off runs and the project's own checks (86 to 110 minutes from a clean checkout on 8 threads; outside CI) |
| `make project-checks` | four-state reset, scan shift, tile channels, clock tree and flat timing across the levels, TopMetal2 spacing, the pin order tables, the IR feed points, the spare reach and the revision cells |
| `make check-spares`, `make check-revision`, `make check-spares-cases` | the spare reach of both levels and the top's revision cells on the final databases, and both checks on spoiled copies, each of which must fail |
| `make trial-tile`, `make trial-top` | the metal-only change stage on a copy of a level's final database, with the trial patch and scratch RTL under `eco/`, in `build/trial_tile/` or `build/trial_top/` |
| `make trial-tile-checks`, `make trial-top-checks` | a trial's sign-off run (without bench and gate simulation) and the scan, clock-tree and flat-timing checks on the patched database |
| `make check-topmetal2-cases` | the TopMetal2 check on its bad inputs, each of which must give its expected verdict |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlists, resolved constraints and pin order of both levels, into `build/LEVEL/handoff/` |
| `make pin-order`, `make check-pin-order` | the pin order tables in `doc/pins/` from the final databases, and their check |
| `make power-sources`, `make check-power-sources` | the top's IR feed points in `signoff/xe_top.power.toml` from its final database, and their check |

The flow writes into `build/`, which is never committed. `THREADS` (default 8) and `SEED` pin the tools' thread count and seed; the recorded runs used 8 threads and seed 1, and other thread counts give other layouts.

## Tools

The project needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS counts as signed off.

## Documents

- `doc/specification.rst`: the behaviour, the clocking and the floorplan
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/constraints.rst`: clocks, modes and port budgets of both levels
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `doc/checks.rst`: the project's own checks across the levels
- `runs/`: the table of runs and a record of each run that decided something, the trials of the metal-only change stage, and the records of releases 1.0 to 1.3
