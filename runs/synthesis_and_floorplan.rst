First synthesis and floorplan
=============================

A quick synthesis of the tile alone (Yosys ``synth -flatten``, ``dfflibmap`` and ``abc -D 8510`` on the slow library, 1.08 V and 125 °C) swept ``COEF_WIDTH`` over its accepted range:

.. list-table::
   :header-rows: 1

   * - ``COEF_WIDTH``
     - Tile cells
     - Area (um²)
     - Flops
   * - 7
     - 17,197
     - 286,750
     - 3,083
   * - 8
     - 18,036
     - 295,236
     - 3,107
   * - 9
     - 19,462
     - 308,486
     - 3,131
   * - 10
     - 21,637
     - 327,426
     - 3,155

``COEF_WIDTH`` = 8 brings the tile nearest its planned 18,000 cells and stays at 8. The flow's own synthesis (``make synth``) gives 18,605 cells for the tile (17,232 without buffers and ties, 287,509 um²) and 10,786 for the top's own logic (10,272 without buffers and ties, 293,389 um², SRAMs excluded), against 11,000 planned.

Outline
-------

The tile core at 58% of 287,509 um² is 495,705 um². With the tile 790.08 um wide, set by the 784.48 um bank under it, this gives 169 rows of 3.78 um and a tile of 790.08 × 646.38 um (57.7% at the floorplan). The flow log reads::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 790.080 646.380 ) um
    [INFO IFP-0104] Effective utilization:                0.577

The top places six tiles on an 800.16 um pitch (10.08 um channels), a west end of 388.32 um for the model SRAMs and the top's west logic, and a 20 um east margin, which makes the die 5,219.52 um wide. Its height is the tile, a logic band of 25 rows (94.5 um) and the 191.34 um bank, 967.68 um in all. The die is 5.05 mm² with an aspect of 5.39:1.

An aspect of 3.5:1 at this width needs a die about 1,491 um tall, which would leave a tile about 1,170 um tall at 32% utilization. Utilization and the row order are kept, so the aspect misses its target by 54% and stays on the pending list.

The west end's width is set by the two upright model SRAMs (64.36 um each) and the room for the loader and the input stage beside them, not by 52% of its cells. The bands under the tiles are sized at 52%, and the top as a whole starts at 42.7% of its free core area.

After scan replacement the tile rises to 66.7% and after placement with repair to 69.1% (scan adds 45,099 um², 16%).

Run top-r2 later widened the band to 32 rows, which makes the die 5,219.52 × 994.14 um (5.25:1). The reason is given in that run's record.

Run tile-r4 later changed the mapping to one ABC pass with a delay target, which keeps the lanes' adders as prefix trees. The tile then synthesizes to 20,061 cells without buffers and ties (313,358 um²) and the top's own logic to 10,909; the tile is 790.08 × 703.08 um and the die 5,219.52 × 1,050.84 um (4.97:1). The reason is given in that run's record.
