Top 12: the grid's via columns, the routed repair's hold target and flat timing on the sign-off's parasitics
==========================================================================================================

Release 1.1's top still left 1 track over the 15% reserve after global routing (pending row layout_overflow), so its detailed routing needed ``LAYOUT_ALLOW_OVERFLOW=1``. Run top-11 found two kinds of place for the last track, the east column's packed configuration strip and the gcell columns under the M7 straps, and its three tries only moved it. This record reads the second kind down to the via stacks that cause it, changes them, and shows the top and two probes routing globally with no overflow. The routed top then missed hold at FF in a partial sign-off, which led to the routed repair's new hold target and to flat timing on the sign-off's own parasitics.

Every layout here is the build's own layout of the top from the floorplan on, four threads, with release 1.1's partitions and synthesis (their netlists are identical). The gcell figures come from ``make review-gcells`` (``flow/scripts/grt_gcells.tcl``), which counts, in every gcell outside the blocks and their 2.16 um row halos (98,878 gcells), the layers whose usage in ``5_1_grt.odb`` has reached its capacity. The router's own lines are in ``tools/logs/top_overflow.txt``.

Cause
-----

The core grid joins each M2 rail to each M7 strap that crosses it with one via stack from M2 to M7 (``flow/scripts/pdn_top.tcl``). The grid generator made each stack as wide as the 0.544 um strap, seven cuts a layer (``VIA23_1_7_78_78`` and its kin in the DEF), so its landings on M3, M4, M5 and M6 were about 0.49 um wide, and they repeat at every rail of the net, 0.54 um apart, along the whole strap. On M3 and M5, the upright layers, that closes about seven M3 tracks and five M5 tracks under each strap over the height of every row area, so a net whose pins lie in such a column has only M2 and the last free tracks to cross it. Every edge that run top-11 left lies in or beside such a column, release 1.0's M2 edge in the east column included: its gcell spans x = 503.3 to 503.9 um, and the VSS strap there spans 503.9 to 504.5 um.

On release 1.1's top, after global routing, 1,419 gcells outside the blocks had M3 full, 3,032 had M5 full, and 998 had both.

Change
------

``add_pdn_connect -layers {M2 M7}`` now takes ``-max_columns 2``: two cuts a layer on V2 to V4 and V6, with the single V5 cut that the M5 to M6 via rule already gave every stack. The landings shrink to about 0.1 um (``VIA23_1_2_78_78``: M3 0.096 x 0.028 um, above the 0.000666 um2 minimum area of M3, and M4, M5 and M6 above theirs). The stack's resistance was mostly that one V5 cut before, so the change adds little to it: the top's static drop in a partial sign-off of the layout below read 0.47% against 0.46% on release 1.1 (limit 2%).

Two other forms were laid out beside it and judged at global route: one cut a layer, and two cuts with ``-ongrid {M3 M4 M5 M6}``. Both also routed with no overflow. The plain two-cut form was kept, because it uses the same via rules as before with fewer cuts, where the on-grid form places vias off the strap's centre line, whose rule checks had not been run.

