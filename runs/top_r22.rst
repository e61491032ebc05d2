Top runs r22 to r31: spare clusters and the west end's routes
=============================================================

Release 1.3 places spare clusters and the revision cells in the top after global placement, so the top was placed again on the tile of run tile-r10 (8 threads, seed 1). The floorplan is release 1.1's, unchanged: the die is 5,081.28 × 1,058.40 um and the top starts at 41.4% of its rows. Every run stopped in the global-routing stage, on its clock or its overflow gate, and none was routed.

Runs r22 to r24: a spare cluster at the foot of the model column
-----------------------------------------------------------------

Run r22 placed 24 clusters with the tile's reach of 300 um, two of them in the model column between the upright memories: the loader's, and one for the reach at its foot, for the read registers that stand beside the memories' pins down to 18 um above the core's edge. The tree was balanced after the tree stage as in release 1.2 (flops 2.208 to 2.911 ns), but on the global routes one unit spread over 2 ns::

    grt clock widest unit 2.057 ns
    flops_west                                     194    3.279   5.336   2.057

The reach cluster's two flops hung on the west end's tap, above the memories, and the tree builder drove them from a buffer 526 um away, down the column. Run r23 gave every west-end flop below the memories' top (17, with the loader's own registers) a tap of its own. The placer of the trunk's buffers found no row in the column for it and put it above the memories again, and that tap came 1 ns after the rest (3.871 to 3.963 ns against 2.853 to 2.926 ns). Run r24 gave only the two isolated spare flops a tap, on the trunk's node for the west end. Their branch loaded that node with 0.869 pF and made the west end's other taps 1.2 ns later::

    clk_trunk_root_0_0/X (sg13g2_buf_16)         8  0.869  0.174  0.274   1.918
    clk_pad_cts_flops_west_19103/X (sg13g2_buf_2)   0.004  0.080  1.017   2.935

Runs r25 to r28: the model column's global routes
-------------------------------------------------

Run r25 moved spare flops that lie more than 150 um from every flop on the ungated clock onto the gated clock of their nearest register (8 of 48), and its global routing left two nets over capacity on Metal4 above model memory B: a buffer tree of the memories' bit masks and ``chain_model_data[216]``. Run r26 lowered the Metal2 reserve to 0.6 and allowed 120 rounds, and 18 edges were left over, now in the die margin west of memory A. Run r27 went back to run r24's tap, fed through a buffer beside the node. Its routes had no overflow, but the loader's flops in the column came 1.8 ns late on the west end's tap (3.005 to 4.827 ns), where release 1.2 had them within 0.08 ns of the tap's other flops. Run r28 gave every flop of the column a tap in the column itself, fed the same way, and its global routing left 62 edges over.

The cause common to these runs is the model column, which is 42.24 um wide and already carries the west end's vertical routes at the limit that release 1.1's floorplan allowed. Two clusters there, fixed in place, took enough of its room that its global routes detoured, and the clock's leaf wires with them.

Run r29: no cluster in the west end's columns
---------------------------------------------

