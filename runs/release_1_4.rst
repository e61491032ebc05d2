Release 1.4
===========

Release 1.4 is built from tile run tile-r21 and top run top-r35. Both levels are signed off. Against release 1.3 it changes no function, floorplan or clock structure. It adds antenna figures to every signal pin of both levels' abstracts and hand-off LEFs, a check of both GDS with the kit's antenna deck in a strict form, a check that reads the hand-off views back and times them, and two changes of the flow that the strict deck and the tile's seeds asked for:

- The route stage checks the net of every SRAM input against the kit's ratio of 200 less the SRAM's own ratio behind that pin (``ANTENNAMAXAREACAR``), which OpenROAD's checker leaves out, and lists a pin over it for the ECO stage's buffer. In release 1.3's top the strict deck found one such net at 204.5 (``net6906`` at ``A_DIN[61]`` of model memory A), and the new check lists exactly that net on release 1.3's routed top. On release 1.4's top it listed none.
- The ECO stage adds only buffers of drive 4 and up in load splitting and setup repair, keeps the delay cells for hold repair, reads sign-off's capacitance after each round's routing, and runs three rounds. This closed the tile at seeds 1 to 3, which release 1.3's flow missed by 0.79 and 0.51 ns at seeds 2 and 3 (``tile_seeds.rst``).

With the tile's figures, the top's antenna check after global routing flagged three inputs of tile 0 on the model bus (``in_model_baseline[3]`` and ``[5]`` at ratios up to 140 on Metal3, ``in_model_data[11]``), which release 1.3 passed unseen, and the first check after detailed routing found 48 nets against one in release 1.3. The route stage's two diode rounds (69 and 3 diodes) cleared them, and the final top holds 536 antenna diodes (545 in release 1.3). No cell lies in a channel between tiles (``make check-channels``).

The tile's new abstract changed the top's timing-driven placement, so the top was placed again on its unchanged floorplan and met release 1.3's gates: no overflow in global routing, and 0.428 ns of flop skew on the global routes against the gate of 0.55 ns. The testbench and ``tb/`` are release 1.3's, and ``ID`` reads 0x58450001.

How it was built
----------------

The main line's build ran the flow of both levels, sign-off with ``--record`` on each level, which wrote the figures below into ``runs/signoff.csv``, both release runs, the project's checks and the hand-off:

.. code-block:: sh

    make signoff
    make handoff
    signoff run signoff/xe_tile.toml -j 3 --release --out build/signoff-release/xe_tile
    signoff run signoff/xe_top.toml -j 3 --release --out build/signoff-release/xe_top

A fresh clone of commit a6c6c78, whose empty build folder was the only thing added, ran ``make signoff`` with the defaults of the Makefile (8 threads, seed 1). While it built, it was fast-forwarded to commit 90c52a7, which added the hand-off check's dependency on the hand-off views and the recorded figures of both levels in ``runs/signoff.csv``, none of them an input of the flow. It exited 0 after 176 minutes, with other runs beside it, and gave SIGNOFF PASS for ``xe_tile`` (29 checks) and ``xe_top`` (31 checks) and a pass of every project check, the strict antenna deck (no marker on either GDS), the antenna figures of both hand-off LEFs and the hand-off check among them. Its databases are byte for byte the main line's: ``6_3_route.odb`` and ``6_final.def`` of both levels and the tile's timing views and abstract are equal, and the GDS files differ only in the dates of their library and structure records.

Sign-off
--------

The main line's sign-off runs, with ``--record``, gave::

    SIGNOFF PASS xe_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS xe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The two release runs, which fail on any open item, then compared the record as well and passed::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``xe_tile`` 1.3
     - ``xe_tile`` 1.4
     - ``xe_top`` 1.3
     - ``xe_top`` 1.4
   * - Setup WNS, slow (ns, sign-off)
     - +0.100
     - +0.246
     - +0.585
     - +0.360
   * - Hold WNS (ns, sign-off)
     - +0.074
     - +0.074
     - +0.058
     - +0.040
   * - Flat setup and hold across both levels (ns)
     -
     -
     - +0.269, +0.038
     - +0.228, +0.016
   * - ``clk`` insertion, every flop of both levels, slow (ns)
     -
     -
     - 2.705 to 3.302
     - 2.760 to 3.368
   * - ``clk`` skew, slow and fast (ns)
     -
     -
     - 0.596, 0.248
     - 0.608, 0.262
   * - Flop skew on the global routes (ns, gate 0.55)
     -
     -
     - 0.490
     - 0.428
   * - Port skew at the ``clk`` port registers (ns, limit 0.5)
     -
     -
     - 0.144
     - 0.295
   * - Power (mW, sign-off workload)
     - 19.77
     - 19.79
     - 150.51
     - 150.60
   * - Static IR drop (%)
     - 0.058
     - 0.058
     - 0.080
     - 0.090
   * - Cell area without macros (um²)
     - 412,547
     - 412,691
     - 480,170
     - 479,076
   * - Strict antenna deck, markers
     - 0
     - 0
     - 1 (204.5)
     - 0

