Top run r4: the west end rebuilt from its data flow
===================================================

Run r4 rebuilt the top from the floorplan (``make top-route``, then the finish, GDS and view stages, 8 threads) on the views of tile run r5. It carries the changes that run top-r3's misses called for:

- the west end rebuilt (see the specification, Floorplan): model memory A with its pins east, the model column, model memory B with its pins west, the input column beside tile 0, and above the memories the bridge under the AHB-Lite pins and the input stage between the ``ant_*`` pins and tile 0
- each region sized at 52% from the cells that it holds, with every cell counted with the region of the nearest register, gate or macro pin in its fan-out (``flow/xe_top/regions.tcl``), so the bands grew from 32 to 34 rows and the west end shrank from 388.32 to 250.08 um
- the model memories' read register placed beside their read-data pins before global placement
- one via stack, not an array, where a TopMetal1 strap crosses a supply band of a model memory
- every tie cell on a macro pin moved beside its pin
- a Metal5 routing obstruction over every tile
- the clock taps padded again after global routing on the global routes' parasitics, then hold repaired there with its 0.1 ns margin
- the scan enable's buffer tree repaired at global routing with its case lifted, so that shift's load is seen
- a tap of its own beside each tile's ``rst_n`` pin on the reset trunk

The review of these changes (rows W1 to W4 of the design review) ran beside this run, so its findings reached run top-r5.

Floorplan and placement
-----------------------

::

    die 5081.28 x 1058.40 um (5378027 um2, aspect 4.80), west end 250.08 um (model column 42.24,
    input column 38.40 for 80 pins), band 34 rows, tile pitch 800.16 um
    read register: 128 flops beside the memories' pins
    tie cells beside macro pins: 1540

Before the read register was placed, a trial global placement had put it and most of the loader 400 um east under tile 0, because the global placer saw the narrow column between the memories as full. With it placed, the model region's median cell lies in the model column (x 107 um) and the loader's beat register beside memory B.

The floorplan check now reports each region's utilization from the placed cells (fill left out):

.. list-table::
   :header-rows: 1

   * - Region
     - After placement
     - Final
   * - west end
     - 46.4%
     - 57.0%
   * - band 0
     - 42.1%
     - 51.5%
   * - band 1
     - 60.3%
     - 71.6%
   * - band 2
     - 55.9%
     - 66.5%
   * - band 3
     - 58.3%
     - 69.1%
   * - band 4
     - 56.8%
     - 67.6%
   * - band 5
     - 66.6%
     - 79.6%

Global and detailed routing
---------------------------

Global routing left 295 overflow, against 1,202 in run top-r3::

    Metal2           90611         40263           44.44%             0 /  1 / 20
    Metal3          159471         78143           49.00%             3 /  1 / 104
    Metal4          216350         35901           16.59%             0 /  2 / 82
    Metal5          246659         88494           35.88%             2 /  1 / 89
    Total           713091        242801           34.05%             5 /  5 / 295

Nearly all of it lay over the two model memories, in gcells where the router counted no horizontal capacity at all (``capacity:0``), crossed by the model bus and the memories' own nets. Metal5 over a memory holds only the small pads of the supply via stacks, so the zero was the router's own. The global router extends a macro's obstructions on the layer below its top routing layer to the top layer, and with Metal5 on top the memories' Metal4 obstructions closed Metal5 over them. A trial global route of this run's tree database up to TopMetal1, with TopMetal1's capacity taken away, raised Metal5's capacity from 246,659 to 387,601 and left 94 overflow in place of 275; removing the memories' supply shapes from Metal5 instead left 177. Run top-r5 routes globally up to TopMetal1.

The flow's limit of 300 let the run go on. Detailed routing converged in eight iterations, and two antenna rounds routed clean::

    [INFO DRT-0199]   Number of violations = 7568.
    [INFO DRT-0199]   Number of violations = 1022.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route violations 0, antenna rounds 2

Clock taps
----------

After the tree the taps were padded to 2.735 ns on placement estimates. On the global routes the west end's taps read 3.69 and 3.70 ns and the others 2.92 to 3.21 ns, so 169 buffers padded every other tap to within 0.06 ns of the west end's. The west end's taps hang on a long stub from the band up to the strip above the memories.

Results
-------

The flow's extraction of the final database reads::

    final      cells  19760  area   479360.9  util  66.1%  wns   0.710  tns     0.000  hold slow   0.113 fast   0.015