No cluster now stands in a row narrower than 60 um, which keeps the model and input columns free, and a seed that falls outside the allowed rows moves to the nearest point of one. The nearest such rows to the column's foot lie about 350 um away, so the top's reach is 450 um (0.97 ns of added route delay at the slow corner, against 0.64 ns at the tile's 300 um). The top then took 16 clusters, 5 of them for the reach (336 cells, 5,283.5 um²), and the clock trunk is release 1.2's.

The first complete global route had no overflow and the clock's units spread as in release 1.2 (widest unit 0.377 ns), but the whole west end came about 1.1 ns later than in release 1.2, and setup read -5.841 ns before repair, where release 1.2 read +0.495 ns. Both come from two trunk nets that cross the west end between the band and the strip above the memories, whose global routes detoured::

    clk_trunk_root_0_0/X (sg13g2_buf_16)         7  0.782  0.137  0.245   1.930
    clk_pad_cts_flops_west_19099/X (sg13g2_buf_2)   0.005  0.081  1.005   2.935
    rst_trunk_root/X (sg13g2_buf_16)             2  0.684  0.094  0.219   5.287
    rst_trunk_0/X (sg13g2_buf_16)                3  0.170  0.147  1.593   6.881

The balance brought the flops to 3.803 to 4.329 ns (0.526 ns, under the stage's 0.55 ns gate, but 0.7 ns later than release 1.2), and the stage's second complete route, after the repairs, left 25 edges over, along a line across the west end at y = 388 to 396 um, along the memories' top edge at y = 784 um, and two at the east margin::

    Total           735871        271075           36.84%             1 /  5 / 25
    Error: top_global_route.tcl, 182 global routing left overflow '25', see congestion_final.rpt

Two of the top's clusters stood where the band's rows meet the foot of the input column (x = 231 um), and three in the strip above the memories near the columns' upper ends, all fixed in place.

Run r30: the columns' ends kept free
------------------------------------

No cluster now stands in the west end below the memories' top and 40 um above it, nor within 20 um east of tile 0's west edge. The loader's cluster and the one for the column's foot moved to x = 299 um in the band, and the west end's three clusters to y = 850 um and above. The first complete route had no overflow, and the clock came back to release 1.2's arrivals (window 2.696 to 3.186 ns, against 2.774 to 3.264 ns in run top-r21). The clock trunk's feed to the west end's taps took 0.212 ns, against 1.005 ns in run r29. The reset trunk's first span from the synchronizer down to the band still took 1.047 ns, on 0.528 pF::

    rst_trunk_root/X (sg13g2_buf_16)             2  0.528  0.081  0.207   4.055
    rst_trunk_0/X (sg13g2_buf_16)                3  0.145  0.114  1.047   5.102

Setup read -1.620 ns before repair, on recovery paths behind that span (+0.495 ns in run top-r21). Repair left setup short, added 156 hold buffers after the balance (2 in run top-r21), and the second complete route left 71 edges over, along the memories' top edge (y = 763 to 784 um), across the west end at y = 396 um and in the die's west margin::

    Metal2    90367    40241    44.53%    0 /  1 / 16
    Metal4   216895    37773    17.42%    1 /  2 / 50
    Total    735871   269602    36.64%    2 /  4 / 71

Run r31 put a repeater every 300 um on that first span of the reset trunk, which is not kept in the flow. Setup before repair improved to -0.940 ns, but repair on the global routes ended at -0.333 ns at ``u_tile5/rst_n``, and hold repair then found 518 endpoints, the worst -1.184 ns at model memory B's address pin ``A_ADDR[5]``, where run top-r21 had found 2. The run was stopped while that repair went on.

The west end's vertical and horizontal passages were at their limit in release 1.1's floorplan, and the reset trunk's route through them is still long with the clusters kept away. What else of release 1.3 loads those passages (the revision pairs, the resynthesized top, the scan order with the spare flops) was not separated, and no routed top of release 1.3 exists. The next step is the west end's floorplan: room for its routes and for the spare clusters, counted in its sizing as the review's row S2 asked. That is a change of the floorplan and needs its review before its first run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global-routing stage
   * - r22
     - 24 clusters, reach 300 um, two in the model column
     - no overflow; flops_west 3.279 to 5.336 ns; stopped
   * - r23
     - a tap for the west end's flops below the memories' top
     - no overflow; that tap 1 ns late; stopped
   * - r24
     - a tap on the trunk's node for two isolated spare flops
     - no overflow; the west end 1.2 ns late; stopped
   * - r25
     - isolated spare flops on the nearest gated clock
     - first route 5 edges over
   * - r26
     - r25 with a Metal2 reserve of 0.6 and 120 rounds
     - first route 18 edges over
   * - r27
     - r24's tap fed through a buffer beside the node
     - no overflow; loader's flops 1.8 ns late; stopped
   * - r28
     - a tap in the model column, fed the same way
     - first route 62 edges over
   * - r29
     - no cluster in the columns, top reach 450 um, release 1.2's trunk
     - first route clean, skew 0.526 ns at 4.329 ns latest; second route 25 edges over
   * - r30
     - also none at the columns' ends
     - first route clean, clock as in release 1.2, setup -1.620 ns; second route 71 edges over
   * - r31
     - r30 with repeaters on the reset trunk's first span (not kept)
     - setup -0.940 ns, -0.333 ns after repair; 518 hold endpoints, -1.184 ns at model memory B; stopped

After run r31 the spare placement was changed once more for the tile's sake: a seed that already lies in a row that may take a cluster and outside the keep-outs stays where it is (see the tile's runs r11 to r14). The top of the main line therefore places its clusters from slightly different points than run r30 did, and has not been run since.
