Ref 01: clock tree, routing and GDS of the reference partition
==============================================================

The placed reference partition met setup at SS by 34.3 ps and hold by 28.2 ps with ideal clocks. We took it through ``make cts-pimc_ref``, ``make route-pimc_ref`` and ``make final-pimc_ref`` with the lane's stages and settings unchanged, and each stage was judged before the next began. From placement to GDS it took about five minutes on four threads.

The tree held the five memory clocks off the register tree and hung each of them on a leaf beside its pins, none of them behind a clock gate::

   Memory clock u_ring.g_bank\[4\].u_sram.u_mem from clkbuf_leaf_17_clk through clkbuf_memory_u_ring_g_bank_4_u_sram_u_mem

The tree reaches 2,348 sinks in 5 to 6 levels through 119 buffers, with a latency of 228.4 to 240.9 ps, 12.5 ps of skew and at most 38.2 ps of slew at a register, and the repair adds 773 hold buffers (the router's lines are kept in ``tools/logs/ref_layout.txt``).

Setup after the tree is +8.7 ps at SS, on ``scan_en`` into the clock gates of ``u_records``. The flow leaves the test controls free, so it times that input against the core clock, while sign-off holds it at 0 in func and times it on the 10 ns test clock in shift. Hold at FF is +10.0 ps, exactly the repair's margin. Global routing with 15% of each layer held back had no overflow, using 13.9% of the tracks left to it. The repair at global route added 295 hold buffers and left one edge over its adjusted capacity by one track, which the last incremental route cleared. Detailed routing ended with no violation.

.. list-table:: Reference partition after each stage (``reports/STAGE_summary.txt``)
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - router violations
     - cells
     - cell area (um2)
   * - placed
     - +34.3
     - 0
     - +28.2
     - not timed
     -
     -
     - 13,544
     - 1,869.4
   * - clock tree
     - +8.7
     - 0
     - +32.0
     - +10.0
     -
     -
     - 11,983
     - 1,882.5
   * - global route
     - +16.0
     - 0
     - +35.5
     - +10.5
     - 0
     -
     - 12,548
     - 1,939.0
   * - routed, extracted
     - +21.1
     - 0
     - +30.8
     - +8.2
     - 0
     - 0
     - 12,548
     - 1,939.0

The placed count includes the tap cells and the later ones do not. Utilization is 52.4% after routing. The routed hold at FF is on an input (``cfg_gate_threshold[9]``), 1.8 ps under the repair's margin after extraction but not negative. The timing views were written from the routed database, one corner a session (``make abstract-pimc_ref``), and their clock-to-output differs by corner as it should (463 ps at SS, 327 at TT, 251 at FF for the first arc).

``make picture-pimc_ref`` draws the placed DEF only, so the routed picture was drawn by the same script from ``6_final.def`` into the build folder and is not committed.

Before the whole sign-off, ``signoff run --only timing`` on this layout passed every timing check with +27.0 ps of setup and +9.6 ps of hold, and ``--only placement,macros,grid,routing,antenna`` passed too (antenna is not applicable on this kit).