The project's clock tree and flat timing checks on the final databases with both levels' extracted parasitics (``make check-clock-tree check-flat-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-r3
     - Run top-r4
   * - ``clk`` insertion, slow (ns)
     - 3.355 to 4.437
     - 3.591 to 4.253
   * - ``clk`` skew, slow (ns)
     - 1.083 (FAIL)
     - 0.662 (PASS)
   * - ``clk`` skew, fast (ns)
     - 0.667
     - 0.316
   * - flat setup, slow (ns)
     - +0.034
     - +0.710
   * - flat hold, fast (ns)
     - −0.134 (FAIL)
     - +0.003
   * - tile 0 result bus hold, fast (ns)
     - −0.087
     - +0.057

Sign-off
--------

``signoff run signoff/xe_top.toml -j 6 --record`` judged the final database in a copy of the work tree whose build folder held this run, while the next runs used the main one. The copy holds no lock, so ``lock`` was not compared, and the tile's sign-off record was not in it, so ``lvs`` and ``levels`` stayed open on ``inside/xe_tile``. The verdict is SIGNOFF FAIL with 23 checks passed, DRC among them (3 of 3, 78 minutes), and ``goals`` (die area 5,378,027 um² against 5,485,000). Every other failure but ``electrical`` is a pending row of run top-r3 that nothing fails under any more: setup, hold, port skew, the Metal5 shorts and the LVS short.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run top-r3
     - Run top-r4
   * - Setup WNS, ``func``, slow (ns)
     - −0.097
     - +0.190
   * - Hold WNS, fast (ns)
     - −0.078
     - +0.036
   * - Port skew at the ``clk`` port registers, slow (ns)
     - 0.655
     - 0.173
   * - Routing rule markers, shorts
     - 12, 2
     - 0, 0
   * - Slew misses, slow
     - 42 pins
     - 6 pins (model memory B's ``A_DIN``, worst 0.656 ns against 0.595)
   * - Capacitance misses, slow
     - 15 pins (``func``), 18 (``shift``)
     - 2 pins (bank 0's ``A_DOUT[9]`` at 75.3 fF against 64), 3 in ``shift`` with the scan enable's ``fanout8686`` at 654.7 fF against 600
   * - IR drop, fed over the TopMetal1 pins
     - 0.082%
     - 0.070%
   * - Power (mW)
     - 32.4
     - 32.0

The remaining slew misses are write-data nets of the model memories driven from buffers at the foot of the input column, 270 um from model memory B's pins, and the capacitance misses a bank's read data whose register stands 265 um from the pin. They need a buffer at the pins, which is an ECO on this database.

ECO trials on this database
---------------------------

The ECO stage (``make top-eco``, rebuilt to route again only the nets that it changes, see the run record "Top run r3, ECO") was run twice on this run's routed database to mend the electrical misses. Neither result joined the chain to GDS.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - ECO 1: taps padded again, repair at 15% margin
     - ECO 2: no padding, slew repaired at 30% margin
     - ECO 3: as ECO 2, without timing repair
   * - Cells added
     - 52 pad buffers, 4 repair buffers, 343 hold buffers
     - 11 repair buffers, 138 hold buffers
     - 11 repair buffers, 10 cells resized
   * - Nets routed again, kept
     - 773, 20,414
     - 325, 20,612
     - 56, 20,743
   * - Kept nets that the router rewired
     - 269, 72 of them clock nets
     - 208, 73 of them clock nets
     - 145, 63 of them clock nets
   * - Router violations, antenna rounds
     - 0, 1
     - 0, 2
     - 0, 1
   * - Hold WNS, fast, flow extraction (ns)
     - −0.012
     - −0.430 (``ant_data[47]`` into the input stage)
     - −0.015
   * - Sign-off, timing, clocks, electrical and layout groups
     - slack and clocks pass; capacitance mended; 5 slew pins left; routing fails on 3 open clock-trunk nets and 5 minimum-area markers
     - not run
     - slack and clocks pass; capacitance mended; 10 slew pins, worst 1.048 ns at model memory A's ``A_DIN[0]``; routing fails on 4 open clock-trunk nets and 12 minimum-area markers
   * - ``clk`` skew over both levels, slow (ns)
     - 0.681
     - not run
     - not run

The detailed router rips up kept wires next to the nets that it routes, among them the clock trunk and its pad nets, and the clock arrivals that the repairs were sized against then move. Even the smallest change, 56 nets in ECO 3, left four trunk nets open, so the trunk's wide wires do not survive the router's repair of its neighbours. The stage needs the trunk's wires held fixed while it routes before it can close anything on this database, so the release takes this run's database without an ECO, and the electrical misses stay listed. The ECO 3 results were judged in a copy of the work tree whose build folder held them, with the tile's sign-off report copied in.
