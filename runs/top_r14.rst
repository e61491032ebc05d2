Top runs r14 to r21: the third floorplan at 33 rows, the clock balance by gate and the ECO at sign-off's capacitance
====================================================================================================================

Runs top-r14 to top-r21 stand on the tile views of run tile-r5 written at sign-off's capacitance. The scripts of the runs that were not released are kept in the history: run top-r18's at commit 1045ba3 and run top-r19's at commit 002a5a5, both joined to the main line without their changes. Runs top-r14, top-r16 to top-r19 take the third floorplan with 33 rows in the band (see the specification, *Third attempt*), and runs top-r15, top-r20 and top-r21 release 1.1's floorplan. Run top-r21 is released.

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

The project's clock-tree check read 3.031 to 4.046 ns of insertion and 1.016 ns of skew at the slow corner. ``vis_data[36]``, at most 3.248 ns on the global routes, arrived at 4.019 ns once routed, a shift of at least 0.77 ns against 0.31 to 0.67 ns for the units of run top-r10's trial of the same balance. Run top-r19 went back to the balance on the taps' means with the gates moved and the new ECO stage, and also missed the skew (0.949 ns), with one capacitance miss on a repair buffer in ``shift``. The third floorplan was therefore not released.

Release 1.1's floorplan
-----------------------

Run top-r20 took release 1.1's floorplan with the new tile views and the new ECO stage. Sign-off's slack, electrical and clock checks passed (setup +0.650 ns, hold +0.040 ns), but the flop skew over both levels at the slow corner was 0.728 ns::

    clk: 23699 flops, insertion 3.119 to 3.847 ns (mean 3.536), skew 0.728 ns
    clock tree func slow: FAIL (clk skew 0.728 ns over 0.7)

The earliest flops were the west end's gated registers (``int_sweeps``, ``response_data``, 3.12 ns) and the latest the stations' data registers (3.85 ns). Release 1.1's skew of 0.689 ns had 11 ps of margin, and the tile's slow view, now written at sign-off's capacitance, places the tile's flops 0.017 to 0.032 ns later behind its pin. Run top-r21 added the balance by clock gate.

Run top-r21
-----------

Run top-r21 takes run top-r20's placement with the balance by clock gate. The tree stage padded taps and gates into a window as wide as the widest unit, and the global routes ended at 0.493 ns of flop skew at the slow corner without overflow::

    cts clock: 157 pad buffers at taps and 59 at clock gates in 14 rounds
    cts        cells  19383  area   474599.9  util  65.5%  wns   0.671  tns     0.000  hold slow   0.158 fast   0.097
    grt clock: 6 pad buffers at taps and 7 at clock gates in 3 rounds
    grt        cells  19525  area   476615.7  util  65.8%  wns   0.603  tns     0.000  hold slow   0.139 fast   0.015  overflow 0.000
    clk flop skew at the slow corner 0.493 ns

Detailed routing reached 0 violations with two antenna rounds. At sign-off's capacitance the ECO stage's first round started at -0.250 ns of setup on the register file's read path and ended at +0.162 ns, and the second round needed no timing repair::

    eco_start  cells  19583  area   476931.4  util  65.8%  wns  -0.250  tns    -0.250  hold slow   0.151 fast   0.043
    eco_start  cells  19609  area   477185.4  util  65.8%  wns   0.367  tns     0.000  hold slow   0.151 fast   0.023
    final      cells  19628  area   477337.8  util  65.9%  wns   0.782  tns     0.000  hold slow   0.111 fast   0.046

The final line times both corners at nominal capacitance. Sign-off's slack, electrical and clock checks passed, and ``signoff run --record --only slack,power,routing,size`` wrote the run's figures to ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8.51 setup_slack_ns=0.43695 hold_slack_ns=0.060682

The project's clock-tree check read::

    clk: 23699 flops, insertion 3.118 to 3.649 ns (mean 3.361), skew 0.531 ns
    clock tree func slow: PASS (insertion and skew of clk within 4.6 and 0.7 ns)
    clk: 23699 flops, insertion 1.450 to 1.693 ns (mean 1.571), skew 0.243 ns
    clock tree func fast: PASS (insertion and skew of clk within 4.6 and 0.7 ns)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run top-r10 (release 1.1)
     - Run top-r21
   * - Sign-off setup, slow (ns)
     - +0.722
     - +0.437
   * - Sign-off hold (ns)
     - +0.050
     - +0.061
   * - Port skew at the ``clk`` port registers (ns, limit 0.5)
     - 0.318
     - 0.275
   * - ``clk`` skew over both levels, slow and fast (ns)
     - 0.689, 0.300
     - 0.531, 0.243
   * - ``clk`` insertion, slow (ns)
     - 3.166 to 3.855
     - 3.118 to 3.649
   * - Cell area (um²)
     - 478,085
     - 477,338

Setup is 0.29 ns lower than in release 1.1, on the same register file read path: the balance pads the west end's gates apart, and the read path's launching gate (``u_bridge.u_gate_command``) arrives later than its capturing gate (``u_bridge.u_gate_response``). The top's sign-off now reads the tile's views written at each corner's capacitance. ``scripts/boundary_slack.tcl`` timed run top-r21's routed top, with its wires at sign-off's capacitance, once on release 1.1's views and once on the new ones, for the paths that end at or start from a tile pin in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack at the tiles' pins (ns)
     - release 1.1's views
     - views at each corner's capacitance
   * - into the tiles, setup at the slow corner
     - +1.282
     - +1.164
   * - into the tiles, hold at the fast corner
     - +0.109
     - +0.117
   * - out of the tiles, setup at the slow corner
     - +1.054
     - +0.969
   * - out of the tiles, hold at the fast corner
     - +0.235
     - +0.221

The nominal views were optimistic by 0.12 and 0.09 ns for setup at the slow corner and by 0.014 ns for hold out of the tiles at the fast corner, and pessimistic by 0.008 ns for hold into the tiles.
