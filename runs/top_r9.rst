Top run r9: ECO stage with held wiring
======================================

Run top-r9 is run top-r4 with the ECO stage in the chain to GDS. Every stage up to detailed routing is run top-r4's, byte for byte, and the ECO stage then repairs the routed database before fill and GDS. It closes the last open group of the top's sign-off, ``electrical``.

Cause
-----

Run top-r4 ended with six write-data pins of model memory B over their 0.595 ns slew limit (worst 0.656 ns at ``A_DIN[17]``), bank 0's ``A_DOUT[9]`` and ``A_DOUT[10]`` over 64 fF, and the scan enable's ``fanout8686`` at 654.7 fF in ``shift``. Three ECO trials on that database (run record of top-r4) made the right repairs but routed them with the detailed router on the whole database. The router rips up kept wires beside the nets that it routes, and every trial rewired 63 to 73 clock nets, which left clock-trunk nets open or moved the arrivals that hold had been repaired against.

Fix
---

The ECO stage now routes only its own nets and holds every other wire in place (``flow/scripts/eco.tcl``, ``eco_route.tcl`` and ``eco_splice.tcl``, described in the specification under *Repairs on the routed top*):

- The repair session writes the changed design as DEF, together with the global router's guides.
- A scratch design is read from that DEF. Every net that keeps its wires becomes a special net whose shapes, the router's patches included, are copied as special wiring, which the detailed router treats as fixed. Nets with Metal1 or Metal2 wiring within 2 um of a new or resized cell are routed again as well, so that the new pins can be reached. The guides come from the repair session's incremental global route. A global route in the scratch design counted the held wires as blockages and sent nets round the west end, up to 5.5 mm long.
- The routed nets' wires and the antenna diodes are copied back into the database, and the stage fails if any other net's wire differs from the routed database's.

Three faults of the first versions were found in trial runs and fixed before this run. The router crashed in writing its pin access when the scratch design was read from the database (``free(): invalid pointer`` in ``dbITerm::setAccessPoint``), so it is read from DEF. The path shapes of a wire leave out the router's patches, so the first held wiring missed them and sign-off's routing check found 2 shorts and 28 spacing markers against them. The guides that the antenna repair writes are marked congested, which the router refuses (``DRT-0352``), so the mark is taken off.

The stage stops when the router leaves a violation. With the halo set below zero, so that no held net is released, and three router iterations, it stopped as it should on run top-r4's database::

    eco route: 20741 nets held, 63 to route, 0 of them released
    eco route: 86 violations, antenna rounds 1
    Error: eco_route.tcl, 237 86 routing violations left, see eco_drc.rpt

The repair itself is the one of the third trial: ``repair_design`` at margins of 30% and 15% on the extracted parasitics, with the scan enable's case lifted. The far pins of a long write-data net that reaches both model memories kept their slew, which ``repair_design`` left alone (0.591 ns in the flow, 0.655 ns in sign-off), so a buffer now goes beside every SRAM input over 0.48 ns. The buffers that the first round adds are sized on estimated wires. Routed, they showed up to 1.04 ns at model memory A's ``A_DIN[0]`` in the flow, so the stage runs a second round on the first one's result.

::

    eco: 16 cells added, 10 resized, 0 moved, 0 removed, 63 nets to route again
    eco route: 20564 nets held, 240 to route, 177 of them released
    eco route: 0 violations, antenna rounds 1
    eco splice: 240 nets spliced, 177 of them held nets released, 1 diodes
    eco: 9 cells added, 0 resized, 0 moved, 0 removed, 13 nets to route again
    eco route: 20735 nets held, 78 to route, 65 of them released
    eco route: 0 violations, antenna rounds 1
    eco splice: 78 nets spliced, 65 of them held nets released, 1 diodes

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Round 1
     - Round 2
   * - Cells added, resized
     - 16 (11 repair buffers, 5 memory buffers), 10 (``fanout8686`` to ``sg13g2_buf_4`` among them)
     - 9 (6 repair buffers, 3 memory buffers), 0
   * - Nets routed, of them held nets released
     - 240, 177
     - 78, 65
   * - Clock nets among the released ones
     - 13 nets of the top's leaf trees (gated registers, the register file, the west end's tap), none of the trunk
     - 6 nets of the model memory's held-register tree, none of the trunk
   * - Router violations, antenna diodes
     - 0, 1
     - 0, 1
   * - Slew and capacitance misses after the round, flow extraction
     - 7 slew pins at the model memories (worst 1.04 ns)
     - none
   * - Setup WNS slow, hold WNS fast, flow extraction (ns)
     - +0.659, +0.015
     - +0.659, +0.015

Sign-off
--------

``signoff run signoff/xe_top.toml -j 8`` judged the final database in a copy of the work tree. Its ``signoff/pending`` still held run top-r4's six electrical rows, so the verdict was SIGNOFF FAIL with 30 checks passed, and the only failures were those rows, under which nothing fails any more::

    FAIL  electrical   19 of 25 items passed, 51 s
            fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  routing      6 of 6 items passed, 275 s
    PASS  drc          3 of 3 items passed, 1501 s
    figures: ... power_mw=147.53 period_ns=8.51 setup_slack_ns=0.29105 hold_slack_ns=0.036134 ...
    SIGNOFF FAIL xe_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The rows were then removed. The release run rebuilt the same databases byte for byte from a clean checkout and ended in SIGNOFF PASS with 31 checks passed, also with ``--release`` (runs/release_1_0.rst). The project's checks ran on the same databases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run top-r4
     - Run top-r9
   * - Worst slew, slow corner (limit 0.595 ns at the SRAMs)
     - 0.656 ns at model memory B's ``A_DIN[17]``, 6 pins over
     - 0.490 ns at model memory B's ``A_DIN[52]``, none over
   * - Worst capacitance, slow corner
     - 75.3 fF at bank 0's ``A_DOUT[9]`` (limit 64 fF), 654.7 fF at ``fanout8686`` in ``shift`` (limit 600 fF)
     - 47.5 fF at bank 0's ``A_DOUT[1]``, none over in either mode
   * - Setup WNS, slow, sign-off (ns)
     - +0.190
     - +0.291
   * - Hold WNS, fast, sign-off (ns)
     - +0.036
     - +0.036
   * - Port skew at the ``clk`` port registers, slow (ns)
     - 0.173
     - 0.184
   * - ``clk`` insertion and skew over both levels, slow, project check (ns)
     - 3.591 to 4.253, 0.662
     - 3.580 to 4.245, 0.665
   * - Flat timing, worst setup slow and hold fast (ns)
     - +0.710, +0.003
     - +0.659, +0.003
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Static IR drop, worst rail
     - 0.073%
     - 0.073%
   * - Placed cells, cell area (um²)
     - 19,760, 479,361
     - 19,787, 479,622
   * - Power (mW)
     - 147.5
     - 147.5

The flat setup slack fell by 0.05 ns because bank 0's read data now passes a buffer beside the pin, and its path from ``A_DOUT[10]`` to the read register is the worst flat path. Every other check of the project passed: four-state reset, scan shift through every chain, tile channels, TopMetal2, the pin order tables and the IR feed points.

The run was made in a copy of the work tree whose build folder held run top-r4's stages up to detailed routing, with the tile's sign-off report copied in.

Not checked
-----------

The clock nets that the stage routes again are leaf nets, and the clock tree check reads their effect on the final database. The global-routing overflow of run top-r4 (295) is unchanged, since the stage starts after detailed routing.

The splice's check that every other net's wiring is unchanged was never seen to fail, because no input makes the splice touch a net outside its list. It guards the splice's own code.
