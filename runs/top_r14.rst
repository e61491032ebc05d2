Top runs r14 to r18: the third floorplan at 33 rows, the clock balance by gate and the ECO at sign-off's capacitance
===================================================================================================================

Runs top-r14 to top-r18 take the third floorplan with 33 rows in the band (see the specification, *Floorplan*) on the tile views of run tile-r5 written at sign-off's capacitance. Run top-r18 is the released one.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Run
     - Change
     - Result
   * - top-r14
     - 33 rows, input column at a third of its tracks, clock taps balanced on their means as in release 1.1
     - routed to GDS; hold at the fast corner -0.168 ns after the ECO stage, not taken to sign-off
   * - top-r15
     - release 1.1's floorplan on the new tile views, as a fallback
     - stopped by hand after its first global route (0 overflow, setup +0.476 ns), once run top-r14 had routed
   * - top-r16
     - run top-r14's placement with the clock balance by clock gate
     - stopped by its own gate at global routing: flop skew 0.585 ns against 0.55 ns
   * - top-r17
     - run top-r16 with the clock gates, then their gated nets, kept out of repair_design
     - stopped: a kept gate blocked the scan enable's buffering (``RSZ-3006``), and with the nets kept the gate was still cloned
   * - top-r18
     - run top-r16 with far clock gates moved among their flops, hold and setup repaired in the ECO stage at sign-off's capacitance
     - released (figures below)

Run top-r14
-----------

Global routing ended without overflow on both complete routes, and detailed routing reached 0 violations::

    grt        cells  19870  area   481861.1  util  67.2%  wns   0.076  tns     0.000  hold slow   0.202 fast   0.060  overflow 0.000
    route violations 0, antenna rounds 2
    eco_route  cells  19994  area   482668.5  util  67.3%  wns   0.260  tns     0.000  hold slow   0.107 fast  -0.168

The hold miss lay between two visibility output registers (``vis_channel[14]`` to ``vis_data[4]``) at the fast corner, left by detailed routing. The ECO stage repaired slew and capacitance only.

Runs top-r16 and top-r17
------------------------

With the balance by clock gate, run top-r16's global routes ended at 0.585 ns of flop skew at the slow corner. The latest unit was a clone of the clock gate ``u_station5.g_slot[0].u_gate`` at 3.502 ns. The placer had left that gate at x = 2,235 um among 43 of its flops, with the other 32 at x = 5,000 um, and the tree builder cloned the gate for the far ones and drove the clone from the tap of column 2 across three columns. Run top-r17 kept the gates, and then their gated nets, out of the repair before the tree. The first stopped on the scan enable, whose buffering needs the gates' test-enable pins, and the second still showed the clone, since the tree builder makes it.

Run top-r18
-----------

Every clock gate more than 100 um from the centroid of its flops is now moved among them before the leaf trees are built (26 gates). The tree builder still cloned ``u_station5.g_slot[0].u_gate``, whose flops are split, but the clone now hangs on the tap of its own column::

    cts clock: 211 pad buffers at taps and 63 at clock gates in 16 rounds
    grt clock: 2 pad buffers at taps and 8 at clock gates in 3 rounds
    grt        cells  19632  area   478098.0  util  66.7%  wns   0.164  tns     0.000  hold slow   0.243 fast   0.049  overflow 0.000
    clk flop skew at the slow corner 0.491 ns

After routing the ECO stage as it stood (slew and capacitance, and hold where a miss was left) ended at +0.071 ns of setup in the flow, but sign-off's timing read -0.510 ns on the register file's read path (``host_word[1]`` to ``response_data[16]``), whose drivers are single-drive cells on long wires: ``host_word[1]`` drives 237 fF at 1.49 ns of slew, and a ``nand3_1`` 112 fF at 1.56 ns. The flow timed the routed database at nominal capacitance. The ECO stage now reads each corner's wires with sign-off's capacitance, and repairs setup with a margin of 0.1 ns and hold with none, after slew and capacitance. Its first round then started from the figure that sign-off gives::

    eco_start  cells  19706  area   478500.8  util  66.8%  wns  -0.466  tns    -0.466  hold slow  -0.107 fast  -0.082
    eco        cells  19723  area   478720.4  util  66.8%  wns   0.102  tns     0.000  hold slow   0.044 fast   0.001