Release 1.3's flat figures were read with the tiles' parasitics before the top's, which left the tile's wire off the 1,030 nets that cross a tile's edge. The hand-off check showed it, and the flat checks now read the top's file first. On release 1.3's databases the old order read the tiles' clock arrivals about 0.036 ns early at the slow corner, so part of the rise in insertion and skew above is the correction.

The top's worst setup path is now the register file's read path from ``host_word[1]`` to ``response_data[14]`` (+0.360 ns), which runs the height of the west end. Release 1.3's worst was a bank's read at +0.585 ns. The placement of the west end moved when the tile's abstract changed, and the path lost at least 0.225 ns. Its hold margin at the fast corner is a bank station's FIFO (``u_station4.u_fifo``, +0.040 ns).

Project checks
--------------

Every project check passed on the main line's build. The new checks gave::

    strict antenna xe_tile: PASS (no marker, 308 s)
    strict antenna xe_top: PASS (no marker, 1050 s)
    pin antenna xe_tile.lef: PASS (gate and diffusion areas of 292 signal pins equal the netlist's)
    pin antenna xe_top.lef: PASS (gate and diffusion areas of 408 signal pins equal the netlist's)
    handoff check: PASS

and the others::

    clk: 23915 flops, insertion 2.760 to 3.368 ns (mean 3.033), skew 0.608 ns     (slow)
    clk: 23915 flops, insertion 1.252 to 1.513 ns (mean 1.395), skew 0.262 ns     (fast)
    fclk: 87 flops, insertion 0.671 to 0.790 ns (mean 0.753), skew 0.119 ns       (slow)
    all              setup      0.228  host_word[1]$_DFF_PN0_/Q -> response_data[14]$_DFF_P_/D     (func, slow)
    all              hold       0.016  u_station4.u_fifo.count[1]$_DFFE_PN0P_/Q -> u_station4.u_fifo.g_entry[1].value[3]$_DFF_PN0_/SCD     (func, fast)
    spare cells: PASS (3145 registers, 16 of 16 clusters complete, farthest ... at 210.7 um ..., reach 300.0 um)
    spare cells: PASS (4914 registers, 13 of 13 clusters complete, farthest u_model_mem.held[0] at 479.1 um ..., reach 540.0 um)
    revision cells: PASS (16 cells, revision 0x01 against 0x01 in the rtl)

The four-state reset, scan shift, tile channels, TopMetal2, pin order and IR feed point checks passed as in release 1.3. The top's spare seeding placed one cluster more than in release 1.3 (13, 273 cells, 4,292.9 um²), since its placement moved. ``make check-antenna-strict-cases``, ``make check-pin-antenna-cases`` and ``make check-handoff-cases`` failed every spoiled input, as they must.

Hand-off
--------

``make handoff`` wrote both levels' views, and each LEF carries the antenna figures (127 pins with a gate area in the tile, 136 in the top). ``make check-handoff`` read only those files, in 18 OpenSTA sessions and four LEF and GDS sessions (176 s), and passed. Against the flow's final reports every slack is within 0.015 ns (the tile's slow setup, on the register that the port delays refer to) and every insertion within 0.0005 ns, and against the flat checks within 0.026 ns and 0.0005 ns. Against sign-off's own figures, which come from sign-off's extraction, the hand-off views read:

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
     - −0.132, +0.005, +0.008
     - −0.038, −0.030, −0.023
     - −0.001 at every corner

The hand-off timing is the more pessimistic in hold at every corner (the top's fast hold reads +0.016 ns against sign-off's +0.040 ns), and the slow setup reads 0.088 ns lower in the tile and 0.132 ns lower in the top, on their worst paths. Both come from the flow's extraction, which the hand-off SPEF files carry.

Not run or not checked
----------------------

The SRAMs are black boxes in DRC and LVS, and DRC does not check density. OpenROAD's antenna checker reads the tile's gate and diffusion areas but not its wiring (the partial areas). The top was built at seed 1 only, and the tile at seeds 1 to 3. ``make check-floorplan``, ``check-topmetal2-cases`` and ``check-spares-cases`` ran on the main line's build only, and passed. ``make ci`` (model, cases, testbench with coverage and mutants, the tile's flow to global placement and the early sign-off) passed from a separate clone with an empty HOME in 745 s. The strict antenna deck's cases and the pin antenna cases ran on the main line's build only.