.. list-table:: Global route of the top (gcells outside the blocks at capacity; timing from the stage's summary, ps)
   :header-rows: 1

   * - layout
     - overflow
     - rerouting rounds
     - M3 capacity (router)
     - M2 full
     - M3 full
     - M5 full
     - M3 and M5 full
     - setup SS, FF
     - hold SS, FF
   * - release 1.1
     - 1
     - 6 and more
     - 1,386,096
     - 293
     - 1,419
     - 3,032
     - 998
     - +254.3, +472.0
     - +59.5, +19.4
   * - two cuts (kept)
     - 0
     - 5
     - 1,513,405
     - 219
     - 4
     - 25
     - 0
     - +233.8, +457.6
     - +60.6, +19.8
   * - one cut
     - 0
     - 4
     - 1,536,192
     - 237
     - 1
     - 29
     - 0
     - +248.0, +465.7
     - +60.5, +19.9
   * - two cuts, on grid
     - 0
     - 4
     - 1,532,083
     - 199
     - 0
     - 28
     - 0
     - +258.9, +466.2
     - +58.9, +19.0
   * - two cuts, probe with release 1.0's tree
     - 0
     - 5
     - 1,513,405
     - 213
     - 10
     - 26
     - 2
     - +250.9, +462.6
     - +60.6, +19.8
   * - two cuts, probe at density 0.56
     - 0
     - 4
     - 1,513,405
     - 215
     - 1
     - 37
     - 1
     - +271.8, +463.6
     - +61.1, +20.0

The two probes are not candidates. They change the layout in ways that have nothing to do with the grid (the clock tree hook without core_clk_out's tap, and PLACE_DENSITY 0.56 against 0.55), to see whether 0 overflow holds when the layout moves, as the runs of top-09 and top-11 each moved the last track. It held in all five layouts on the new grid. The first global routes also start lower: 43,394 tracks of first-route overflow against 50,197. M2 keeps 199 to 237 full gcells, against 293, since the configuration strip in the east column is as dense as before; with M3 free above it, no M2 edge went over.

The tightest area that the router reports is 88 to 91% of what detailed routing can fill on the new grid, against 93% on release 1.1.

The routed top and its hold at FF
---------------------------------

The kept layout routed with no violation. A partial sign-off (``signoff run signoff/pimc_top.toml --only grid,routing,power,ir,slack,clocks,electrical -j 8``) passed grid, routing, power, IR (0.47%), clocks and electrical, and failed slack by one end::

   FAIL  slack        40 of 42 items passed, 104 s
           fail hold/func/FF: -0.001634 ns (at least 0), u_ref/rgr_data[47] to g_bus[0].g_first.u_stage.u_payload.q[47]$_DFF_P_/D; 1 of 14839 endpoints miss, by 0.001634 ns in all

The routed repair (``tools/eco_routed.tcl``) had left that end at +11.4 ps on the layout's own extraction. A session of the router on the same database at FF alone read it at +11.39 ps on the layout's parasitics and at -1.50 ps on the sign-off's. Launch and capture both arrive later on the sign-off's parasitics (u_ref's clock pin 14.3 ps later, the capturing register's 24.6 ps later), and the capture branch, through the bus stage's clock gate, is the longer one. On a clock net of that path the sign-off's extraction gives 23.9 fF against 20.1 fF, most of it coupling (8.4 fF against 5.7 fF). Over all nets the sign-off's gives less capacitance (median 0.86 of the layout's), so the difference is not one scale; it falls on the long clock branches.

Over the 6,757 ends at FF that both parasitics read under 30 ps of hold, the layout's extraction reads hold from 3.9 ps worse to 14.6 ps better than the sign-off's, and the worst fifteen ends in the sign-off's reading are all registers beside a partition's outputs (u_ref's regressor bus into the first bus stage, u_lane1's UL outputs into the slice's exit register). The routed repair padded each end below 5 ps of hold on its own extraction, a target set when the gap was thought to be about 2 ps. It now pads each end below 15 ps, the measured gap rounded up. On this layout that put 52 delay cells at 52 ends, one each, and the repair ended at +15.85 ps of setup and +15.01 ps of hold on its own extraction. Layout-view ends under 20 ps number 1,837, so a target above the gap would have cost far more cells.

The partial sign-off of the repaired layout (``--only slack,electrical -j 4``) passed::

   PASS  electrical   13 of 13 items passed, 204 s
   PASS  slack        42 of 42 items passed, 205 s
   figures: period_ns=10 setup_slack_ns=0.022669 hold_slack_ns=0.005947

Flat timing on the sign-off's parasitics
----------------------------------------

``make flat-timing`` reads the layout's own parasitics of each level, the ones that read this end 13 ps better. The sign-off's help on levels names each level's sign-off parasitics for a flat run of one's own, so ``make flat-timing-signoff`` runs the same sessions, on each level's routed netlist, with ``build/signoff/LEVEL/parasitics``, which the sign-off writes once for all corners, and ``make signoff`` runs both. It fails where a level's files are missing or where its SS and FF files differ, as seen on a copy of these files with the top's FF file taken from the unrepaired layout and with the lane's SS file removed. On the repaired layout, with the partitions' parasitics from release 1.1's sign-off (the partitions are identical), in ps:

.. list-table:: Flat timing of the repaired top (setup / hold)
   :header-rows: 1

   * - parasitics
     - func SS
     - func FF
     - shift SS
     - shift FF
     - core_clk_out window SS (late / early)
   * - the layout's
     - +26.9 / +24.4
     - +40.8 / +9.1
     - +493.3 / +2.7
     - +550.9 / +4.4
     - +17.2 / +7.2
   * - the sign-off's
     - +33.1 / +23.6
     - +27.3 / +4.8
     - +491.0 / +3.3
     - +549.4 / +4.8
     - +16.6 / +6.2

Both pass. The forwarded clock's window is thinner than on release 1.1 (+26.8 / +15.9 ps at SS). This layout's tree is also about 56 ps longer at SS (mean core clock arrival 805 ps against 749 ps in the sign-off's clock figures); whether that is what spreads the south-edge registers was not traced.

Not checked
-----------

No DRC, LVS or whole sign-off was run on these layouts here; the release run that follows does that. The one-cut and on-grid forms and the probes were not routed. The gcell report counts usage as the router stored it, which holds the grid's blockages; it is no measure of detailed routing.

Recorded figures
----------------

The top's wire length on this layout, 358,894 um, lies 2.8% above the 349,212 um that runs/signoff.csv held from run top-10, outside the sign-off's 2%, so the top's rows of that file were written again from this layout by ``signoff run signoff/pimc_top.toml --only size,placement,routing,slack --record -j 8``: cell area 4,278.0 um2, wire length 358,894 um, setup +22.7 ps and hold +5.9 ps. The other rows of the file are unchanged.
