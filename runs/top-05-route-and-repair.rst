Top 05: the tree, the reset nets, shift order, routing and repair of the routed top
===================================================================================

The top went from global routing (top-04, -44.9 ps at SS in its own report) to a routed and repaired GDS that meets setup and hold in both modes at every corner of the sign-off's timing check. Each change below was judged on the flow's databases with the router's timing in sessions of one mode and one corner (on ``6_final.odb`` or ``5_1_grt.odb``), and from step 5 on with ``signoff run signoff/pimc_top.toml --only slack,electrical`` on the routed layout. The whole top is placed, routed and repaired in about 3.5 minutes on six threads (``make layout-pimc_top``).

Functional mode
---------------

The basis inputs missed setup at SS because of their hold padding. The 550 ps budget counts from the register nearest the mean arrival, and with no reconvergence credit for an input delay the OCV of the 1 ns tree costs about 108 ps at SS and 87 ps at FF. The hold repair had padded each input with eight RVT buffers (306 ps at SS for about 100 ps at FF). Three changes closed the window: the top's tree is built of SLVT buffers with its skew bounded at 50 ps (latency 898 ps against 992 ps, and the basis registers no longer 25 ps late), hold repair at the top takes LVT delay cells, whose SS delay is about a tenth smaller for the same FF delay, and while the flow repairs the basis inputs keep 7 ps less hold in hand than the rest. A first try with SLVT hold cells met timing as well but took the top to 38.5% SLVT (``make check-layout-pimc_top``), over the 28% limit, and was dropped.

Once the inputs met, every remaining setup miss at SS was on the core reset net. The synchronizer in the north channel feeds stage registers all over the die, and buffered as one net its far loads ended a chain of about 40 buffers that ran through the east column and the south strip::

   u_clocking.u_core_reset_sync.sync_stage2$_DFF_PP0_/QN ... load_slew4347/Y (BUFx6f) ... ref_reset_n$_DFF_P_/D
   -141.9   slack (VIOLATED)   (SS, global routes)

``flow/scripts/top_reset_nets.tcl`` now gives each far group of loads a buffer of its own at the driver after global placement, and the reset stages then met. The scan links between the core and reference clocks' registers, which scan_en holds off in func, got the bound of a crossing (they showed as -147.7 ps at the PLL configuration registers' scan inputs in top-04).

Shift mode
----------

The first routed top met every functional check at sign-off but failed shift. Three causes stood behind it:

* Synthesis builds each test mux as an OA222 gate with a consensus term, so pclk still reached the APB registers in shift (-3,320 ps of setup on paths that cannot occur). The APB and test clocks are exclusive behind that mux in the shift constraints, and the crossing between the reference and APB clocks that the two muxes make keeps a bound.
* The APB and reference trees ended about 700 ps before the core tree (test_clk at 235 ps at the APB registers against a mean of 837 ps), so the clocks check found 187 port registers outside the spread, and hold failed on every link from them into the core. The chains now pass the core, reference and APB flops in that order, and a delay line behind each test mux, sized on the global routes, puts the reference tree about 150 ps and the APB tree about 300 ps before the core tree (``flow/scripts/top_shift_balance.tcl``). Every chain link between trees then runs from a later tree into an earlier one.
* The D checks between the trees and from the functional inputs are false in shift, because scan_en holds every scan flop on SI. The timer does not apply the cells' own !SE condition. The constraints document gives the argument.

The last shift holds (scan_in into the first flop of a chain, the scan and APB outputs, a few links of 5 to 21 ps) are repaired in the route stage on the routed database with extracted parasitics, in a session of the shift constraints (``tools/eco_routed.tcl``), which also puts back the buffer of test_clk that repair had taken out. One try of that repair ran into a path it could not mend (core_clk_out, a clock used as data in shift) and added 7,381 hold buffers before it stopped at its limit, so the repair now leaves core_clk_out to sign-off and takes at most 2% of the cells in buffers. The top's chains now snake along rows, because a column of the old order ran from the north channel over u_ref into the south strip, and that 213 um link broke the SI pin's slew limit at sign-off (375.6 ps against 320 ps).

.. list-table:: The top at sign-off's timing check (``signoff run signoff/pimc_top.toml --only slack,electrical``, worst of every mode and corner)
   :header-rows: 1

   * - step
     - change
     - setup (ps)
     - hold (ps)
     - misses
   * - 5
     - first route, SLVT tree and hold cells
     - +13.0
     - -726.8 (shift)
     - shift hold on D paths and APB outputs, 187 port registers off the mean, one slew, SLVT 38.5%
   * - 9
     - chains in clock order, delay lines, LVT hold cells, shift exceptions
     - +12.2
     - -107.5 (shift)
     - scan_in[22] into its first flop, 15 APB outputs
   * - 11
     - flow asks APB outputs and scan ports for shift's hold
     - +10.0
     - -8.5 (shift)
     - one scan link, one slew, test_clk without a buffer
   * - 14
     - repair of the routed database in shift
     - +9.8
     - +1.4
     - one slew (the 213 um link)
   * - 19
     - chains along rows, ordered delay lines, basis inputs' hold in hand
     - +5.0
     - +9.1
     - none
   * - 20
     - scan ports of the partitions' chains left unpadded (flat timing had read the padding as a 179 ps miss of the scan bound)
     - +11.2
     - +0.9
     - none
   * - 23
     - bump pads on the M9 straps, functional inputs static in shift, the routed repair allowed 2% of the cells in hold buffers
     - +4.5
     - +12.3
     - none

Global routing and routing
--------------------------

Every run kept 15% of each layer and ended with 45 to 81 gcell edges over that reduced capacity, all of them with free tracks (``GRT-9038 ... 0 edges short of tracks``), in the south strip near the cells' pins and at the top of the meter's region. Keeping 10% gave the same count, so the setting stayed, and detailed routing was started with ``LAYOUT_ALLOW_OVERFLOW=1``. It ended with no violation every time, in about 16 s, and the repair's own routing of the final run too. No horizontal edge of the strip is short of tracks, so R7 holds.

.. list-table:: The top at step 20 (``build/flow/pimc_top``)
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells
     - 32,714 (12,723 buffers), 4,697.9 um2
     - ``reports/6_final_summary.txt``
   * - SLVT share
     - 2.9%
     - ``make check-layout-pimc_top``
   * - global route overflow
     - 72 tracks on 68 edges over the 15% reserve, 0 short of tracks
     - ``logs/5_1_grt.log``
   * - detailed route violations
     - 0
     - ``logs/5_2_route.log``, ``logs/5_2_eco_shift.log``
   * - shift order
     - reference tree mean 894 ps, APB 759 ps, core 1,190 ps (global routes)
     - ``logs/5_1_grt.log``
   * - PLL supply drop plus ground rise
     - 0.000% of 0.70 V at 6.3 mW
     - ``make check-pll-supply``

The PLL's figure rests on feed points tiled over its own M9 pins, where the package bumps land. With one feed point for each net at the middle of its strap the same script reads 2.58% and fails (bad input ``pll_supply_one_point``), so the figure holds only for bumps over the PLL.

A whole sign-off of step 20 (commit dd164c6) passed every check but three, which steps 21 to 23 answer: constrained (the functional inputs were clocked in shift with their hold cut, so they are static inputs now), exceptions (the core-to-reference scan bound matched no path once the chains ran along rows, so it went) and ir (VDD 2.43% and VSS 2.49% against 2% in the middle of the lanes, with pins only at the die's edge, so the grid has bump pads now). Its DRC was stopped when the layout changed. Step 23 is the layout of the whole sign-off in top-06.
