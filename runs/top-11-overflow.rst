Top 11: the last track of global route overflow, and the basis inputs at the full hold margin
===============================================================================================

Release 1.0's top left 1 track over the 15% reserve after global routing, so its detailed routing needed ``LAYOUT_ALLOW_OVERFLOW=1``. This record reads the congestion at that edge, tries three changes against it, each judged at global route, and removes the basis inputs' smaller hold request in the same runs, so that the flow repairs their hold to the full 15 ps margin. Every run is the build's own layout of the top from the floorplan on, four threads, with release 1.0's partitions and synthesis (the top's netlist came out identical). Timing at global route is given twice. The stage's own summary (``reports/5_1_grt_summary.txt``) reads the flow's constraints with the test controls free. A scratch session of the build folder (not kept) read each ``5_1_grt.odb`` again, routed it globally, and timed it with the func constraints on estimates from the extraction rules, read after the estimate as sign-off reads them, which gives the basis inputs and core_clk_out by themselves.

Cause at release 1.0's edge
---------------------------

The edge (M2, x 503.3 to 504.5 um, y 153.3 um) lies among the register file's held words (``u_regs.hold_gate_threshold``, ``hold_lambda_inv``, ``hold_p0``, ``hold_align_offset``). Each bit is an SDFHx1, the AO32 that loads it and the inverter on its QN, which is 13 signal pins in 36 sites. The nets across the edge are short local ones: a QN to its inverter and the next flop's SI, the select of the load gates, a scan enable branch, a hold buffer and a clock leaf. Global placement puts the whole configuration path (APB copies, held words and core copies, about 400 flops with their gates) in a strip 5 to 10 um wide along the east column's west edge, from y = 80 to 210 um, while the column from y = 85 um up stays empty east of x = 512 um. Global placement stops at 9.3% density overflow, so the strip's 1.08 um bins reach 93% against the target of 0.55. The router's gcell grid, as ``5_1_grt.odb`` keeps its usage and capacity, has the two gcells of the edge at 15 and 14 of 14 M2 tracks.

Tries
-----

Each try keeps the changes of the one before.

#. Padding of 4 sites on each side of the configuration path's cells (1,359 to 1,382 cells, the flops of ``u_regs`` but the meter's snapshot, shadow and read words, with the load gate that drives each alone and the inverters on its QN), set in global placement and before every legalization up to global route. Global placement counts it (placement area +161 um2 in a scratch run). The column's bins then spread out (table below), and the edge's gcells fell to 7 and 6 of 14. The clock tree's leaves moved with the cells, and the tree stage's repair, which pads ends that meet its margin too, put in 4,785 hold buffers against 2,488. Most of the extra ones sat on back-to-back scan links of the meter's snapshot registers (682 against 54) and on the lanes' outputs into the slice's exit registers in the strip, and the overflow moved there.
#. The tree stage's repair pads only the ends that miss its margin, as the global route's does since run top-10 (2,735 hold buffers). One track was left, in the strip, at x = 349.4 um.
#. No cells under the M7 straps in the strip (238 placement blockages under 139 straps, split around the taps, which the legalizer refuses under a blockage). The track moved into the east column, to x = 511.9 um, y = 74.7 um, and the basis inputs lost 16 ps of setup at global route against try 2.

Three tries did not reach 0, so the search stopped there. The edges that try 1 to try 3 left share one cause. Each sits in a gcell column under an M7 strap, where the grid's via stacks from the rails take every M3 and M5 track and the strap itself most of M7. The gcell at x = 349.4 um, y = 17.2 um holds 16 of 16 M3 tracks, 11 of 11 M5 and 8 of 9 M7 in release 1.0 and in every try, and a net whose pins all lie in that column (``_04431_``, 349.6 to 349.9 um) must climb through the last one. In try 2 the rows y = 15.4 to 19.4 um of the strip had 18 to 32 such columns with M3 and M5 full, against 12 to 16 lower in the strip.

The basis change alone
----------------------

To separate the two changes, the top was also laid out with release 1.0's flow and only the basis inputs' full hold request. Its placement is release 1.0's (the request only counts from the tree's repair on), and its global route came out with no overflow after three rounds of rerouting, against six rounds and 1 track on release 1.0 (the router's lines for each run are in ``tools/logs/top_overflow.txt``).

This is the reshuffle that run top-09 saw with every change of the tree, not a cure. Release 1.0's two gcells are still at 14 of 14 M2 tracks, and the via columns are as full as before. It is the layout that was kept, because it routes without the override and its flat timing stays where release 1.0's was, while try 2 cost the forwarded clock's window 28 ps (below). The padding and the tree stage's repair of tries 1 and 2 went in with commit f126669 and were taken out again.

.. list-table:: Global route of each try (tracks over the reserve; timing in ps, summary setup SS and FF, and from the scratch session)
   :header-rows: 1

   * - run
     - hold buffers of the tree stage
     - cells
     - overflow
     - setup SS, FF
     - basis setup SS
     - basis hold FF
     - core_clk_out setup SS
   * - release 1.0
     - 2,488
     - 27,352
     - 1 (M2, east column)
     - +265.2, +475.0
     - +39.9
     - +16.0
     - -7.7
   * - 1, padding
     - 4,785
     - 29,584
     - 2 (vertical, strip, x = 279.9 and 349.4 um)
     - +252.0, +463.5
     - not timed
     - not timed
     - not timed
   * - 2, and the tree's repair
     - 2,735
     - 27,678
     - 1 (vertical, strip, x = 349.4 um)
     - +262.6, +466.3
     - +30.6
     - +24.7
     - -7.1
   * - 3, and strap blockages
     - 2,620
     - 27,583
     - 1 (vertical, east column, x = 511.9 um)
     - +245.4, +462.5
     - +14.1
     - +23.2
     - -35.4
   * - basis change alone (kept)
     - 2,502
     - 27,333
     - 0
     - +245.7, +467.9
     - +22.2
     - +20.2
     - -14.7

Hold at FF in the summary is +19.4 to +20.6 ps in every run. The scratch session's core_clk_out figure is an estimate that sign-off and flat timing read otherwise (release 1.0: +17.7 ps at sign-off).

.. list-table:: The configuration path after detailed placement, bins of 1.08 um (scratch script of the build folder, not kept)
   :header-rows: 1

   * - figure
     - release 1.0
     - try 1 and 2 (padding)
   * - bins over 70% density, x 499 to 530 um, y 85 to 215 um
     - 92
     - 19
   * - tenth densest bin there
     - 90%
     - 74%
   * - bins over 20 signal pins per um2 there
     - 77
     - 19
   * - tenth highest pin density there
     - 28.3 per um2
     - 24.9 per um2
   * - densest bin within 5 um of the edge
     - 93%
     - 72%
   * - M2 tracks used in the edge's two gcells after global route
     - 15 and 14 of 14
     - 7 and 6 of 14

Routed results
--------------

Try 2 was routed with ``LAYOUT_ALLOW_OVERFLOW=1`` to measure it, and the basis change alone by ``make final-pimc_top`` without it (``pimc_top: global routing left 0 tracks of overflow``). Both routed with no violation. The sign-off figures come from ``signoff run signoff/pimc_top.toml --only placement,size,routing,slack,clocks,electrical -j 4``, a partial run (SIGNOFF PARTIAL), with all six checks passing on both. On the kept layout::

   PASS  slack        42 of 42 items passed, 251 s
   PASS  clocks       16 of 16 items passed, 939 s
   figures: synth_cells=19935 die_area_um2=1.568e+05 core_area_um2=1.5498e+05 cell_area_um2=4229.6 wire_length_um=3.4893e+05 period_ns=10 setup_slack_ns=0.019073 hold_slack_ns=0.004565

.. list-table:: Against release 1.0 (ps)
   :header-rows: 1

   * - figure
     - release 1.0
     - try 2
     - basis change alone
   * - setup func SS, FF
     - +17.7, +28.9
     - +17.2, +27.4
     - +19.1, +29.7
   * - setup shift SS, FF
     - +609.7, +628.8
     - +599.2, +626.9
     - +613.5, +628.7
   * - hold func SS, FF
     - +34.9, +5.9
     - +39.2, +10.7
     - +33.7, +4.6
   * - hold shift SS, FF
     - +34.9, +5.9
     - +37.2, +10.7
     - +30.5, +4.6
   * - basis inputs' setup SS
     - not read
     - +35.3
     - +24.0
   * - TNS
     - 0
     - 0
     - 0
   * - cells
     - 27,372
     - 27,683
     - 27,355
   * - hold buffers
     - 2,844
     - 3,082
     - 2,824
   * - overflow
     - 1 (override)
     - 1 (override)
     - 0
   * - flat timing func SS setup (core_clk_out)
     - -17.9
     - -45.8
     - -16.3
   * - flat timing func FF setup, hold
     - +10.2, +9.1
     - -11.6 (core_clk_out), +2.6
     - +11.0, +9.1
   * - flat timing shift SS setup, hold
     - +481.4, +7.0
     - +460.2, -10.1 (core_clk_out)
     - +472.4, +5.2
   * - flat timing shift FF setup, hold
     - +555.6, +2.8
     - +536.3, -7.2 (core_clk_out)
     - +543.6, +3.0

Hold buffers count the cells that the repairs name ``hold`` and ``eco_hold`` in ``6_final.def``. Flat timing is ``make flat-timing``. On try 2 every flat miss is core_clk_out's own window, whose leaf the tree builder had fed through three BUFx4 stages across the column above the meter after the padding, so the edge at the pin came 843.6 ps after the PLL at SS against at most 802.4 on release 1.0. The sign-off's own window check passed there at +17.2 ps.

With the full request the basis inputs are the kept layout's worst setup end at SS after core_clk_out's window (``basis_in_data[32]``), and their hold at FF is +10.4 ps (``basis_valid``) in a session of the router on the sign-off's own parasitics, so their window is about 34 ps wide. The worst hold at FF, +4.6 ps against +5.9 on release 1.0, is a lane's output into the slice's exit register, the kind of path that the layout's own extraction reads better than sign-off does (run top-10). The routed repair in func ends the kept layout at +8.7 ps of setup and +10.3 ps of hold on the layout's own extraction, against +7.9 and +12.1 on release 1.0.

The func file without the basis block passes the sign-off's constraint checks in an early run on the synthesis netlist (``signoff run signoff/pimc_top.toml --early build/synth/pimc_top/synth.v -j 4``: sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3).

Not checked
-----------

DRC, LVS, power and IR were not run on any of these layouts, nor the layout checks, the PLL supply script and the scan shift simulation of ``make signoff``, and no whole sign-off was made. Try 1 and try 3 were not routed. The scratch session's timing at global route is an estimate of this record's own and no stage of the flow reads it. Why the tree builder took the weaker branch to core_clk_out on try 2 was not looked into.
