Design checks
=============

Cotabato-XE is built at two levels. The tile is hardened once and placed six
times in a row along the top, and the top holds the banks, the bridge and the
tiles' neighbours. The sign-off run judges each level on its own, so the parts
of the design that exist only when the levels meet are checked here: the
tiles' hops and channels, the scan chains through the tiles, and the clock
tree and timing across both levels. A reset check on the RTL and a TopMetal2
spacing check on each level's GDS complete the set, with a testbench of the
tile alone at every coefficient width, which the sign-off testbench cannot
build.

Every check prints a verdict line with ``PASS`` or ``FAIL`` and exits
non-zero on failure. A check that cannot run (a missing tool, file or result, a
crash or a time-out) fails as well. The checks are run from the repository
root, and their results go to ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Command
   * - reset
     - ``scripts/four_state_sim.sh``
   * - scan shift
     - ``scripts/scan_shift.sh`` (``TILE_DB=... TOP_DB=...``)
   * - tile channels
     - ``DB=build/xe_top/5_2_place.odb openroad -no_init -exit scripts/check_tile_channels.tcl``
   * - clock tree
     - ``scripts/flat_sta.sh clock_tree_report``
   * - flat timing
     - ``scripts/flat_sta.sh flat_timing``
   * - TopMetal2 spacing
     - ``klayout -b -r scripts/check_topmetal2.py -rd gds=... -rd top=... -rd report=...``
   * - pin order
     - ``DB=build/xe_top/6_final.odb openroad -no_init -exit scripts/pin_order.tcl``
   * - IR feed points
     - ``make check-power-sources``
   * - tile at every width
     - ``tests/tile/run_tile_bench.sh`` (``make tile-bench``, ``make tile-bench-fault``)

Reset in four-state simulation
------------------------------

The testbench ``tests/four_state/xe_top_reset_tb.v`` powers ``xe_top`` up in
Icarus Verilog with every input unknown, apart from ``test_mode`` and
``scan_en``, which are strapped low. The RTL is read from the file list of
``designs/xe_top.json``, with the PDK's models of the clock gate and the SRAMs
(``FUNCTIONAL``). Both clocks run at their ``func`` periods. Both resets are
asserted together and each is released after its minimum length (8 ``clk``
cycles for ``rst_n``, 4 ``fclk`` cycles for ``frst_n``). ``frst_n`` is released
just after an ``fclk`` edge, as the fabric would. After the release
``ant_valid`` is 0 and the AHB inputs are idle, while the data inputs stay
unknown. The testbench reads ``ID``, ``STATUS`` and ``INT_SWEEPS`` 40 ``clk``
cycles after both releases, later than the compute domain's 57 ns refusal
after ``rst_n`` rises, and then runs 400 ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Output
     - Requirement
   * - ``hreadyout``, ``hresp``
     - Never unknown from the first ``fclk`` edge after ``frst_n`` is asserted.
       1 and 0 while ``frst_n`` is low.
   * - ``vis_valid[2:0]``
     - Never unknown from the first ``clk`` edge after ``rst_n`` is asserted.
       0 throughout, because no sample is valid.
   * - ``hrdata``
     - Known and equal to the register's reset value when a read completes
       (0x58450001, 0, 1), with an OKAY response.

The other outputs are not held. ``vis_data``, ``vis_baseline`` and
``vis_channel`` have no meaning while ``vis_valid`` is 0, ``hrdata`` has none
outside a completed read, and ``scan_out`` carries nothing in operation. The
samples are taken at the falling edge of each output's clock, and any change of
a held output to an unknown value between samples fails as well.

``RTL_DIR`` replaces ``rtl/`` in the file list, so a changed copy of the RTL
can be run, and ``OUT`` sets the work folder. Icarus reports every ``ifnone``
path in the cell models and every concurrent assertion as unsupported. These
messages stay in ``compile.log`` and do not fail the check.

Tile at every coefficient width
-------------------------------

