Top runs r14 to r21: the third floorplan at 33 rows, the clock balance by gate and the ECO at sign-off's capacitance
===================================================================================================================

Runs top-r14 to top-r21 stand on the tile views of run tile-r5 written at sign-off's capacitance. Runs top-r14, top-r16 to top-r19 take the third floorplan with 33 rows in the band (see the specification, *Third attempt*), and runs top-r15, top-r20 and top-r21 release 1.1's floorplan. Run top-r21 is released.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Run
     - Change
     - Result
   * - top-r14
     - third floorplan, clock taps balanced on their means as in release 1.1
     - routed to GDS; the ECO stage left a hold miss of -0.168 ns at the fast corner; not signed off
   * - top-r15
     - release 1.1's floorplan as a fallback
     - stopped by hand after its first global route (0 overflow, setup +0.476 ns), once run top-r14 had routed
   * - top-r16
     - run top-r14's placement with the clock balance by clock gate
     - stopped by its own gate at global routing: flop skew 0.585 ns against 0.55 ns
   * - top-r17
     - run top-r16 with the clock gates, then their gated nets, kept out of repair_design
     - stopped: a kept gate blocked the scan enable's buffering (``RSZ-3006``), and with the nets kept the gate was still cloned
   * - top-r18
     - run top-r16 with far clock gates moved among their flops, and the ECO stage at sign-off's capacitance with setup and hold repair
     - routed to GDS; sign-off port skew 0.618 ns against 0.5 ns, flop skew 1.016 ns routed; not signed off
   * - top-r19
     - run top-r14 with far clock gates moved and the new ECO stage, clock taps on their means
     - routed to GDS; flop skew 0.949 ns, and one pin 349 fF against 300 fF in ``shift``; not signed off
   * - top-r20
     - release 1.1's floorplan with the new ECO stage, clock taps on their means
     - routed to GDS; sign-off setup +0.650 ns, hold +0.040 ns, but flop skew 0.728 ns at the slow corner; not signed off
   * - top-r21
     - run top-r20 with the clock balance by clock gate
     - released (figures below)

Third floorplan
---------------

Run top-r14's global routing ended without overflow on both complete routes, and detailed routing reached 0 violations::

    grt        cells  19870  area   481861.1  util  67.2%  wns   0.076  tns     0.000  hold slow   0.202 fast   0.060  overflow 0.000
    route violations 0, antenna rounds 2
    eco_route  cells  19994  area   482668.5  util  67.3%  wns   0.260  tns     0.000  hold slow   0.107 fast  -0.168

The hold miss lay between two visibility output registers (``vis_channel[14]`` to ``vis_data[4]``) at the fast corner, left by detailed routing, and the ECO stage repaired slew and capacitance only.

With the balance by clock gate, run top-r16's global routes ended at 0.585 ns of flop skew at the slow corner. The latest unit was a clone of the clock gate ``u_station5.g_slot[0].u_gate`` at 3.502 ns. The placer had left that gate at x = 2,235 um among 43 of its flops, with the other 32 at x = 5,000 um, and the tree builder cloned the gate for the far ones and drove the clone from the tap of column 2 across three columns. Run top-r17 kept the gates, and then their gated nets, out of the repair before the tree. The first stopped on the scan enable, whose buffering needs the gates' test-enable pins, and the second still showed the clone, since the tree builder makes it. Run top-r18 moved every clock gate more than 100 um from the centroid of its flops among them (26 gates), and its global routes ended at 0.491 ns::

    cts clock: 211 pad buffers at taps and 63 at clock gates in 16 rounds
    grt        cells  19632  area   478098.0  util  66.7%  wns   0.164  tns     0.000  hold slow   0.243 fast   0.049  overflow 0.000
    clk flop skew at the slow corner 0.491 ns

After routing, the ECO stage as it stood then (slew and capacitance, and hold where routing left a miss) ended at +0.071 ns of setup in the flow, while sign-off's timing read -0.510 ns on the register file's read path (``host_word[1]`` to ``response_data[16]``). Its drivers are single-drive cells on long wires: ``host_word[1]`` drives 237 fF at 1.49 ns of slew, and a ``nand3_1`` 112 fF at 1.56 ns. The flow had timed the routed database at nominal capacitance. The ECO stage now reads each corner's wires with sign-off's capacitance and repairs setup with a margin of 0.1 ns and hold with none, after slew and capacitance. Its first round then started from the figure that sign-off gives, and sign-off's slack and electrical checks passed::

    eco_start  cells  19706  area   478500.8  util  66.8%  wns  -0.466  tns    -0.466  hold slow  -0.107 fast  -0.082
    eco        cells  19723  area   478720.4  util  66.8%  wns   0.102  tns     0.000  hold slow   0.044 fast   0.001
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.61839 ns (at most 0.5), vis_data[36]$_DFF_PN0_/CLK at 4.019, mean 3.401; 42 of 300 port registers over

The project's clock-tree check read 3.031 to 4.046 ns of insertion and 1.016 ns of skew at the slow corner. The east end's units moved far more after routing than on release 1.1's floorplan. Run top-r19 went back to the balance on the taps' means with the gates moved and the new ECO stage, and also missed the skew (0.949 ns), with one capacitance miss on a repair buffer in ``shift``. The third floorplan was therefore not released.

Release 1.1's floorplan
-----------------------

Run top-r20 took release 1.1's floorplan with the new tile views and the new ECO stage. Sign-off's slack, electrical and clock checks passed (setup +0.650 ns, hold +0.040 ns), but the flop skew over both levels at the slow corner was 0.728 ns::

    clk: 23699 flops, insertion 3.119 to 3.847 ns (mean 3.536), skew 0.728 ns
    clock tree func slow: FAIL (clk skew 0.728 ns over 0.7)

The earliest flops were the west end's gated registers (``int_sweeps``, ``response_data``, 3.12 ns) and the latest the stations' data registers (3.85 ns). Release 1.1's skew of 0.689 ns had 11 ps of margin, and the tile's slow view, now written at sign-off's capacitance, places the tile's flops 0.017 to 0.032 ns later behind its pin. Run top-r21 added the balance by clock gate.
