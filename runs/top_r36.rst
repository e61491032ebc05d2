Runs top-r36 to top-r40: the top on the mended input stage
==========================================================

The input stage now keeps the lowest channel whose bank words hold the last whole integration, so that a framing error in a first sweep no longer loses the rest of that integration (specification, *Integrations*). The change adds seven flops and a comparator to the top's west end, and the tile is unchanged: its flow, run again from an empty build folder at 8 threads and seed 1, gave release 1.4's tile again (run tile-r24, cell area 412,690.7 um², flow setup +0.143 ns and hold +0.062 ns as in tile-r21). The top's floorplan and regions came out as in release 1.4. The new netlist changed the top's global placement, and the global-routing stage stopped on its skew gate.

Run top-r36: a split gated group
--------------------------------

The stage's report ``grt_clock_taps.rpt``::

    gates_2                                        854    3.713   4.269   0.555    1.577   1.868   0.290
      u_station5.g_slot\[0\].u_gate.u_gate          74    3.713   4.269   0.555    1.583   1.868   0.284
    slow: flop skew 0.611 ns, 0.089 ns under the 0.700 ns limit and -0.061 ns under the 0.550 ns aim
    Error: top_global_route.tcl, 198 clk flop skew 0.611 ns over 0.550 ns, see grt_clock_taps.rpt

Station 5's slot-0 gate drives the ``vis_*`` registers of slot 0. Of its 74 flops, ``vis_data[63]`` stood at x = 2,300 um and six others near 3,580 um, while the rest stood by the east ports near 5,100 um. The gate itself stood at 3,720 um, in column 4, so its tree crossed 2.8 mm and ended in a 1.3 mm wire repair buffer. The flops that only pass a slot on have one wire in and one out, and the global placer can slide them along the chain at no cost. Station 4's slot-0 group, which feeds them, sat 1.4 mm west in column 2, and ``vis_data[63]`` stayed beside its driver. The same probe on release 1.4's global placement, built again from its commit on the same tile, found station 3's and station 4's slot-0 groups and station 5's slot-1 group out of their columns as well, but each group whole.

Runs top-r37 to top-r39: three mends that were dropped
------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Change after or during global placement
     - Outcome
   * - top-r37
     - every gated group whose middle lay outside its station's column moved in whole (seven groups, 73 to 75 flops each, by 122 to 1,462 um), and stray flops to their group
     - placement setup −1.974 ns (top-r36: +0.194 ns), tree −1.382 ns on ``u_station2.data_dump`` to ``u_station2.u_bank.din[63]``, as the legalizer made room for the moved groups; stopped during global routing
   * - top-r38
     - the twelve slot gates held at fixed places in their columns during global placement
     - the groups drifted as before (station 4's slot-0 group at x = 2,170 um, its gate at 3,741 um), because the gate's net does not pull its flops; the tree builder cloned two gates and the tree stage stopped on the project's check
   * - top-r39
     - the 446 flops of the passed slots held in blocks across the middle of their columns during global placement
     - 0.483 ns of flop skew after the balance, but setup on the global routes started at −0.594 ns, and its repair (580 cells, ending at −0.189 ns on ``host_word[0]`` to ``response_data[10]``) moved the tree to 0.580 ns; stopped on the skew gate

Run top-r40: stray flops join their group
-----------------------------------------

After global placement, a flop that lies outside its station's column and more than half a column from the middle of its gated group moves to that middle on its own row (``flow/xe_top/columns.tcl``). On release 1.4's placement the rule moves nothing. On this netlist it moved exactly the seven flops::

    column 5: vis_data\[63\]$_DFF_PN0_ moved from x 2317.4 to 5078.3 um, beside its group
    gated groups: 7 flops joined their group

.. list-table::
   :header-rows: 1

   * - Stage (flow report)
     - top-r36
     - top-r40
   * - placement setup, hold (ns)
     - +0.194, −0.719
     - −1.677, −0.720
   * - tree setup, hold (ns)
     - +0.660, +0.095
     - +0.524, +0.098
   * - global routes, setup and hold after repair (ns)
     - −0.087, +0.057
     - +0.287, +0.077
   * - flop skew on the global routes, slow (ns, gate 0.55)
     - 0.611
     - 0.482
   * - overflow
     - 0
     - 0

The placement's setup miss in run top-r40 is the 2.8 mm from station 4's slot-0 group to ``vis_data[63]`` before the placement stage's repair, which the tree stage's repair closes.