The sign-off testbench runs the tile inside the top, which builds it at
``COEF_WIDTH`` = 8, and a sign-off bench never overrides a parameter. The
testbench ``tests/tile/xe_tile_tb.sv`` drives a single ``xe_tile`` at its own
ports instead. ``tests/tile/run_tile_bench.sh`` builds it with Verilator at
every width from 7 to 10 and runs each build at every ``tile_index`` from 0
to 5, 24 runs in all. The RTL comes from the file list of
``designs/xe_tile.json``, with the clock gate model of ``tests/scan/``.
``WIDTHS``, ``TILES``, ``RTL_DIR`` and ``OUT`` select the runs, the RTL folder
and the work folder.

The stimulus and the expected beats in ``tests/cases/tile/`` are written by
``model/tile_cases.py`` with the tile model ``model/xe_tile_model.py``. The
tile model follows the specification's *Lanes* and *Result bus* and takes its
tables, rotation and rounding from the reference model, and a unit test holds
its burst sums to the reference model's bank words at every width. The
stimulus is a chain bus of the kind that the input stage and the loader send:

- a compute reset with random values on every input, then a sweep in which
  every model is still zero, so that θ is 0 in every channel
- a load of all 36 baselines, a commit, a second load during the committed
  sweep, a sweep that applies the rates and a second commit
- idle cycles with random data, models that keep θ next to zero or step
  through it, and bursts in which every station carries −8−8j
- a dropped offending sample that aborts a burst, a resynchronizing sweep
  start, another in place of a burst's 16th sample, and a compute reset while
  a burst's beats are leaving

In every cycle the testbench compares the chain bus outputs with the inputs of
the cycle before (zero in reset), and the result bus with the beat expected in
that cycle: lane, channel, ``dump``, ``emit`` and both sums, 7 + 2l cycles
after the chain register takes the burst's 16th sample. A beat in any other
cycle fails, and so does a missing one.

``make tile-bench-fault`` applies ``tests/tile/sign_extension.patch`` to a copy
of the RTL. The patch widens the real product in the multiply-accumulate with
bit 9 in place of its sign bit, which changes a sum only where v_r is +512, and
only widths 9 and 10 reach that value (specification, *Conjugate product and
burst sums*). The target passes only if all twelve runs at widths 9 and 10
fail on mismatched beats. The results are in ``runs/mutants.rst``.

Scan shift
----------

The chains are simulated on the netlists that the flow writes. The netlist of
each level is written from its latest database (``TILE_DB``, ``TOP_DB``) with
``write_verilog``, fillers and decaps left out, or given directly as
``TILE_NETLIST`` and ``TOP_NETLIST``. The top is simulated with the tile's
netlist in each of its six copies.

``scripts/scan_chains.py`` first follows every chain through the netlist, from
bit k of ``scan_in`` through the scan data pins, through buffers and inverters
and through the chains of the tiles, to ``scan_out``. It fails on a chain that
forks, loops, ends elsewhere than at ``scan_out[k]`` or holds no flop, and on a
scan flop that is on no chain. A synchronizer's first stage (``u_sync*``, flop
``stage1``) must be followed in its chain by the flop that its output drives,
its second stage, and so must never be the last flop of a chain.

The testbenches in ``tests/scan/`` then shift a pattern through every chain
in shift mode (``test_mode`` and ``scan_en`` at 1, both resets released, both
clocks at 25 MHz, ``fclk`` a quarter period behind ``clk``). The pattern starts
with 0011 0101 and continues with 256 pseudo-random bits, and it must appear at
``scan_out`` after exactly as many ``clk`` or ``fclk`` edges as the chain has
flops.

The check was seen to fail on a broken chain. In a copy of the routed tile's
netlist (run tile-r4) the scan enable of chain 1's last flop was tied to 0, so
that the chain's structure stays whole but the flop takes its functional input
in shift. 142 of the 264 bits of chain 1 came out wrong and the check failed. A
copy with a buffer on chain 1 turned into an inverter passed, with the chain
reported as inverted, as it should.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - Level
     - Chains
     - Clock
     - Path
   * - ``xe_tile``
     - 0 to 3
     - ``clk``
     - ``scan_in[k]`` to ``scan_out[k]``
   * - ``xe_top``
     - 0 to 3
     - ``clk``
     - through ``u_tile0`` to ``u_tile5``
   * - ``xe_top``
     - 4
     - ``clk``
     - the top's own ``clk`` flops
   * - ``xe_top``
     - 5
     - ``fclk``
     - the top's own ``fclk`` flops

