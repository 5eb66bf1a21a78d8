Flat 01: first flat timing of the chip
======================================

The chip is timed in one piece here. The top's netlist and parasitics are read together with the routed netlist of each partition. Each of the four copies of pimc_lane (``u_lane0`` to ``u_lane3``) and the one pimc_ref (``u_ref``) gets its own reading of its partition's parasitics. The PLL is read by its own Liberty and the memories by the platform's fakeram_256x128 with their 10% derate. ``make flat-timing`` runs one session for each mode (func, shift) and corner (SS with max RC, FF with min RC), because with several corners loaded the generated and forwarded clocks mix corners. ``make flat-views`` runs the same sessions with the partitions replaced by their timing views, which is how the top sees them at sign-off. The script (``flow/scripts/flat_timing.tcl``) fails when an input file is missing or empty, a cell has neither a Liberty view nor a module, or a driver with a load has no parasitics. Every session here passed those checks. The 629 drivers it counts without parasitics are unused carry outputs of adders, which drive nothing.

The run read commit e2febe5. The top was at its first routed database (``build/flow/pimc_top/results/6_final.v`` and ``6_final.spef`` of 04:49), so its parasitics are extracted rather than estimated. The reference partition's flow results were being rebuilt during the run. For that reason both partitions were read from their sign-off exports (``build/signoff/LEVEL/layout/final.v`` and ``parasitics/SS.spef``), which are the routed layouts behind the partitions' sign-off figures (lane 6_final of 00:31, reference 6_final of 02:02). Copies of every input are kept in ``build/h4/inputs/``, and ``inputs.txt`` in each session's folder lists them with their hashes. The sessions took 17 to 59 s each, two side by side, depending on the machine's load, and 1.4 to 2.0 GB of memory. The view sessions took about 5 s.

.. list-table:: Flat timing and the same top with the partitions' views (``build/flat/MODE_CORNER/summary.txt``, ``build/flat/views/``)
   :header-rows: 1

   * - mode, corner
     - WNS (ps)
     - TNS (ps)
     - failing ends
     - hold (ps)
     - failing hold ends
     - with views: WNS, hold (ps)
   * - func, SS
     - -50.9
     - -50.9
     - 1
     - +13.3
     - 0
     - -3.3, +13.3
   * - func, FF
     - -22.8
     - -22.8
     - 1
     - -3.6
     - 1
     - +14.3, -3.6
   * - shift, SS
     - +445.4
     - 0
     - 0
     - -690.6
     - 443
     - +457.4, -690.6 (384 ends)
   * - shift, FF
     - +528.6
     - 0
     - 0
     - -488.6
     - 659
     - +538.3, -488.6 (617 ends)

Inside the partitions the flat figures agree with sign-off to within 1 ps wherever sign-off's worst path lies inside too. The clock reaches each copy through the top's tree, but launch and capture share that path, so the copies differ from each other by less than 0.1 ps. The reference partition's worst hold at sign-off (+9.6 ps at FF) is an input port path (``cfg_gate_threshold[9]``) timed against its port budget. Driven by the top's real registers, the worst path into ``u_ref`` has +80.2 ps at FF. Across every copy's ports the worst setup is +57.3 ps, on a scan input bounded at one core period (``scan_in[1]`` into ``u_lane0``), and the worst functional hold is +57.7 ps (``u_lane3`` outputs, FF), so the partitions' port budgets hold. On the flow's own extraction of the lane (``6_final.spef``) the lane's worst internal setup reads 26.9 ps instead of 33.1, which matches the gap between the flow's and sign-off's extraction that the reference partition's sign-off record shows.

.. list-table:: Worst path inside each partition, alone at sign-off and flat (``level_setup``, ``level_hold``)
   :header-rows: 1

   * - partition
     - setup SS, sign-off / flat (ps)
     - hold SS, sign-off / flat (ps)
     - hold FF, sign-off / flat (ps)
   * - pimc_lane (each copy)
     - +33.9 / +33.1
     - +30.4 / +30.5
     - +9.9 / +9.9
   * - pimc_ref
     - +27.0 / +26.9
     - +32.0 (a port path) / +35.2
     - +9.6 (a port path) / +11.1

The flat figures differ from the top's own figures at the chip's ports. The port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), and a flat session counts all 33,648 core-clock registers of the chip, where the top counts its own 5,684. The mean then comes 7.5 ps earlier at SS (808.6 against 816.1 ps) and 10.2 ps earlier at FF. The register nearest that mean, which becomes the reference pin, is a lane register (``u_lane2/u_writeback.p_ring[77]`` at SS, ``u_lane1/u_datapath.scaled_im[0][25]`` at FF). At SS that register shares less of the clock tree with the path from the PLL to ``core_clk_out`` than the top's reference pin (``u_regs.u_core.cfg_meter_window[3]``) does, so clock reconvergence gives back 47.5 ps instead of 87.3. Together these take the forwarded clock's window from -3.3 to -50.9 ps at SS and from +14.3 to -22.8 ps at FF. The basis inputs gain the same 7 ps (+26.2 to +33.3 ps). The choice of reference pin also moves with the partitions' parasitics. With the lane's flow extraction a top register (``g_bus[0].g_first.u_stage.u_payload.q[117]``) is nearest the mean, and the same check reads -25.3 ps at SS. Whether flat timing should take its port budgets over the whole chip or over the top's own registers has to be settled in the constraints. Sign-off at the top uses the second.

Three misses lie in the top's own logic and show in both readings. At FF, hold fails by 3.6 ps on one scan link into ``u_clocking.lock_history[5]/SI`` from ``ref_config_mid[49]``. In shift, test_clk reaches the registers behind the APB branch at about 220 ps and those of the core branch at 970 to 1,015 ps. The scan links from one branch to the other then miss hold by up to 690.6 ps at SS (for example ``u_regs.hold_meter_window[8]`` to ``u_regs.u_core.cfg_meter_window[11]/SI``), and the APB read data outputs miss their hold budget by up to 596.7 ps. Such links need a lockup latch, or chains kept within one branch. The scan input ``scan_in[14]`` misses hold at the first scan flop of ``u_lane3`` by 24.6 ps flat and by 13.5 ps with the views. The shift figures above were read with the APB and test clocks exclusive behind the test mux (commit bb01cff). Before that commit, apb_clk still reached the APB registers in shift through the mux's consensus term, and setup read -4,228 ps.

On the top's global-route database of 04:47 (``5_1_grt.odb``, with parasitics estimated from its routes by ``make flat-top-view``), the same sessions gave -79.9 ps at func SS and -45.5 ps at func FF, the worst of each at ``core_clk_out``. Hold at FF was -13.7 ps over 134 basis input ends. In shift, hold read -784.5 ps at SS and -552.0 ps at FF (``build/h4/grt/``).

A later run with the make's own inputs (``build/h4/default/``, commit c921d42) read the top as routed again at 05:14, the reference partition's new layout of 05:08 and the flow's extraction of both partitions. It gave +5.8 ps at func SS (a basis input), -13.1 ps at func FF (``core_clk_out``), hold +30.5 and +2.4 ps, and in shift hold -708.4 ps (181 ends) at SS and -487.8 ps (334 ends) at FF. On that tree the chip's mean core-clock arrival lies 5.5 ps after the top's own at SS, so the shift of the port budgets can go either way. The reference partition's new layout has not been signed off.

Not checked here: the typical corner, crosstalk, and the reference partition's new layout of 04:54, which the routed top did not yet use. OpenSTA as a stand-in for these sessions crashed (exit 139) after 12 minutes at func SS, so every figure above comes from the layout tool's timer.
