Top runs r11 to r13: third floorplan at 31 rows
===============================================

Runs top-r11 to top-r13 are the first runs of the top's third floorplan (see the specification, *Floorplan* and *Where the top's area goes*). They stand on the tile views of run tile-r5 written at sign-off's capacitance. The band was sized from the largest station at 52% without a reserve for hold delay cells, 31 rows in place of 34. Every one of them stopped at global routing, as the stage must on overflow, and none went further. Runs r12b and r13b ran beside them at 4 threads as trials of the input column's width.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 14 32

   * - Run
     - Floorplan
     - Die (um²)
     - Utilization
     - Global routing
   * - top-r11
     - die margins 4.80 um (west 10.08), input column at half its tracks (39.36 um)
     - 5,277,500
     - 44.8%
     - first route 0, second route 277
   * - top-r12
     - as r11, input column at a third of its tracks (59.04 um)
     - 5,297,957
     - 44.1%
     - first route 60
   * - top-r12b
     - as r11, input column at a quarter (78.72 um), 4 threads
     - 
     - 
     - stopped by hand during the first route (4 over)
   * - top-r13
     - die margins 10.08 um, input column at a third (59.04 um)
     - 5,342,016
     - 44.1%
     - first route 0, second route 1,392
   * - top-r13b
     - die margins 10.08 um, input column at half (39.36 um), 4 threads
     - 5,321,410
     - 44.8%
     - first route 34

Run top-r11
-----------

Placement spread the bands to 47 to 67% and the tree stage met hold on the placement's parasitics::

    place      cells  14340  area   399037.4  util  59.8%  wns   0.401  tns     0.000  hold slow  -0.721 fast  -0.313
    cts        cells  19826  area   481514.5  util  72.1%  wns   0.161  tns     0.000  hold slow   0.115 fast   0.100

The first complete global route ended without overflow, the second one, after the repairs, did not::

    Total           672596        261158           38.83%             3 /  3 / 277
    Error: top_global_route.tcl, 171 global routing left overflow '277', see congestion_final.rpt

Every overflowed edge lay along the model memories' top edge west of tile 0 (y = 705 to 806 um), in the model column, the input column and the west margin, apart from two nets that the router then sent east across tile 0, where no layer is open. One of them runs from the input stage down to its antenna diode in band 0, the other from a repair buffer at the top of the west strip to band 0. The model column, the input column and the west margin are the only ways down past the memories' top edge. A count of the nets with pins on both sides of that edge, west of tile 0, on the global-routing databases gives 199 in run top-r10 and 288 here (46 more buffer nets, 41 more nets of the register file and input stage). The strip above the memories is 15 um shorter than in run top-r10, while its cells are the same, so more of the west end's logic was placed below the edge. The input column's width had counted only tile 0's pins.

Runs top-r12 and top-r13
------------------------

With the input column at a third of its tracks, the west end routed. Run top-r12's first route overflowed instead at the east edge beside band 5 (x = 5,000 to 5,100 um, y = 150 to 300 um), on Metal3 and Metal5, where the 237 visibility pins leave at 0.42 um pitch into a die margin of 4.80 um::

    Metal3          148376         85311           57.50%             2 /  0 / 25
    Metal5          251033         97778           38.95%             2 /  0 / 25
    Total           687640        272241           39.59%             6 /  2 / 60

Run top-r13 restored every die margin to 10.08 um. Its first route ended without overflow, but the setup and clock repairs on it added 60 tap pads and moved 47 buffers to rows, and the second route overflowed over the whole east end (x = 4,500 to 5,100 um, y = 0 to 400 um), on the visibility outputs, tile 5's scan outputs and the clock trunk's last branch::

    grt_first  cells  19794  area   480975.7  util  70.9%  wns  -1.691  tns    -3.193  hold slow  -0.610 fast  -0.482  overflow 0.000
    Total           694392        279778           40.29%            11 /  8 / 1392

Run top-r13b, with the input column at half its tracks, overflowed in its first route in the west end beside tile 0 (34).

Diagnosis and fix
-----------------

At 31 rows band 5 holds the station and the visibility output stage on 92,582 um² of rows, where release 1.1's band 5 ended with 81,071 um² of cells (87.6%). The east end has no other rows: tile 5 lies north of the band and bank 5 south of it, and the visibility pins take every horizontal track beside it. The band is therefore sized from the largest station's growth to the end of the flow, 1.68 times in run top-r10, at 82% of its rows, which gives 33 rows (run top-r14). The input column keeps a third of its tracks for its pins, and every die margin stays 10.08 um.
