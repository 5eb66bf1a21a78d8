Top 03: placement on the routed partitions and the clock tree
=============================================================

The top was placed again on the partitions' routed abstracts. The lane's views were already written from its routed and extracted database. The reference partition's were rewritten from its routed database after top-place-02, so ``make place-pimc_top`` ran again before the tree.

Placement
---------

The new placement missed setup by 471.6 ps on u_ref's configuration. Its first register stage (``ref_config_mid``) is meant to take the long way from the registers block, but the placer left half of the 54 registers beside their sources in the east column and three in the south strip::

   ref_config_mid[53]$_DFF_P_    499.50 170.10
   ref_cfg_enable$_DFF_P_         69.93 240.57
   ...
   -471.6   slack (VIOLATED)

The second cycle then crossed about 430 um of the north channel. We fenced the first stage in the north channel above the pin registers of u_lane2 (x 296.46 to 345.61 um, y 272.70 to 278.91 um), about halfway between the registers block and u_ref's pin registers. The configuration paths then left the list of worst ends, and the core reset's fanout became the worst (``u_regs.u_core.cfg_loaded`` at -281.5 ps, a buffer chain that ran down over u_lane1, along the strip and back up the east column). These placement figures are taken with ideal clocks and before any timing repair, and the tree's repair closes most of them, so they only decide where registers stand.

Clock tree
----------

``make cts-pimc_top`` builds the trees of core_clk, ref_clk and pclk. The core tree starts at ``u_pll/clk_out``, passes the test mux (an OA222 after synthesis) and the root gate (``u_clocking.u_core_root_gate.u_icg``, at 291.3, 270.0 in the clocking region), and reaches the root gate's output at 317 to 367 ps at SS. Below the gate the partitions' ``clk`` pins sit 9 buffers deep and the top's own flops 16 to 17 deep, because the tree builder delays the top's flops by the insertion delay in each partition's timing view (257.6 ps rising at SS for the lane). The tree has 5,691 sinks and 519 buffers, and the top's flops see about 1 ns of latency at SS.

After the first tree all setup misses in mode func were input paths of the basis bus, whose budget of 550 ps counts from the register nearest the mean clock arrival. That register is timed late and the capture register early, so the 5% OCV on about 1 ns of latency costs about 110 ps at SS, and the reverse costs about 100 ps of hold at FF. An input delay gets no reconvergence credit. The hold buffers that FF needs (nine BUFx2, about 100 ps at FF) take about 250 ps at SS, so the two windows overlap::

   clock network delay (propagated)  1085.3   (reference register, SS, late)
   input external delay               550.0
   hold5794/Y ... hold9904/Y          (9 hold buffers)
   clock network delay (propagated)   972.0   (u_basis.basis_data[57], SS, early)
   -30.4   slack (VIOLATED)

   clock network delay (propagated)   596.5   (reference register, FF, early)
   clock network delay (propagated)   699.3   (u_basis.basis_data[30], FF, late)
   -1.8   slack (VIOLATED)

Three attempts did not help and were dropped. A buffer distance of 60 um or 120 um gave trees of 47 and 38 levels and worse setup (-272.9 and -188.7 ps in the flow's own report). Clocking the basis registers two levels higher in the tree (134 registers moved, 5 leaves removed) gave -78.7 ps at SS over 147 ends and 125 hold misses at FF.

The run that stands is on the placement after the PLL moved 0.012 um east (top-04). It misses setup at SS by up to 122.2 ps over 61 ends and meets hold at both corners. The ends are the core reset stages of the west (``basis_reset_n`` at -122.2 ps, ``strip_reset_n[0]`` at -46.0 ps, ``strip_reset_n[1]`` at -36.4 ps), 11 bits of the slices' meter multipliers, eight scan inputs of the PLL configuration registers (a constraint error, see top-04) and basis input registers. Note that the basis figures depend on the corners loaded, because the reference register is the one nearest the mean at every corner loaded. With SS alone the basis registers pass and 22 ends remain (TNS -963.9 ps). The repair added 4,367 hold buffers.

.. list-table:: The top in mode func, own report on the flow's databases (setup at SS, hold at SS and FF)
   :header-rows: 1

   * - run
     - cells
     - WNS (ps)
     - TNS (ps)
     - failing ends
     - hold SS (ps)
     - hold FF (ps)
   * - placed on the routed u_ref, before the fence (ideal clocks)
     - 28,373
     - -471.6
     - -1,608.0
     -
     - +18.2
     - not timed
   * - placed with the fence (ideal clocks)
     - 28,374
     - -281.5
     - -2,210.9
     -
     - +18.2
     - not timed
   * - first tree, repaired
     - 29,389
     - -30.4
     - -1,491.2
     - 100
     - +71.2
     - -1.8 (43 ends)
   * - basis registers two levels up
     - 29,039
     - -78.7
     - -10,192.5
     - 147
     - +50.0
     - 125 ends, TNS -5,715.6
   * - placed after the PLL move (ideal clocks)
     - 28,279
     - -519.7
     - -4,392.2
     -
     - +18.2
     - not timed
   * - tree after the PLL move, repaired (stands)
     - 28,436
     - -122.2
     - -1,056.2
     - 61
     - +49.8
     - +12.8

The tree's figures are estimates from placement wires, and the partitions' paths rest on their timing views. The shift mode was not timed, and no sign-off check ran on these databases. The floorplan check passes on the placement that stands.
