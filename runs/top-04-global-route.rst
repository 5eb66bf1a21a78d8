Top 04: global routing and the PLL's reference pin
==================================================

Global routing of the top keeps back 15% of every layer, as the partitions do, and is repaired at SS and FF on the routes' parasitics. Detailed routing is only started on a result with no overflow.

On the first tree (top-03) global routing left 45 tracks over capacity on 45 gcell edges after ten rounds of rerouting. Of these edges, 26 lay in the south strip (y 2 to 19 um, most of them horizontal), 11 at the top edge of the meter's region in the east column (y 45 um) and 5 in the north channel at x 294 um, between the clocking region and the fence of u_ref's configuration stage. The repair at this stage then added 6,841 hold buffers, up to its limit, and the design grew to 36,523 cells. The router had been started by the same make target and stopped at once, because it found no access point for the PLL's ref_clk pin (the router's line is in tools/logs/top_layout.txt).

The PLL's view draws ``ref_clk`` on M5 at x 20.004 to 20.028 um, centred on its own 0.048 um grid, while the top's M5 tracks start 0.012 um in. With the PLL at x 1.296 um the pin's centre was at 21.312 um, halfway between two tracks. The PLL now stands 0.012 um further east (x 1.308 um), so the pin is on the track at 21.324 um, which is also where the top's ``ref_clk`` port lies. The move placed the whole top again.

On the tree that stands, global routing leaves 11 tracks over capacity on 10 gcell edges, all of them vertical (the worst two, with a capacity of 1 and 6 tracks, are quoted in tools/logs/top_layout.txt).

Six edges lie at the top of the south strip under u_lane0, u_lane2 and u_lane3 (x 101, 372 four times and 440 um, y 15 to 18 um), where the port registers' wires rise towards the lanes' south pins, and three at the top edge of the meter's region (x 518 to 549 um, y 45 um). No horizontal edge of the strip is over capacity, so the regressor bus fits its share of the strip's tracks. Keeping back 5% of each layer instead of 15% gave 26 edges over capacity, so the setting was left as it is.

.. list-table:: Global routing of the top (``logs/5_1_grt.log``, ``reports/congestion.rpt``, ``reports/5_1_grt_summary.txt``)
   :header-rows: 1

   * - tree
     - layer share kept
     - overflow (tracks / edges)
     - hold buffers at this stage
     - cells
     - detailed routing
   * - first tree, PLL at x 1.296
     - 15%
     - 45 / 45
     - 6,841 (limit)
     - 36,523
     - stopped, no access to ``u_pll/ref_clk``
   * - tree after the PLL move
     - 5%
     - 26 / 26
     -
     -
     - not started
   * - tree after the PLL move (stands)
     - 15%
     - 11 / 10
     - 4,870
     - 32,473
     - not started

On the routes' parasitics the top in mode func misses setup at SS by up to 44.9 ps over 146 ends (TNS -5,478.5 ps) and meets hold at SS (+54.2 ps) and FF (+15.7 ps). The ends are 134 basis input registers (the window of top-03, -37.6 ps with SS alone loaded), three core reset stages (``ref_reset_n`` at -20.5 ps, ``busy_reset_n[3]`` at -8.2 ps), one configuration bit fed from the core reset synchronizer (``u_regs.u_core.cfg_init_mask[2]`` at -3.5 ps) and eight scan inputs of the PLL configuration registers. The last group is an error in the constraints, not in the layout. The chains pass from u_regs.u_core (core_clk) to u_regs.u_ref_end (ref_clk), and the functional constraints time that crossing at the scan inputs (``u_regs.u_ref_end.pll_cfg[13]/SI`` at -147.7 ps, from ``u_regs.u_core.cfg_gate_threshold[3]``), although scan_en holds those pins off in func and every chain runs on test_clk in shift. Before the tree the ideal clocks hid it. The constraints need an exception for this crossing, with its reason, before sign-off.

Not run: detailed routing (the overflow is not 0), filler, GDS, extraction and every sign-off check. The cell area is 4,742.6 um2 with 12,537 buffers.