The simulator is Verilator. The cells are modelled from the PDK's Liberty
file, which Yosys turns into Verilog whose flops update by nonblocking
assignment. The clock gate ``sg13g2_slgcp_1``, which that leaves out, is
modelled in ``tests/scan/sg13g2_slgcp_1.v``. The PDK's own Verilog models do
not serve. Verilator ignores their specify blocks, which drive the delayed
clock and data inside every flop, so no flop ever changes. In Icarus their
flops change in zero time, so a flop deeper in the clock tree takes its
neighbour's new value. The placed top shifts correctly that way, but with a
clock tree built every ``clk`` chain loses bits. The top takes about three
minutes to build in Verilator and seconds to run.

Tile channels
-------------

``scripts/check_tile_channels.tcl`` reads the top's placed or routed database
(``DB``) and checks the row of tiles.

- All six copies have one master and one orientation, stand at one height and
  are fixed.
- Every net between two tiles joins ``out_X`` or ``scan_out[k]`` of tile k to
  its twin ``in_X`` or ``scan_in[k]`` of tile k+1 directly, with no other pin.
  The two pins lie on the facing edges, on one layer, and their centres are at
  most one track pitch of that layer apart across the edge. Every out pin of
  tiles 0 to 4 is on such a net.
- Each channel, from the east edge of tile k to the west edge of tile k+1 over
  the height of the row, is at most 20 um wide and holds no instance.

The check prints the tiles' positions, the channel widths and the largest pin
offset.

Clock tree across the levels
----------------------------

