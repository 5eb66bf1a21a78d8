Top 10: where the top's hold buffers came from, and the repair that pads only what misses
===========================================================================================

The closing run close-01 left the top with 8,748 hold buffers in 33,351 cells, 3,675 of them on the paths from the partitions' outputs into the top's registers (top-09). Those paths run from a register at a partition's pin to a register at the top's pin with no logic between, so the buffers were read as the price of the two trees' separate branches under 5% OCV, but that reading had not been measured. This record measures it on close-01's layout (the build folder's databases, identical to close-01's), finds two causes in the flow rather than in the clock structure, and tries three fixes, each laid out from the clock tree on with the build's partitions and judged on the routed top.

Measurements on close-01's layout
---------------------------------

Every figure below is from a session of the router with the top's func constraints, on one lane output into the slice's exit register (``u_lane1/ul_out_data[49]`` to ``g_lane[1].u_slice.u_exit.q[49]``), unless a line says otherwise. The routed top holds that path at +125.4 ps at FF and +282.2 ps at SS, with twelve hold buffers (121 ps) on it, one of them from the clock tree stage, and +125.4 ps at FF in shift too.

Of the partitions' 435 output paths into top registers that a scratch script of the build folder (not kept) listed, all but one have over 60 ps of hold at FF in the routed top, and 422 over 100 ps. Repair aims at 15 ps (``HOLD_SLACK_MARGIN``).

