Ref 01: clock tree, routing and GDS of the reference partition
==============================================================

The placed reference partition met setup at SS by 34.3 ps and hold by 28.2 ps with ideal clocks. We took it through ``make cts-pimc_ref``, ``make route-pimc_ref`` and ``make final-pimc_ref`` with the lane's stages and settings unchanged, and each stage was judged before the next began. From placement to GDS it took about five minutes on four threads.

The tree held the five memory clocks off the register tree and hung each of them on a leaf beside its pins, none of them behind a clock gate::

   [INFO CTS-0010]  Clock net "clk" has 2348 sinks.
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0901]  Latency 228.4 - 240.9 ps, skew 12.5 ps, largest slew at a register 38.2 ps, wire 3610 um
   Memory clock u_ring.g_bank\[4\].u_sram.u_mem from clkbuf_leaf_17_clk through clkbuf_memory_u_ring_g_bank_4_u_sram_u_mem
   [INFO RSZ-0032] Inserted 773 hold buffers.

Setup after the tree is +8.7 ps at SS, on ``scan_en`` into the clock gates of ``u_records``. The flow leaves the test controls free, so it times that input against the core clock, while sign-off holds it at 0 in func and times it on the 10 ns test clock in shift. Hold at FF is +10.0 ps, exactly the repair's margin. Global routing with 15% of each layer held back had no overflow. After the repair at global route one edge was over its adjusted capacity by one track, and the last incremental route cleared it::

   Total          1824701        253097           13.87%             0 /  0 /  0
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 1. Rerouting them with the nets around the congestion, in up to 3 passes.
   [WARNING GRT-1279] This global route stored no congestion markers.
   [INFO DRT-0199]   Number of violations = 0.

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
