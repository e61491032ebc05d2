# Cotabato-XE

Cotabato-XE is the fractional-delay X-engine of a VLBI correlator chip in IHP SG13G2. It takes the channelizer's corner-turned stream of eight stations and one 64-channel sub-band, forms all 36 baselines, rotates each by its delay model's phase per channel, and integrates the products into six accumulator banks at one input vector per cycle on a 117.5 MHz compute clock. A host loads the delay models through an AHB-Lite slave on a 75 MHz fabric clock, and completed integrations leave on a three-slot visibility stream. The block is built as six copies of one hardened tile (`xe_tile`) and a top (`xe_top`) with eight SRAMs.

![xe_top after routing (run top-r3)](runs/xe_top_routed.png)

The design is **not signed off**. The tile's sign-off run ends in SIGNOFF OPEN (run tile-r4): 27 checks pass and one antenna net is listed as open. The top is routed, filled and streamed to GDS (run top-r3), and its sign-off run ends in SIGNOFF FAIL with 24 checks passed, DRC among them: detailed routing left 44 violations at tile 0's west edge, one of which shorts a signal to both supplies over the tile, and the clock skew, hold on the visibility chain and electrical limits at the model memories miss. Every known miss is listed in `signoff/pending`. The RTL is complete and is not expected to change for these misses, which lie in the top's floorplan, routing and clock balancing.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, slow corner with 5% OCV | 8.51 ns | tile +0.222 ns (sign-off); top −0.097 ns (sign-off, the synchronized reset into tile 2), +0.034 ns flat across both levels | tile-r4, top-r3, `make check-flat-timing` |
| Fabric clock | 13.333 ns | met (sign-off) | top-r3 |
| Hold, slow and fast | no negative slack | tile +0.058 ns (sign-off); top −0.078 ns at the fast corner on the visibility chain (sign-off), −0.134 ns flat | tile-r4, top-r3 |
| Throughput | 1 vector per cycle | 1.000 (workload run) | `make bench` |
| Insertion, port to any flop | at most 4.6 ns | 3.36 to 4.44 ns at the slow corner over every flop of both levels, extracted | top-r3, `make check-clock-tree` |
| Skew, every flop of both levels | at most 0.7 ns | 1.083 ns slow (over the limit), within the limit fast, extracted | top-r3, `make check-clock-tree` |
| Port budgets | `ant_*` 3.4 ns in, `vis_*` 4.3 ns out, AHB 6.0 ns | met in sign-off timing except the hold misses above; port skew 0.655 ns at the `vis_*` registers against sign-off's 0.5 | top-r3 |
| Outline | about 3.5:1 | 4.97:1 (5,219.52 × 1,050.84 um, 5.48 mm²) | top-r3 |
| Starting utilization | 58% tile, 52% top | 57.7% tile; whole top 35.4% (bands of 32 rows) | tile-r4, top-r3 |
| Channels between tiles | at most 20 um, empty | 10.08 um, empty, every tile-to-tile pin at the same offset | top-r3, `make check-channels` |
| Static IR drop per rail | 1.5% per level | tile 0.056%, top 0.082% (sign-off, worst rail) | tile-r4, top-r3 |
| Cells | tile 18,000, top 11,000 | tile 20,061, top 10,909 (without buffers and ties) | `make synth` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | both pass on both levels | tile-r4, top-r3, runs/mutants.rst |
| DRC and LVS | clean | tile clean; top DRC clean, LVS finds a supply short through one signal | tile-r4, top-r3 |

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
| `make top-gds` | the top to GDS |
| `make top-eco` | repairs and rerouting on the top's routed database against extracted parasitics (outside the chain to GDS; see runs/top_r3.rst) |
| `make signoff` | every level to GDS, both sign-off runs and the project's own checks (hours; outside CI) |
| `make project-checks` | four-state reset, scan shift, tile channels, clock tree and flat timing across the levels, TopMetal2 spacing and the pin order tables |
| `make check-topmetal2-cases` | the TopMetal2 check on its bad inputs, each of which must give its expected verdict |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlists, resolved constraints and pin order of both levels, into `build/LEVEL/handoff/` |
| `make pin-order`, `make check-pin-order` | the pin order tables in `doc/pins/` from the final databases, and their check |

The flow writes into `build/`, which is never committed. `THREADS` (default 4) and `SEED` pin the tools' thread count and seed.

## Tools

The project needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS counts as signed off.

## Documents

- `doc/specification.rst`: the behaviour, the clocking and the floorplan
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/constraints.rst`: clocks, modes and port budgets of both levels
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `doc/checks.rst`: the project's own checks across the levels
- `runs/`: the table of runs and a record of each run that decided something