The flat checks read both levels' netlists into OpenSTA, link the top and give
each tile copy the tile's parasitics with ``read_spef -path``. Extracted
parasitics are named by ``TILE_SPEF`` and ``TOP_SPEF``, in which ``CORNER``
stands for ``slow`` or ``fast``. Without them, ``scripts/write_netlist.tcl``
writes an estimate from each database's placement, which serves both corners.
``make signoff`` passes each level's extracted ``6_final.spef``.
Each corner reads the wires as sign-off's extraction corners do, with 12% more
capacitance than nominal at the slow corner and 12% less at the fast one. The
script writes a copy of each file for each corner with its capacitance unit
scaled (``build/checks/flat/LEVEL_CORNER.spef``), and fails on a file that has
no capacitance unit, as it did on a copy of the top's ``6_final.spef`` with that
line removed.
A net that crosses a tile's edge is annotated in two parts, the top's up to
the tile's pin and the tile's beyond it, so OpenSTA counts its driver as
partly annotated. The top's file is read first. Read after the tiles' files,
it left the 1,030 nets that cross a tile's edge without their wire inside the
tile, which the hand-off check showed (about 0.11 ns on a hop path at the fast
corner and 0.036 ns on the tiles' clock arrivals at the slow corner); releases
1.0 to 1.3 were checked with that order.
The top's SDC is read as written, for ``func`` and ``shift`` (``MODES``) at the
slow and fast corners (``CORNERS``), one OpenSTA session each. The SDC must
read without a warning.

A clock tree exists when no net drives more than 32 register clock pins.
Until then ``scripts/clock_tree_report.tcl`` fails with ``no clock tree`` and
names the widest net. With a tree, clocks are propagated and the derates are
removed. The check reports the arrival of the rising clock edge at every flop,
the tiles' flops included, with the spread for the top and for each tile copy,
and the arrival at each SRAM's ``A_CLK``. The arrival at every flop is listed
in ``build/checks/flat/clock_tree_report/MODE_CORNER.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Limit
     - Measured over
   * - ``clk`` insertion delay
     - 4.6 ns
     - latest arrival at any ``clk`` flop
   * - ``clk`` skew
     - 0.7 ns
     - latest late arrival less earliest early arrival over every ``clk`` flop
       of both levels

The SRAMs' clock pins are reported beside the flops but are not part of the
skew. ``fclk`` is reported and not judged.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the flat design with the SDC's derates
(5%) and the same netlists and parasitics. Clocks are propagated once the tree
exists and ideal before. For each mode and corner it gives the worst setup and
hold slack overall and for three groups of paths across the levels, and fails
on any negative slack or on a group with no constrained path.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Paths through
   * - ``tile_hops``
     - ``out_*`` and ``scan_out`` of ``u_tile0`` to ``u_tile4``
   * - ``result_buses``
     - ``result_*`` of every tile copy, towards its bank station
   * - ``input_to_tile0``
     - ``in_*`` of ``u_tile0``, from the input stage and the loader

The worst path of each group is written in full to
``build/checks/flat/flat_timing/MODE_CORNER.rpt``.

TopMetal2 spacing
-----------------

TopMetal2 belongs to the chip, and neither level draws on it. The check still
measures the PDK's rule TM2.bR on each level's final GDS, power straps and
rings included, so that a change which draws there is caught.
``make check-topmetal2`` runs ``scripts/check_topmetal2.py`` in KLayout on
``6_final.gds`` of ``xe_tile`` and ``xe_top`` and writes
``build/checks/topmetal2/LEVEL.rpt``.

The layer is taken from the PDK's KLayout layer properties
(``TopMetal2.drawing``, 134/0) and the three values of the rule from the PDK's
DRC settings (``TM2_bR``, ``TM2_bR_w``, ``TM2_bR_cr``). The top cell is
flattened and its TopMetal2 polygons are counted and merged. The wide part of
the layer is what survives sizing down and back up by half the width limit.
The separation from every line to the wide part is measured with projection
metrics, so a narrow line beside a wide one is caught as well as two wide
lines. Shapes on the other TopMetal2 purposes (pin, filler, text and so on)
are counted and listed but not measured.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Figure
     - Limit
   * - space between facing edges
     - at least 5 um
   * - width of at least one of the lines
     - above 5 um
   * - parallel run of the facing edges
     - above 50 um

Shielding is turned off in the separation check, because the edges of a wide
line coincide with those of its own wide part and would hide it from a wide
neighbour. The PDK's own formulation of the rule keeps shielding on, and in
KLayout 0.30.8 it reports nothing for two 6 um lines 4 um apart. The script
exits with 1 on a violation and with 2 when the GDS, the cell, the PDK's files
or the report cannot be read or written. A level with no TopMetal2 shape passes
only when its top cell holds shapes on other layers, so an empty file fails.

``make check-topmetal2-cases`` writes the cases of
``tests/cases/topmetal2/make_cases.py`` into
``build/checks/topmetal2-cases/`` and expects exit status 0, 1 or 2 from the
check according to each case's folder. The lines of every case sit in a placed
subcell, so the check must flatten to see them.

.. list-table::
   :header-rows: 1
   :widths: 18 52 14

   * - Case
     - TopMetal2 lines (um)
     - Verdict
   * - ``wide_narrow``
     - 6 wide and 3 wide, 4 apart over 60
     - FAIL
   * - ``wide_wide``
     - 6 wide and 6 wide, 4 apart over 60
     - FAIL
   * - ``run_51``
     - 6 wide and 3 wide, 4 apart over 51
     - FAIL
   * - ``ring_strap``
     - 10 wide ring, 3 wide strap 4 inside it over 160
     - FAIL
   * - ``gap_5p2``, ``gap_5``
     - 6 wide and 3 wide, 5.2 or 5 apart over 60
     - PASS
   * - ``run_40``, ``run_50``
     - 6 wide and 3 wide, 4 apart over 40 or 50
     - PASS
   * - ``offset_40``
     - 6 wide and 6 wide, 4 apart over 40
     - PASS
   * - ``width_5``
     - 5 wide and 3 wide, 4 apart over 60
     - PASS
   * - ``narrow_lines``
     - 3 wide and 3 wide, 2 apart over 100
     - PASS
   * - ``no_topmetal2``
     - none, with shapes on Metal5 and the boundary
     - PASS
   * - ``empty``
     - an empty top cell
     - FAIL (2)

Every case gave its verdict. Each failing case reported one violation with a
gap of 4.000 um and the expected run. With shielding turned on in a copy of the
script, ``wide_wide`` passed and the cases target failed. A missing,
truncated or non-GDS file and a wrong cell name each ended with exit status 2.

On the reference databases both levels passed with no TopMetal2 shape on any
purpose. ``xe_tile`` holds shapes on 25 layers and ``xe_top`` on 36. The check
took 2.5 s on the tile and 3.2 s on the top, KLayout's start included.

Pin order
---------

The neighbours of each level build against the pin order tables in
``doc/pins/`` (see *Integration notes*, Pin order). ``scripts/pin_order.tcl``
reads a level's database (``DB``) in OpenROAD, lays out the table of each of
its four edges as ``make pin-order`` writes it, and compares every line with
the committed file, the comment line with the die size included. It fails on
any differing line, on a missing table and on a table of the level for an edge
that does not exist, and prints the first five differing lines of each table
with the committed line above the database's. A signal port whose pin is not
exactly one shape touching exactly one die edge fails as well. ``PINS`` names
another folder of tables. ``make check-pin-order`` runs the check on
``6_final.odb`` of both levels and is part of ``make project-checks``.

The check was seen to fail on a changed table. In a copy of ``doc/pins/`` the
centre of ``ant_data[30]`` in ``xe_top_west.csv`` was moved north by one Metal3
track, from 910.140 to 910.560 um, and the copy was compared with the final
database of run top-r3:

.. code-block:: text

     xe_top_west.csv line 40
       table:    ant_data,30,Metal3,0.600,910.560,0.300
       database: ant_data,30,Metal3,0.600,910.140,0.300
     xe_top_west.csv: 1 of 85 lines differ
   pin order: FAIL (xe_top, tables in ... missing, extra or different from ...: 1)

A missing database, a folder without tables and an extra table
(``xe_tile_top.csv``) failed too. The unchanged tables passed against the final
databases of runs tile-r4 and top-r3, with 292 and 408 signal pins. The check
takes under a second for each level.

IR feed points
--------------

Sign-off's IR analysis feeds the top at the points listed in ``signoff/xe_top.power.toml``: every crossing of the top's TopMetal1 straps with the TopMetal2 straps that the chip is assumed to run over the block (see the integration notes). ``make power-sources`` writes the file with ``scripts/power_sources.tcl`` from the top's final database, and ``make check-power-sources`` writes it again into ``build/checks/`` and fails when the committed file differs, so that a change of the grid cannot leave sign-off feeding points that lie off the straps. The check was seen to fail on a copy of the committed file with one VDD point moved by 20 um.

Spare reach
-----------

``scripts/check_spares.tcl`` reads a final database and finds the spare clusters by name (``spare_UNIT_...``) and the registers (every cell with a clock and an output pin that is not a spare). A cluster is complete while it holds the whole mix of the specification with its tie cells, every gate and flop input other than a flop's clock and scan pins is on a tie net of its own cluster, no gate output drives a net, the gates and ties are kept from repair (``dont_touch``), and every cell lies within 30 um of the cluster's centre (counted as a route runs). The check fails when there is no complete cluster, or when a register lies farther than the reach from the centre of every complete cluster (the spare reach of ``flow/scripts/spare_mix.tcl`` for the database's level). It prints the farthest register and its nearest cluster. ``make check-spares`` runs it on both levels' final databases and is part of ``make project-checks``.

Revision cells
--------------

``scripts/check_revision.tcl`` reads the top's final database and counts the cells of ``u_ahb.u_revision``. It fails unless there are sixteen, one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each of the eight bits, all kept from repair, with exactly one cell of each pair driving exactly one load and the other driving none, the two cells of each pair abutting in one row, and the value that the connections give equal to ``REVISION`` in ``rtl/xe_ahb_slave.v``. ``make check-revision`` runs it and is part of ``make project-checks``.

``make check-spares-cases`` spoils copies of the final databases with ``tests/cases/spares/make_cases.tcl`` and requires each check to fail on them. On the final databases of runs tile-r24 and top-r40, every case below failed, and the unspoiled databases passed: the farthest register lies 210.7 um from a complete cluster in the tile and 487.2 um in the top (479.1 um in release 1.4), and the top's sixteen revision cells give 0x01.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Case
     - Change
     - Check
   * - ``spare_one_cluster``
     - every spare cluster of the tile but one removed
     - spare reach
   * - ``spare_gate_in_use``
     - one NAND of every cluster of the top drives a net
     - spare reach
   * - ``spare_cell_moved``
     - one tie cell of every cluster of the tile moved 200 um east
     - spare reach
   * - ``revision_both_connected``
     - bit 0's open cell joined to the multiplexer input as well
     - revision cells
   * - ``revision_twin_moved``
     - bit 3's tie-low cell moved 20 um from its twin
     - revision cells
   * - ``revision_cell_removed``
     - bit 7's tie-high cell removed
     - revision cells

Antenna figures on the abstracts
--------------------------------

The views stage writes on every signal pin of each level's abstract the gate
area of the inputs on its net (``ANTENNAGATEAREA``), the diffusion area of its
drivers and diodes (``ANTENNADIFFAREA``), both on the pin's layer, and the
level's own metal and cut areas of the net on each layer
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``), with
``flow/scripts/pin_antenna.tcl`` from the final database and the kit's LEFs.
OpenROAD's antenna checker reads the gate and diffusion areas of an instance
pin (the largest gate area entry of its default model) and none of the partial
areas, so the top's antenna repair and sign-off's antenna check see the tile's
gates and diodes but not its wiring. The partial areas serve other checkers.

``scripts/check_pin_antenna.tcl`` reads a hand-off LEF and the level's final
database, and sums for every signal pin the gate areas of the input pins and
the diffusion areas of all pins on its net from the kit's cell and SRAM LEFs
(and, at the top, the tile's hand-off LEF). It fails when a figure in the LEF
differs by more than 0.0002 um² (the rounding of the LEF), when a pin has no
partial metal area, or when a pin is missing or extra. ``make
check-pin-antenna`` runs it on both hand-off LEFs, and ``make
check-pin-antenna-cases`` requires it to fail on a copy of the tile's LEF with
the first pin's gate area raised by 0.1 um², which it did.

Strict antenna deck
-------------------

The kit's antenna deck takes a net as protected once any diffusion joins it on
any layer, so a gate whose driver joins only through a higher metal passes.
``scripts/antenna_strict.sh`` derives a stricter copy at run time into
``build/checks/antenna-strict/``, with three substitutions: no net counts as
diode protected, and each layer's ratio is 0 where diffusion of more than
0.16 um² joins the gate on that layer or below and the layer's area over the
gate area otherwise. The cumulative ratios are then held to the rule's 200 for
metal and 20 for cuts. The script fails when the kit's deck has changed so that
the substitutions do not all take, on a time-out (5,400 s), a crash or a
missing report, and on any marker. Each marker is listed with its rule, place
and cumulative ratio, and ``scripts/antenna_markers.tcl`` names the instance
and the nearest input pin and net at that place in the final database.
``make check-antenna-strict`` runs it on both levels' final GDS.

``make check-antenna-strict-cases`` writes four small layouts with
``tests/cases/antenna_strict/make_cases.py``: a gate of 0.065 um² on 40 um² of
Metal2 with no diffusion, and with 1 um² of n diffusion joined on Metal1, on
Metal3, and not at all but with a short Metal2 line. The kit's deck passes the
diode on Metal3. The strict check must pass the diode on Metal1 and the short
line and fail the other two, which it did.

Hand-off views
--------------

``make check-handoff`` runs ``scripts/check_handoff.sh``, which reads only
what ``make handoff`` wrote, one fresh session each. OpenSTA times each level
at each corner (slow, typical, fast) and mode from the level's hand-off
netlist, SPEF and SDC of that corner and mode, the kit's Liberty and, at the
top, the tile's hand-off Liberty, and times both levels flat with the tile's
hand-off netlist and SPEF in each copy. It reports setup and hold slack and the
``clk`` insertion at the register clock pins, and fails on a failed or timed-out
session, an SDC that reads with a warning, negative slack, or a difference
over its tolerance from the flow's final reports (0.025 ns of slack, which
covers the register that the port delays refer to, and 0.002 ns of insertion)
or from the flat checks (0.04 ns and 0.005 ns). The differences from
sign-off's own figures, which come from sign-off's own extraction, are printed
and not judged. OpenROAD reads each hand-off LEF with the kit's technology LEF
and checks its size and every signal pin's layer and centre against the pin
order tables of the hand-off and of ``doc/pins/``, and KLayout checks each
GDS's single top cell, its boundary against the die, and the cells that it
references. The summary goes to ``build/checks/handoff/summary.txt``.
``make check-handoff-cases`` requires the check to fail on a copy of the tile's
slow SPEF with ``*C_UNIT 1 PF`` and on a copy of the top's LEF with the pin
``hwrite`` moved by 4.8 um, which it did.
