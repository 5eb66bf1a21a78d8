Top 09: global route overflow, the fences' own logic and the forwarded clock's tap
===================================================================================

The top's global route had left 6 tracks over the 15% reserve on top-08's layout, so its detailed routing needed ``LAYOUT_ALLOW_OVERFLOW=1``. This record covers the tries that followed, each judged at global route (``congestion.rpt`` and the router's tightest area), and the two layout faults that the partial sign-offs on the way showed. The first seven tries ran in scratch folders from the floorplan on top-08's inputs, four threads each; the rest are the build's own layouts after the reference partition of ref-05.

Causes
------

The congestion report named three kinds of place:

* The meter's fence held its registers by name, but synthesis names the adders and muxes between them afresh, and a fence keeps every other cell out. Those gates piled up along the fence's north edge, and every net crossed it (three edges at y = 45.6 um on top-08). The east column's cell area was 53 to 59% from y = 45 to 75 um and 7 to 17% inside the fence's lower half.
* The strip's north rows crowded the lanes' south pins, whose gcell row is mostly inside the block (edges at y = 18 to 21.7 um under u_lane2 and u_lane3).
* Once those were gone, the last edges were always on wires of the tree's wide rule. Blocks cover most of the core, so the tree builder gave every level that rule, the nets into the partitions' 24 nm clock pins and the meter's sixteen gated trees too. They overflowed where they crossed the gcell columns under the M7 straps, whose via stacks leave 3 to 8 tracks, or the gcell row that a block's edge cuts. The meter's tree buffers also joined no region and so stood outside its fence.

.. list-table:: Tries at global route
   :header-rows: 1

   * - try
     - change
     - overflow (tracks)
     - cells after global route
   * - top-08 as relaid on 6b31bed
     -
     - 6
     - 32,621
   * - A
     - the meter's fence takes the unnamed gates that feed only its members (1,174 cells)
     - 7 (meter edge down to 1, strip 6)
     - 34,707
   * - B
     - A, and a padding of one site in global placement
     - 5
     - 33,939
   * - C
     - A, and rows 2.16 um from every block
     - 1 (meter edge, on a via column)
     - 33,221
   * - D
     - C with the padding of B
     - 3
     - 35,464
   * - E
     - C, with the meter's snapshot registers in its fence as well
     - 8
     - 35,444
   * - F, G
     - C, with the meter's fence 60 and 90 um high
     - 3 and 4
     - 32,853 and 32,361
   * - build 1
     - C, core_clk_out's buffer fed a stage up the tree, reference partition of ref-05
     - 2 (one wide clock net into u_lane3's clock pin)
     - not read
   * - build 2
     - nets into the partitions' clock pins on the default rule
     - 8 (the meter's gated-tree nets on the via column at x = 533.5 um)
     - 34,508
   * - build 3
     - the meter's tree buffers join its fence after the tree (170 cells)
     - 4 (wide clock nets on via columns and at u_lane2's edge)
     - 34,090
   * - build 4
     - the tree's wide rule on the upper half of its levels (``-apply_ndr half``), reference partition on its frozen outline
     - 0
     - 33,306 after routing
   * - build 5
     - core_clk_out's buffer back on its leaf (below)
     - 1 (signal nets on the via column at x = 437.2 um in the strip)
     - 32,437
   * - build 6
     - the clocking and sequencer fences take their own unnamed gates too (below)
     - 1 (signal nets at x = 503.3 um, y = 153.3 um)
     - 32,610

Tries C and F to build 6 kept the changes of A and C. The tightest area was 93 to 97% of what detailed routing can fill in every try from C on, and 104% on top-08. The last track moves with each change of the tree or placement, and is routed clean. The top therefore still needs ``LAYOUT_ALLOW_OVERFLOW=1`` and stays in signoff/pending with 1 track. The reference partition routes globally with none since its rows stop 2.16 um beside the memories (ref-05).

The forwarded clock's tap
-------------------------

The tree builder takes core_clk_out's port buffer as one more leaf sink, so the buffer and its 46 um to the pin come after the registers. Build 4 fed the buffer from the net one stage up. Flat timing then gave the forwarded clock's window -1.5 ps in func at SS (from -25.0 on top-08) but -41.6 ps in shift at SS, where every output has ``-min 0`` and the edge must not come before the test clock's mean (flat-06). Giving core_clk_out the func window of ``-min 60`` in shift failed the sign-off's sdc check, which holds every shift port to that budget (``signoff run signoff/pimc_top.toml --only ...,sdc`` on 0d8bd2b)::

   FAIL  sdc          21 of 22 items passed, 1026 s
           fail output_delay/shift: core_clk_out: [0.06, 4] ns against the mean clock arrival at SS (min at most 0, max at least 4)

At SS the derates spread the edge itself over 108 ps, against a window of 100 ps less 40 ps of uncertainty, so in flat timing the two modes' slacks add up to less than zero for any tap. The top's own checks meet both with the leaf tap, so the buffer went back to its leaf (commit 466de7f).

The root gate's enable
----------------------

With the leaf tap, ``--only slack,sdc`` on build 5 gave::

   FAIL  slack        41 of 42 items passed, 212 s
           fail setup/func/SS: -0.017896 ns (at least 0), u_clocking.gate_enable$_DFF_P_/QN to u_clocking.u_core_root_gate.u_icg/ENA

The enable register and the root gate stand together in the clocking fence, but the inverter between them (SDFH has only QN) is an unnamed gate, which the fence kept out: it stood at x = 295 um after placement and at 346 um after global route, 50 to 100 um east of the gate, and the flow's repair does not take a gating check as an end. The clocking and sequencer fences now take their own unnamed gates as the meter's does (commit 54ce1e9), and build 6 passes ``--only slack`` with 42 of 42 items.

Buffers
-------

A scratch script of the build folder (not kept), which follows each hold buffer's chain to its end, on build 6's routed top, against top-08:

.. list-table::
   :header-rows: 1

   * - figure
     - top-08
     - build 6
   * - cells
     - 32,649
     - 33,351
   * - hold buffers
     - 7,855
     - 8,748
   * - of them from partition outputs into top registers
     - 3,187
     - 3,675
   * - of them from registers into scan inputs
     - 1,009
     - 1,741
   * - tree buffers
     -
     - 567

The hold buffers from the partitions' outputs are still the largest class. Those paths run from a register at a partition's pin to a register at the top's pin with no logic between, across the two trees' separate branches, so the 5% early and late derates at FF on about 900 ps of latency are more than the path's own delay. This is a reading of the paths' structure, not a measured split of the slack, and no change was made for it.
