Tile run r5: a diode at every east port delay cell
==================================================

Run r5 rebuilt the tile from the tree stage (``make tile-gds tile-views``, 8 threads) with two changes from run tile-r4, whose only open sign-off item was one antenna net.

Cause
-----

Run tile-r4 left ``out_data[51]`` open on Metal3, ratio 1,153 against 200, into the gate of the delay cell that stands in front of the east port's buffer::

    Pin:   port_delay4802/A (sg13g2_dlygate4sd3_1)
      Layer: Metal3
        Cumulative area ratio: 1153.19
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net is the chain register's output, driven by a buffer at x = 102 um that also feeds the lanes, and it runs 680 um east to the delay cell at the tile's east edge. Five antenna rounds each placed a diode on the net, but 20 to 25 um from the delay cell, so the Metal3 piece that ends on the delay cell's gate was never joined to a diode below Metal3. The route stage then stopped at its cap and went on.

Fix
---

- The tree stage places an ``sg13g2_antennanp`` beside the input of every delay cell that it puts in front of an east port (``port_delay_diode`` in ``flow/xe_tile/cts.tcl``), on the long net, before global routing.
- The detailed-route stage fails when its antenna rounds leave a net, and writes the database it reached as ``6_3_route_antenna.odb`` for inspection.

Results
-------

Global routing repaired antennas in three rounds with no net left, and detailed routing reached 0 violations with one antenna round::

    [INFO ANT-0002] Found 0 net violations.
    route violations 0, antenna rounds 1

``signoff run signoff/xe_tile.toml -j 4 --record`` (after the tile's antenna row was removed from ``signoff/pending``) gave::

    SIGNOFF PASS xe_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run r4
     - Run r5
   * - Setup WNS, slow (ns)
     - +0.222
     - +0.298
   * - Hold WNS (ns)
     - +0.058
     - +0.058
   * - Antenna nets over the limit
     - 1
     - 0
   * - Cell area (um²)
     - 402,254
     - 402,559
   * - Power (mW)
     - 19.23
     - 19.25
   * - Verdict
     - OPEN
     - PASS

The first sign-off run of this database failed ``antenna`` only because the pending row still named the net (``nothing fails under the pending row``); the row was removed and the run repeated. Not checked here: DRC density, which sign-off leaves out by its own note.
