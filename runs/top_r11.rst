Top run r11: third floorplan, stopped at global routing
=======================================================

Run top-r11 is the first run of the top's third floorplan (see the specification, *Floorplan* and *Where the top's area goes*). It stands on the tile views of run tile-r5 written at sign-off's capacitance. Its global-routing stage stopped on overflow, as the stage must, and the run went no further.

Floorplan
---------

The band is sized from the largest station at 52% without a reserve for hold delay cells (31 rows, was 34). The north, east and south die margins are 4.80 um, the west one stays 10.08 um. The rows in the input column beside tile 0 are removed. The input column carries its 82 pins at half the tracks of Metal2 and Metal4, as before::

    die 5076.96 x 1039.50 um (5277500 um2, aspect 4.88), west end 251.04 um (model column 42.24, input column 39.36 for 82 pins), band 31 rows, tile pitch 800.16 um
    input column: 126 rows beside tile 0 removed
    utilization 44.8%, target 52%

Placement spread the bands to 47 to 67%, and the tree stage ended with hold met on the placement's parasitics::

    place      cells  14340  area   399037.4  util  59.8%  wns   0.401  tns     0.000  hold slow  -0.721 fast  -0.313
    cts        cells  19826  area   481514.5  util  72.1%  wns   0.161  tns     0.000  hold slow   0.115 fast   0.100

Failure
-------

The first complete global route ended without overflow. The second one, after the repairs on the global routes, did not::

    Total           672596        261158           38.83%             3 /  3 / 277
    Error: top_global_route.tcl, 171 global routing left overflow '277', see congestion_final.rpt

Every overflowed edge lies along the model memories' top edge (y = 705 to 806 um) west of tile 0, in the model column, the input column and the west margin, apart from two nets that the router then sent east across tile 0, where no layer is open, about 109 gcells each. One of them, ``chain_data[413]``, runs from the input stage down to its antenna diode in band 0. The other is a repair buffer's net from the top of the west strip to band 0.

Diagnosis
---------

The model column, the input column and the west margin are the only ways down past the memories' top edge. A count of the nets with pins on both sides of that edge, west of tile 0, on the databases of the global-routing stage gives 199 in run top-r10 and 288 here. Of the increase, 46 are buffer nets and 41 are nets of the register file and input stage. The strip above the memories is 15 um shorter than in run top-r10, because the die is, while its cells are the same, so more of the west end's logic was placed below the edge. The input column's width counted only tile 0's pins.

Fix
---

The input column carries its pins at a third of its tracks (59.04 um), so that the other nets that go down past the memories' top have room beside them. Run top-r12 takes that change and nothing else. A second trial at a quarter of the tracks (78.72 um) ran beside it at 4 threads.
