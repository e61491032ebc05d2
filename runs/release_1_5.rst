Release 1.5
===========

Release 1.5 is built from tile run tile-r24 and top run top-r40. Both levels are signed off. Against release 1.4 it changes the input stage's rule for ``emit`` after a resynchronization and one step of the top's placement:

- A framing error in an integration's first sweep used to clear ``emit`` for the whole next first sweep, so the words from the broken burst's channel upward, which still held the last whole integration, were overwritten without being emitted (864 values for an error at channel 40, all 2,304 for one inside the channel-0 burst). The stage now keeps the lowest channel whose words hold a whole integration and emits the words at or above it in the first sweep after the resynchronization (specification, *Integrations*). The reference model tracks which integration each channel's words hold, and the testbench's malformed case adds four framing errors in first sweeps. On release 1.4's RTL the case fails (11,268 expected values never emitted, counted with no failure limit). The change was reviewed after it was written (design review rows V1 to V3), and the review's findings changed only documents.
- The top's global placement on the new netlist split station 5's slot-0 gated group over three columns, and the global-routing stage stopped on its skew gate (run top-r36). A flop that lies outside its station's column and more than half a column from the middle of its gated group now moves to that middle after global placement (``runs/top_r36.rst``). The rule moves nothing on release 1.4's placement.

The tile's inputs are release 1.4's. Its flow, run again from an empty build folder, gave the same layout (run tile-r24), and its sign-off figures equal tile-r21's. The top's floorplan, regions and clock structure are release 1.4's. ``ID`` reads 0x58450001.

How it was built
----------------