.. list-table:: Clock arrivals at FF on that path, by the parasitics that the session read
   :header-rows: 1

   * - parasitics
     - capture (exit register's clock pin, ps)
     - launch (u_lane1/clk, ps)
     - hold slack with the one buffer of the clock tree stage (ps)
   * - placement estimate (the clock tree stage's repair)
     - 547.3
     - 321.9
     - +17.7
   * - global route estimate (the global route stage's repair)
     - 624.5
     - 358.9
     - -22.2
   * - global route estimate with the extraction rules read
     - 506.3
     - not read
     - +13.8
   * - routed top, the flow's extraction
     - 514.1
     - 295.6
     - +16.6 (the eleven later buffers' delay taken off)

The global route estimate prices each route by the layers' resistance and capacitance per length alone, so a net of the tree's wide rule counts as a default wire: each stage of the trunk read about 30% slower than extracted (``clkbuf_7_2_0`` to ``clkbuf_8_2_0``: 41.6 against 26.3 ps). The long branch to the slice's registers then looked 47 ps later against the lanes' clock pins than it is, and the stage's repair met that skew with buffers. Read with the extraction rules, the same estimate lies within 8 ps of extraction at every point of the branch.

The second cause is the repair itself. On the same global routes, with the rules read, a hold repair at the 15 ps margin added 1,638 buffers by default and 147 with ``-hold_missed_only``, both ending at +15.0 ps at every end. By default it also pads ends that already meet the margin: the exit register's path went from +13.8 to +79.7 ps, against +25.9 ps with the option. The global route stage of close-01 started from 1,036 ends under the margin and inserted 5,075 buffers, then 445 more after the shift balance of the trees.

Tries
-----

Each try keeps the floorplan, placement and clock tree of close-01 and redoes the layout from the clock tree stage's repair (C, D) or from global route (A), four threads, ``LAYOUT_ALLOW_OVERFLOW=1``. The ECO figures are the routed repair's own reading (both corners in one session, its extraction). The tools' commands are in ``tools/estimate_rules.tcl`` and ``tools/hold_repair.tcl``.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - hold buffers (clock tree / global route / routed repair)
     - all hold buffers
     - ECO: func setup, func hold, shift hold (ps)
     - overflow
   * - close-01
     -
     - 2,488 / 5,075 + 445 / 740
     - 8,748
     - +8.4, +14.0, +5.2
     - 1
   * - A
     - extraction rules read at global route
     - 2,488 / 2,786 + 283 / 691
     - 6,248
     - +8.2, +13.5, +11.2
     - 1
   * - C
     - A, with ``-hold_missed_only`` in every repair, and the rules at the clock tree stage too
     - 2,302 / 251 + 115 / 22
     - not counted
     - -12.6 (core_clk_out), +11.8, +3.5
     - 3
   * - D
     - A, with ``-hold_missed_only`` at global route and in the routed repair; the clock tree stage as before
     - 2,488 / 229 + 108 / 19
     - 2,844
     - +7.9, +12.1, +3.9
     - 1

C was dropped: with the rules read at the clock tree stage as well, core_clk_out's setup window missed by 12.6 ps on the routed repair's reading, which that repair could not mend; why was not looked into. D keeps the clock tree stage of close-01 and is the top of commit 'top: hold repair at global route on estimates from the extraction rules, padding only the ends that miss the margin'.

D on sign-off
-------------

``signoff run signoff/pimc_top.toml --only slack -j 4`` on D (partial, not a sign-off)::

   PASS  slack        42 of 42 items passed, 222 s
   pass output_setup/func/SS: 0.017666 ns (at least 0), u_pll/clk_out to core_clk_out
   pass hold/func/FF: 0.005907 ns (at least 0), u_lane1/ul_out_data[4] to g_lane[1].u_slice.u_exit.q[4]$_DFF_P_/D
   pass hold/shift/FF: 0.005907 ns (at least 0), u_lane1/ul_out_data[4] to g_lane[1].u_slice.u_exit.q[4]$_DFF_P_/D

``make flat-timing`` on D, against close-01 (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup close-01
     - setup D
     - hold close-01
     - hold D
   * - func SS
     - -17.5 (core_clk_out)
     - -17.9 (core_clk_out)
     - met
     - +28.5
   * - func FF
     - +15.1
     - +10.2
     - +9.1
     - +9.1
   * - shift SS
     - met
     - +481.4
     - -4.6 (core_clk_out)
     - +7.0
   * - shift FF
     - +556.0
     - +555.6
     - +0.8
     - +2.8

The forwarded clock's window still misses in func at SS by flat timing (pending), and now only there: the shift window at SS passes.

.. list-table:: Counts on the routed top (the same scratch script as top-09's)
   :header-rows: 1

   * - figure
     - close-01
     - D
   * - hold buffers
     - 8,748
     - 2,844
   * - of them from partition outputs into top registers
     - 3,675
     - 381
   * - from registers into scan inputs
     - 1,741
     - 624
   * - from input ports into registers
     - 1,639
     - 1,200
   * - cells
     - 33,351
     - 27,372

The top's own power in the partial power check of ``signoff run signoff/pimc_top.toml --only placement,size,routing,slack,power,ir,electrical -j 4`` on D, without the partitions' power (which a partial run outside a whole sign-off does not read), against close-01's whole run: internal 5.12 to 5.07 mW, switching 1.95 to 1.93 mW, leakage 31.3 to 23.9 uW. The hold buffers sit on paths that rarely toggle, so they cost mostly leakage. The electrical, power and IR checks passed in that run; DRC and LVS were not run on D before the release run.

The top's rows of runs/signoff.csv were renewed on D by ``signoff run signoff/pimc_top.toml --only placement,size,routing,slack --record``: cell area 4,229.8 um2 (from 4,710.3), wire length and the setup and hold slacks. The power row stays as the whole run of close-01 left it (199.0 mW), because a partial run reads no power of the partitions: the partial power check above recorded 13.3 mW, which was not kept.

A weakness that this showed
---------------------------

Sign-off reads the worst hold of D at FF as +5.9 ps, on a path that the flow's own extraction of the routed top reads as +19.4 ps: sign-off's capture clock arrives at 540.7 ps against 514.7, and the launch at 310.7 against 297.3. Read into the flow's session, sign-off's own parasitics give +6.1 ps, so the difference is in the parasitics. Sign-off extracts in a session of its own with the platform's via resistances set; the layout's extraction gave the same +19.4 ps with and without them set on the technology, so it does not read them (corrected in run extract-01: the database already held those values, so setting them again changed nothing, and the difference lies in the two extraction engines). How much of the 13.5 ps they make was not measured. The repairs thus see more hold on the top's long clock branches than sign-off does, and the 15 ps margin at global route is what covers it here. No repair on sign-off's parasitics was tried.
