Top runs r32 and r33: the west end's route channel
===================================================

Release 1.3's top did not route on release 1.1's floorplan (runs top-r22 to top-r31, ``top_r22.rst``). Runs top-r32 and top-r33 place it on a floorplan with a route channel in the west end, and route it on the tile of run tile-r10 (8 threads, seed 1).

Cause
-----

The global routes of run top-r31 were compared with release 1.2's (run top-r21) on the same router settings. Across the upright memories' top edge at y = 790 um, 366 routes ran vertically on Metal2 and Metal4 west of tile 0 in run top-r31, against 301 in release 1.2, and the first complete route took 1 min 55 s against 12 s on the same settings outside the flow. The west end's passages below that edge are its two columns, the memories' channels and the die's margin, 131.04 um together, which give about 300 vertical tracks at the router's reserve and with the core grid's Metal4 straps. The model column carried 77 Metal4 routes against about 75 tracks. Release 1.2 had routed at the edge of that capacity. Release 1.3's netlist and spare clusters moved station 0's logic towards the foot of the input column during global placement, and the cells above the memories reached 96% of the area of a 100 um square after the tree (88% in release 1.2).

The reset trunk's first span ran straight down from the synchronizer at x = 31 um, which is over memory A, closed to vertical routes. Its global route went round the memory, and the span took 1.05 to 1.17 ns in every run from release 1.2 on.

Change
------

A route channel without rows now stands east of memory B (``flow/xe_top/floorplan.tcl``). Its width brings 366 routes to three quarters of the passages' capacity, 82.56 um. It keeps its rows from 40 um above the memories, where the spare clusters' keep-out ends, to relieve the strip above them. The input column keeps no rows between the band and that strip, as in release 1.2, where ``cut_rows`` dropped them. The reset trunk's first span turns down in the channel as the clock's feed does. The die grows to 5,163.84 × 1,058.40 um (5,465,408 um², goal 5,485,000 um²), and the top's reach of the spare clusters to 540 um, since tile 0 moves 82.56 um east of the model column's foot. The change was reviewed before its first run (rows C1 to C6 of the design review).

Run top-r32
-----------

The floorplan gave::

    die 5163.84 x 1058.40 um (5465408 um2, aspect 4.88), west end 332.64 um (model column 42.24, input column 38.40 for 80 pins, route channel 82.56), band 34 rows, tile pitch 800.16 um
    spare cells: 12 clusters, 1 of them for the reach of 540.0 um

The first complete global route took 12 s and used 28.81% of the resources, without overflow. The clock came 0.38 ns earlier than in release 1.2, and the reset trunk's first span took 0.41 ns through one repeater::

    grt clock window 2.393 to 2.883 ns
    grt clock: 2 pad buffers at taps and 4 at clock gates in 3 rounds
    rst_trunk_root/X (sg13g2_buf_16)          2  0.164  0.074  0.185   3.812
    rst_trunk_0_repeater1/X (sg13g2_buf_16)   1  0.079  0.054  0.246   4.058
    rst_trunk_0/X (sg13g2_buf_16)             3  0.165  0.077  0.160   4.218

No endpoint missed setup after the balance, and hold repair added 116 cells (96 in release 1.2). The second complete route had no overflow either.

Detailed routing ended without violations, but one antenna violation stayed through three rounds of diodes: the scan input of ``u_input.chain_valid`` hung on 520 um of Metal2 of ``host_word[0]`` down the route channel, at a ratio of 460 against 200, and the router joined the net's diodes on Metal3, above the layer at fault. Routing the net anew in the same session gave the same wires. A buffer beside the pin in the routing session (``sg13g2_buf_8``, with 3.2 times the gate area) cleared the antenna check, but sign-off found the net open::

    FAIL  routing      5 of 6 items passed
            fail opens: 1 of 20840 signal nets open: host_word[0] (antenna_buffer0/A on Metal1 at 238.640 844.622 um does not reach _09909_/A)

The router had kept the net's old wires in memory and only dropped the moved pin's via. A fresh session on the routed database routed the buffer's net but laid four clock trunk nets anew and left them partly unrouted. Every other check of that sign-off run that had ended passed (setup, hold, electrical, power, IR, equivalence, bench, gate simulation, mutants).

Run top-r33
-----------

The route stage now stops its diode rounds when a pin breaks the rule in two rounds running and lists it, and the first ECO round gives each listed pin an ``sg13g2_buf_8`` beside it. The ECO stage routes only the nets that it changes and holds every other wire, as for its timing repairs. Run top-r33 repeated run top-r32 from its global routes with this stage.

The route stage's diode rounds stopped after the third, with the same pin listed::

    route violations 0, antenna rounds 3
    eco: u_input.chain_valid$_DFF_PN0_/SCD on host_word\[0\] takes eco1_antenna_1
    eco: 11 cells added, 13 resized, 0 moved, 0 removed, 73 nets to route again
    eco route: 0 violations, antenna rounds 1
    eco splice: 211 nets spliced, 138 of them held nets released, 7 diodes

The second ECO round added 12 hold cells. The final database has no open net, and its sign-off on the main line's build passed with every check (30 passed; its figures were written to ``runs/signoff.csv``). A clean checkout rebuilt it byte for byte (``release_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (top-r21)
     - top-r33
   * - Die (um)
     - 5,081.28 × 1,058.40
     - 5,163.84 × 1,058.40
   * - First complete global route in the flow
     - 30 s, no overflow
     - 12 s, no overflow
   * - Clock window on the global routes (ns)
     - 2.774 to 3.264
     - 2.393 to 2.883
   * - Reset trunk's first span (ns)
     - 1.168
     - 0.406, through one repeater
   * - Hold cells added on the global routes
     - 96
     - 116
   * - Sign-off setup and hold (ns)
     - +0.437, +0.061
     - +0.585, +0.058
   * - Routed skew, slow and fast (ns)
     - 0.531, 0.243
     - 0.596, 0.248

Not checked: the detailed router's own view of the channel's use (the guides were read only at global route), and whether a route channel narrower than 82.56 um would have served.

