Tile runs r6 to r14: spare cells, and an ECO stage on the routed tile
=====================================================================

Release 1.3 places spare clusters in the tile after global placement, so the tile was placed and routed again from the gplace stage (8 threads, seed 1). The tile keeps its 184 rows and its outline. Runs r10 and r14 are the tile of release 1.3's work. Every figure below is the flow's own, now read at sign-off's capacitance at each corner, unless a line names sign-off.

Run r6: first clusters
----------------------

The first clusters stood in two rows at their points and stayed movable, and the spare tie nets had the names of their tie cells. The tile routed (final setup +0.076 ns, hold +0.039 ns at the fast corner), and its trial of the metal-only stage found two faults. Detailed routing of the patched nets stopped on a short, because a kept wire of another net ran on Metal2 over an open spare output::

    violation type: Short
        srcs: net:net4176 net:trial_dump_n
        bbox = (319.5800, 17.0550) - (319.7800, 17.2550) on Layer Metal2

The stage now routes again every kept net with Metal1 or Metal2 wiring within 2 um of a cell whose pins it moves, and the trial then routed with no violation (25 such nets). Sign-off's crossing check could not read the netlist, since a wire and a cell had one name::

    ERROR: Cannot add cell `\spare_chain_tie_hi0' because a signal with the same name was already created

The tie nets were renamed (``spare_UNIT_lo0``). The review of the built design that followed (rows S1 to S7 of the design review) found that ``global_connect`` had left the spare gates and ties without supply, that legalization scattered a cluster in the top, and that the bridge's spare flops were on the wrong clock. Clusters are now packed into rows of 26 um, fixed in place and connected to the supply before they are marked ``dont_touch``.

Runs r7 to r9: hold and setup at sign-off's capacitance
-------------------------------------------------------

The flow's final reports now read each corner at sign-off's capacitance. Run r7, with the fixed clusters, ended with a hold miss at a chain port of the fast corner, after repair to 0.05 ns after the tree::

    Endpoint: scan_out[2] (output port clocked by clk)
           -0.006   slack (VIOLATED)

Run r8 repaired hold to 0.1 ns and then missed setup on a path from ``tile_index[1]`` into a lane's clock gate (-0.023 ns). Run r9 repaired setup to 0.45 ns after the tree, reached +0.194 ns on the global routes, and still ended at -0.071 ns on a chain hop, because a chain register's output and its ``sg13g2_buf_1`` each drove about 0.16 pF of routed wire at slews near 1 ns::

    out_data[38]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   cap 0.159  slew 1.005
    fanout4914/X (sg13g2_buf_1)                   cap 0.189  slew 1.191
    out_data[38] (out)                            -0.071   slack (VIOLATED)

A margin after the tree cannot cover what routing adds to such nets, and it moved from run to run by more than 0.1 ns.

Run r10: the ECO stage on the routed tile
-----------------------------------------

The tile now takes the top's ECO stage (``make tile-eco``): two rounds of slew, capacitance and fanout repair, setup repair with a margin of 0.1 ns and hold repair with none, on the routed tile read at sign-off's capacitance, routing only the nets that change while every other wire is held. The first round split the fanout of 16 chain-register nets with ``sg13g2_buf_1`` (Liberty's limit of 8), whose routes took the chain ports to -0.602 ns, and the second round mended them::

    eco_start  wns  -0.071 (round 1)
    eco        cells  24431  wns   0.157
    eco_start  wns  -0.602 (round 2)
    eco        cells  24433  wns   0.113
    final      cells  24433  area 412547.4  wns 0.093  hold slow 0.219 fast 0.063

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final setup (ns)
     - Final hold, fast (ns)
     - Cell area (um², spares included)
   * - r6
     - first clusters, two movable rows
     - +0.076
     - +0.039
     - 406,511
   * - r7
     - clusters fixed, supply connected
     - +0.093
     - -0.006
     - 408,218
   * - r8
     - hold repaired to 0.1 ns after the tree
     - -0.023
     - +0.073
     - 412,410
   * - r9
     - setup repaired to 0.45 ns after the tree
     - -0.071
     - +0.062
     - 412,411
   * - r10
     - ECO stage on the routed tile
     - +0.093
     - +0.063
     - 412,547

Run r10 placed 16 clusters, 8 of them for the reach (336 cells, 5,283.5 um²), and its farthest register lies 210.7 um from a complete cluster at placement. The release's sign-off figures of this layout are in the release record.

Runs r11 to r14: the tile from a clean checkout
-----------------------------------------------

Run r11 rebuilt the tile from a clean checkout of the main line, after the spare placement had gained the top's keep-outs. Its seed for the chain register, near the core's west edge, was moved to a row's clamped point although it already lay in a row, so one cluster stood a few microns from run r10's and every later stage differed. The ECO stage then did not converge on the chain hops, which run the width of the tile. Its second round split a chain register's fanout with an ``sg13g2_buf_1`` (fanout 13, 1.38 ns of slew) and ended at -0.833 ns. Run r12 kept ``sg13g2_buf_1`` out of the ECO stage and ended at -0.156 ns, and run r13 added a third round and ended at -0.472 ns, on the same hop (``out_data[53]``), each round's routed buffers reading up to 0.46 ns worse than their estimate::

    eco        cells  24318  wns   0.206
    eco_route  cells  24319  wns  -0.236
    final      cells  24319  wns  -0.472

The ECO stage routes its nets with every other wire held, and in the tile at 76% these detour. Neither change was kept. A seed that already lies in a row that may take a cluster now stays where it is, as in run r10, and the ECO stage is run r10's. Run r14 rebuilt the tile so from a clean checkout of the main line (``make tile-gds tile-views``, 8 threads). Its databases, DEF and timing views are byte for byte those of run r10, and its GDS differs only in the GDS's date fields. ``signoff run signoff/xe_tile.toml -j 6`` on it gave::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

with setup +0.100 ns, hold +0.074 ns, 412,547 um² of cells and 19.77 mW, within the record of ``runs/signoff.csv``. The same run with ``--release`` also ended in SIGNOFF PASS (29 checks). The trial of the metal-only stage (see its record) ran on run r10's database, which is therefore also the tile that the main line builds.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final setup (ns)
   * - r11
     - clean checkout; seed clamped at the row's edge
     - -0.833
   * - r12
     - r11, ECO without ``sg13g2_buf_1``
     - -0.156
   * - r13
     - r12, three ECO rounds
     - -0.472
   * - r14
     - clean checkout of the restored flow
     - +0.093 (sign-off +0.100)
