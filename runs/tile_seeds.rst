Tile runs r15 to r23: the tile's closure at three seeds
=======================================================

Release 1.3's tile (run tile-r10, seed 1) closed at sign-off with +0.100 ns of setup, and three rebuilds after small placement changes had ended 0.156 to 0.833 ns short (runs tile-r11 to tile-r13). To see whether seed 1 was typical, the tile was built again from release 1.3's netlist and floorplan (its global placement) at ``SEED`` = 2 and 3, 8 threads as the release, each in a build folder of its own, through routing, the ECO stage and a sign-off run of its own. This is a probe of the flow; release 1.4 keeps seed 1.

Release 1.3's flow at seeds 2 and 3
-----------------------------------

Both seeds routed without violations and then missed setup after the ECO stage. Sign-off's timing runs (``--only timing``) gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Routed, ECO round 1 start (ns)
     - Flow, final (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - tile-r15
     - 2
     - −0.116
     - −0.839
     - −0.792
     - +0.094
   * - tile-r16
     - 3
     - +0.337
     - −0.519
     - −0.513
     - +0.087

Every failing endpoint was a chain output port. Sign-off's worst paths::

    seed 2, out_data[53], -0.792 ns
      out_data[53]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     7.9 fF  0.339
      place3576/X (sg13g2_buf_2)                   159.9 fF  0.479
      fanout4904/X (sg13g2_buf_1)                  119.4 fF  0.791
      fanout5199/X (sg13g2_buf_2)                  105.6 fF  0.574   added by ECO round 1
      fanout5218/X (sg13g2_buf_1)                  195.5 fF  1.052   added by ECO round 2, 9 loads
      port_delay4805/X (sg13g2_dlygate4sd3_1)       10.2 fF  1.113   input slew 1.237 ns
    seed 3, out_data[33], -0.513 ns
      out_data[33]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)  143.4 fF  0.950
      fanout5121/X (sg13g2_buf_1)                  139.0 fF  0.934   added by ECO round 1
      fanout5132/X (sg13g2_buf_1)                  177.9 fF  1.087   added by ECO round 2, 9 loads
      port_delay4829/X (sg13g2_dlygate4sd3_1)        8.5 fF  1.038

Seed 3 was 0.337 ns clear once routed and lost it in the ECO stage. Its first round added 15 ``sg13g2_buf_1`` fanout buffers in ``repair_design`` (the chain outputs' nets, read at sign-off's capacitance, were over the stage's slew and capacitance margins), and the routed result read −0.193 ns. A round times the nets of the buffers that it adds without wire until the next round, so it takes the smallest buffer, and the routed wire of a chain output, which runs across the tile to the east pins past its lane loads, then gave each of them 0.13 to 0.20 pF and about 1.1 ns. This is the pattern of runs tile-r9 and tile-r11. Before the ECO's buffers, seed 3's chain register itself (drive 1) drove 0.14 pF, and in seed 2 a placement buffer of drive 2 drove 0.16 pF.

Fixes
-----

- The ECO rounds leave ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of load splitting and setup repair (``flow/scripts/eco.tcl``). With only those left out, ``repair_design`` split seed 1's chain output loads with ``sg13g2_dlygate4sd3_1`` instead, 1.55 ns on ``out_data[38]`` (run tile-r17, stopped), so the delay cells stay out too until hold is repaired.
- The ECO's report after routing read the extraction at nominal capacitance and showed +0.164 ns on seed 2 where the finished tile read −0.037 ns (run tile-r19). It now reads sign-off's capacitance at each corner, as the next round does.
- A third round repairs what the second round's routed changes show (``ECO_ROUNDS`` in the Makefile). A round that changes nothing leaves its source as the result; the routing session stopped on an empty guide without that (GRT-0253, on seed 1's third round).

With drive 4 and up but two rounds, seeds 2 and 3 ended −0.037 and −0.011 ns in the flow (runs tile-r19 and tile-r20, the same chain outputs behind the placement's ``sg13g2_buf_1``), and seed 1 +0.143 ns (run tile-r18).

All three seeds with the fixes
------------------------------

Runs tile-r21 (seed 1, release 1.4), tile-r22 (seed 2) and tile-r23 (seed 3) ran the ECO stage with the three fixes on their routed databases, which the fixes do not change. Each ended with a sign-off run of its own, and each gave SIGNOFF PASS (seed 1: 28 checks, its figures then written to ``signoff.csv``; seeds 2 and 3: 29 checks against release 1.3's recorded figures).

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Routed (ns)
     - ECO rounds that changed something
     - Flow, final (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Cell area (um²)
   * - tile-r21
     - 1
     - −0.071
     - 2
     - +0.143
     - +0.246
     - +0.074
     - 412,691
   * - tile-r22
     - 2
     - −0.116
     - 3
     - +0.090
     - +0.119
     - +0.095
     - 413,101
   * - tile-r23
     - 3
     - +0.337
     - 3
     - +0.072
     - +0.066
     - +0.085
     - 411,989

Seed 1's worst setup path is now the reset's recovery at a lane's rate clock gate (+0.246 ns). Seeds 2 and 3 still end on ``out_data[53]``, with the rounds' buffers at drive 4::

    seed 3, out_data[53], +0.066 ns
      out_data[53]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     8.8 fF  0.344
      place3576/X (sg13g2_buf_2)                   174.0 fF  0.504   from placement
      fanout4908/X (sg13g2_buf_4)                  150.9 fF  0.532   resized by the ECO from sg13g2_buf_1
      fanout5116/X (sg13g2_buf_4)                  122.0 fF  0.385
      fanout5130/X (sg13g2_buf_4)                  121.2 fF  0.362
      fanout5131/X (sg13g2_buf_4)                  186.3 fF  0.400   9 loads
      port_delay4809/X (sg13g2_dlygate4sd3_1)       12.8 fF  0.889

The placement's ``sg13g2_buf_2`` at the head of that chain output still drives 0.17 pF, so the chain outputs remain the tile's weakest paths at seeds 2 and 3. The spread between seeds is 0.18 ns of sign-off setup, against 1.3 ns before the fixes.

Not run or not checked
----------------------

Only seeds 1 to 3 were built. The chain register of drive 1 and the placement's weak buffers on the chain outputs are left as the placement and tree repairs make them; the ECO stage now mends them once routed. The ECO stage's check that every kept net's wiring is unchanged passed in every round; it was not seen to fail.