This machine's build folder started empty. The flow of both levels ran to GDS in the order of the runs above, and ``make signoff`` (8 threads, seed 1) then built the rest from commit fb004f3, which holds every input of the flow, and ran both sign-off runs and every project check in 70 minutes. Its sign-off of the top failed only the record check, since ``runs/signoff.csv`` still held release 1.4's top (setup 0.67096 ns against 0.35962 ns recorded). Sign-off with ``--record`` on both levels then renewed the file (the tile's rows unchanged), and ``make signoff`` ran once more from the same build, with every flow stage up to date, and exited 0 after 60 minutes. Both release runs passed:

.. code-block:: sh

    make signoff
    signoff run signoff/xe_tile.toml -j 3 --record --out build/signoff-record/xe_tile
    signoff run signoff/xe_top.toml -j 4 --record --out build/signoff-record/xe_top
    make signoff
    signoff run signoff/xe_tile.toml -j 3 --release --out build/signoff-release/xe_tile
    signoff run signoff/xe_top.toml -j 3 --release --out build/signoff-release/xe_top

Sign-off
--------

The recording runs gave::

    SIGNOFF PASS xe_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS xe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and the release runs, which fail on any open item and compare the record::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``xe_tile`` 1.4
     - ``xe_tile`` 1.5
     - ``xe_top`` 1.4
     - ``xe_top`` 1.5
   * - Setup WNS, slow (ns, sign-off)
     - +0.246
     - +0.246
     - +0.360
     - +0.671
   * - Hold WNS (ns, sign-off)
     - +0.074
     - +0.074
     - +0.040
     - +0.031
   * - Flat setup and hold across both levels (ns)
     -
     -
     - +0.228, +0.016
     - +0.274, +0.009
   * - ``clk`` insertion, every flop of both levels, slow (ns)
     -
     -
     - 2.760 to 3.368
     - 2.712 to 3.306
   * - ``clk`` skew, slow and fast (ns)
     -
     -
     - 0.608, 0.262
     - 0.594, 0.271
   * - Flop skew on the global routes (ns, gate 0.55)
     -
     -
     - 0.428
     - 0.482
   * - Port skew at the ``clk`` port registers, ``func`` slow (ns, limit 0.5)
     -
     -
     -
     - 0.199
   * - Power (mW, sign-off workload)
     - 19.79
     - 19.79
     - 150.60
     - 150.46
   * - Static IR drop (%)
     - 0.058
     - 0.058
     - 0.090
     - 0.080
   * - Cell area without macros (um²)
     - 412,691
     - 412,691
     - 479,076
     - 480,674
   * - Strict antenna deck, markers
     - 0
     - 0
     - 0
     - 0

The top's worst setup path is again the register file's read path, from ``host_word[0]`` to ``response_data[14]`` (+0.671 ns). Its hold margin at the fast corner is the scan input of a FIFO entry of station 0 behind a spare flop (``spare_station0_flop0`` to ``u_station0.u_fifo.g_entry[3].value[10]``, +0.031 ns), which the flat check reads at +0.009 ns. Release 1.4's top did not record its port skew in ``func`` alone.

Project checks
--------------

Every project check passed in both ``make signoff`` runs::

    clk: 23921 flops, insertion 2.712 to 3.306 ns (mean 3.002), skew 0.594 ns     (slow)
    clk: 23921 flops, insertion 1.217 to 1.488 ns (mean 1.379), skew 0.271 ns     (fast)
    fclk: 87 flops, insertion 0.708 to 0.806 ns (mean 0.781), skew 0.098 ns       (slow)
    all              setup      0.274  u_tile5/g_lane[2].u_lane.phase[1]$_DFF_PN0_/Q -> u_tile5/g_lane[2].u_lane.offset[3]$_DFF_PN0_/D     (func, slow)
    all              hold       0.009  spare_station0_flop0/Q -> u_station0.u_fifo.g_entry[3].value[10]$_DFF_PN0_/SCD     (func, fast)
    spare cells: PASS (4920 registers, 13 of 13 clusters complete, farthest register u_model_mem.held[32] at 487.2 um from cluster loader, reach 540.0 um)
    revision cells: PASS (16 cells, revision 0x01 against 0x01 in the rtl)
    strict antenna xe_tile: PASS (no marker, 186 s)
    strict antenna xe_top: PASS (no marker, 650 s)
    pin antenna xe_tile.lef: PASS (gate and diffusion areas of 292 signal pins equal the netlist's)
    pin antenna xe_top.lef: PASS (gate and diffusion areas of 408 signal pins equal the netlist's)
    handoff check: PASS

The four-state reset, the scan shift through all six chains of the top, the tile channels, TopMetal2, the pin order tables (unchanged) and the IR feed points (unchanged) passed as well. ``make check-floorplan``'s four checks (top 40.6% at the floorplan, 41.1% with its spare cells), ``make check-topmetal2-cases`` and ``make check-spares-cases`` ran on the same build and passed.

Hand-off
--------

``make handoff`` wrote both levels' views, and ``make check-handoff`` read them alone and passed. Against sign-off's own figures the hand-off views read:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow, typical, fast (ns)
     - Hold slow, typical, fast (ns)
     - Mean ``clk`` arrival (ns)
   * - ``xe_tile``, ``func``
     - −0.088, −0.004, −0.006
     - −0.034, −0.026, −0.005
     - −0.0004 at every corner
   * - ``xe_top``, ``func``
     - −0.113, −0.003, −0.003
     - −0.034, −0.026, −0.022
     - −0.001 at every corner

Both come from the flow's extraction, which the hand-off SPEF files carry, and are reported without a verdict. The top's fast hold reads +0.009 ns in the hand-off views against sign-off's +0.031 ns.

Rebuild from a fresh clone
--------------------------

A fresh clone of commit a328584 in a new folder, with an empty build folder and an empty HOME, ran ``make signoff`` (8 threads, seed 1) to its end in 167 minutes and exited 0 (runs tile-r25 and top-r41). The tile took 26 minutes to its views, the top 61 minutes to GDS, and the two sign-off runs and the project checks 80 minutes::

    SIGNOFF PASS xe_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels' final DEF files equal those of runs tile-r24 and top-r40 byte for byte, their GDS files hold the same shapes (KLayout's layout comparison, which reads the files apart from their dates), and the tile's final SPEF differs only in its date line. The record check passed at both levels, so every recorded sign-off figure came out equal. The lock check did not apply in that clone, because the command finds no lock to compare against outside the project's own checkout, and it rests on the runs above. The ``--release`` runs were not repeated there.

Not run or not checked
----------------------

The SRAMs are black boxes in DRC and LVS, and DRC does not check density. OpenROAD's antenna checker reads the tile's gate and diffusion areas but not its wiring. The top was built at seed 1 only; the tile's seeds 2 and 3 were built for release 1.4 on the same inputs and were not run again. The emit rule is covered by the testbench's cases and by the review's random streams through the model and a copy of the RTL's logic, not by a formal proof. The reference model refuses an epoch on a dropped sample (review row V3), so no generated case holds one. ``make ci`` passed from a separate clone of commit 410f32d with an empty HOME in 393 s.
