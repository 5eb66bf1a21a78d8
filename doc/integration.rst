Integration notes
=================

Dabchick-PIMC is placed once in the radio-unit SoC as one hard block, on the south side of the uplink FFT neighbor, with the DL basis generator beyond that neighbor. The block is 560 x 280 um. It holds four lanes and the reference partition as hardened partitions, the PLL as a black box in its north-west corner, and the top's own logic around them. This page gives what the chip's integrators need beside the ports and registers of the interface page.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff``. It first asks, with ``make -n`` on copies of the layout's content stamps, whether the routed database of each level is current against the checkout, and it stops with the level's name if one is stale or missing. It never lays anything out. The manifest (``MANIFEST`` and ``manifest.json``) gives each file's sha256, the commit and whether the tree had local changes, and the layout stage each file came from with the sha256 of that stage's stamp (``build/flow/LEVEL/stamps/STAGE.sha256``). ``HANDOFF_ALLOW_STALE=1`` builds a draft, which the manifest marks as not for release.

.. list-table::
   :header-rows: 1

   * - file
     - holds
     - made from
   * - ``pimc_top/pimc_top.gds``
     - the block with both partitions, the SRAMs' abstracts and the PLL's footprint
     - the layout's merged GDS, whose SRAM and PLL cells are empty, filled from the kit's fakeram_256x128 LEF and ``views/pimc_pll.lef``
   * - ``pimc_top/pimc_top.lef``
     - pins on their sides and layers, obstructions over the whole die on M1 to M7, the M8 straps as drawn, supply pins VDD, VSS, VDD_PLL and VSS_PLL on M9
     - the routed top, with the two abstracts of the layout tool merged
   * - ``pimc_top/pimc_top_{ss,tt,ff}.lib``
     - mode func, one corner in each session, from the constraints without port drivers
     - the routed top and its extraction
   * - ``LEVEL/LEVEL.v``, ``LEVEL/LEVEL_{ss,tt,ff}.spef``
     - the routed netlist and parasitics of each level
     - ``results/6_final.v`` and ``6_final.spef``. The kit has one set of extraction rules, so the three corners' files are one extraction.
   * - ``pimc_lane/``, ``pimc_ref/``
     - GDS with the SRAMs' abstracts, LEF, the supply-pieces LEF for IR analysis, Liberty at SS, TT and FF
     - the partitions' own abstracts (``build/flow/LEVEL/abstract``)
   * - ``pimc_pll/``
     - LEF, Liberty at SS, TT and FF, the stub and the simulation model
     - ``views/``, ``rtl/pimc_pll.sv`` and ``tb/pimc_pll_model.sv``. These are the block's own stand-ins for the clocking team's views and must be replaced by theirs.
   * - ``sdc/``
     - ``pimc_top.func.sdc`` and ``pimc_top.shift.sdc`` with ``pimc_common.sdc``, and each mode as read on the routed top and written back (``*.written.sdc``)
     - the constraints as committed

In the GDS the filled cells carry their pins on datatype 251 of each metal, pin labels on datatype 2, obstructions on datatype 250 and the outline on 235/0. Both stand for layouts that come from outside the block: the memories' and the PLL's. Note that the flow's merge also leaves the PLL's 5 um keep-out on layer 31/0, and that box runs 3.69 um past the west edge and 2.6 um past the north edge of the die.

The top's timing views
----------------------

The top's own timing view is written from the routed top, one corner in each session, because a session with several corners loaded gives the fast view the slow clock-to-output and so hides hold. It leaves out the port drivers for the same reason as the partitions' views (constraints page). Two more changes make it usable:

* The core clock starts at the PLL's output inside the block, so the layout tool's view has no arc at all for the basis and uplink ports. We time each of those ports once more from a clock on ``core_clk_out``, with the block's derates and no uncertainty, and add the results as setup, hold and clock-to-output arcs related to ``core_clk_out``. The integrator defines the core clock on that pin of the block. The SS and TT views carry the late clock-to-output and the FF view the early one, because hold binds at FF.
* The layout tool's view gives pclk and ref_clk their clock tree delays as well as checks that already hold them, and a timer then counts the tree twice. On the top of top-07 at SS that hid 720 ps of APB input hold. The hand-off view leaves the tree delays out.

``make handoff-timing`` checks the view against the routed top at each corner. It times every basis, uplink and APB port in sta on the routed netlist and parasitics, with the partitions as their views as in ``make flat-views``, and again on the view as one cell. Each port is launched or captured at its clock's pin with no delay and no uncertainty. The figures below come from ``make handoff-timing`` on the layouts of the release run rel-1.0 (commit 84c7bf4, runs/release-1.0.rst), and the file is ``build/handoff/pimc_top/view_timing.txt``, which the manifest lists. A positive difference on a setup or hold figure is a view that asks more than the layout needs, and a positive one on an early clock-to-output is a view that hides hold.

.. list-table:: View less routed top, range over the ports of each group (ps)
   :header-rows: 1

   * - ports
     - figure
     - SS
     - TT
     - FF
   * - basis and uplink inputs
     - setup
     - -10.1 to -3.1
     - -6.8 to -2.3
     - -4.1 to -1.4
   * - basis and uplink inputs
     - hold
     - +3.4 to +11.0
     - +2.1 to +5.8
     - +1.3 to +3.8
   * - basis and uplink outputs
     - clock-to-output, late
     - 0.0 to +0.1
     - 0.0 to +0.1
     - -54.5 to -28.5
   * - basis and uplink outputs
     - clock-to-output, early
     - +53.9 to +97.2
     - +37.3 to +69.5
     - -0.1 to +0.1
   * - APB inputs
     - setup
     - +21.2 to +29.6
     - +12.3 to +18.2
     - +8.2 to +12.4
   * - APB inputs
     - hold
     - -22.8 to -5.9
     - -13.4 to -1.2
     - -8.6 to +0.2
   * - APB outputs
     - clock-to-output, late
     - -94.8 to -88.9
     - -64.7 to -61.3
     - -49.3 to -46.6
   * - APB outputs
     - clock-to-output, early
     - +41.1 to +46.4
     - +34.1 to +37.2
     - +28.9 to +31.3

The core ports agree within 11 ps where each corner's view is meant to bind: setup and the late clock-to-output at SS, hold and the early clock-to-output at FF. The view's input setup is up to 10.1 ps short at SS, so a neighbor should keep that much in hand. The other clock-to-output of each view is off by up to 97 ps, so a neighbor must check its hold against the FF view and its setup against the SS view, and the SS view's early clock-to-output hides hold by that much if it is used for hold.

The APB figures are still off after the tree delays are left out. The view asks up to 30 ps more setup than the layout needs but hides up to 22.8 ps of input hold at SS (8.6 ps at FF), and its late clock-to-output is up to 95 ps short at SS while its early one is up to 46 ps long (31 ps at FF). On a bus that changes more than 1 ns after the pclk edge at FF this hides no real miss, but the APB master's timing should be closed on the routed netlist and parasitics rather than on the view until the view's own tree handling is understood.

Clocks and the neighbors
------------------------

The core clock is made inside the block by u_pll from ref_clk (100 MHz on the north edge). The UL neighbor and the basis generator must launch and capture the south-edge buses on core_clk_out, the forwarded core clock at the east end of the south edge, because no other clock of theirs has a known phase to ours. APB runs on pclk (125 MHz) and is asynchronous to the core. In mode shift test_clk (100 MHz) replaces all three clocks and the PLL is bypassed.

.. list-table:: South pins, west to east
   :header-rows: 1

   * - under
     - pins
   * - u_ref
     - basis_in_data[127:0], basis_in_first, basis_in_symbol, basis_in_valid, basis_in_ready
   * - lane k
     - ul_in_data and ul_out_data of antenna 2k (32 bits each) in the west half, then those of antenna 2k+1 in the east half
   * - the east column
     - ul_in_valid, ul_in_ready, ul_in_symbol, ul_in_prb, ul_out_valid, ul_out_ready, ul_out_symbol, ul_out_prb, core_clk_out

The APB, reset, test and scan pins are on the east edge and ref_clk on the north edge above the PLL.

What the neighbors must do:

* At a core reset, ul_in_ready, basis_in_ready and ul_out_valid fall at once, also while the clock is stopped, and core_clk_out stops while the core reset holds the root gate closed. A neighbor's interface logic must therefore have a reset of its own and must not wait for an edge of core_clk_out to leave a transfer.
* At a loss of lock the PLL's relock resets the core, so the same holds, and core_clk_out stops until the PLL is locked again.
* After a core reset, a relock or a change of CTRL.ENABLE, CARRIER or ALIGN, the stream is disarmed. The basis generator must go on sending whole basis symbols, each starting with basis_in_first, because u_ref discards basis beats until such a marker. The UL neighbor can go on sending. Its beats pass through uncancelled until the stream arms again.

Forwarded clock edge (core_clk_out)
-----------------------------------

The port budgets (UL in 400 ps, UL out 450 ps, basis 550 ps) count from the edge of core_clk_out at its pin. core_clk_out is taken from the core clock tree and shares its trunk with the 674 south-edge port registers, so a neighbor that launches and captures on it sees our budgets from that edge. On the layouts of the release run (rel-1.0, commit 84c7bf4), the rising edge at the pin comes 700.3 to 802.4 ps after the PLL output at SS (751.3 ps in the middle), within 1 ps of where it stood on close-01's layout, where it lay 32.1 ps after the south-edge registers' mean at SS and 18.5 ps at FF (flat-07). The forwarded clock's window therefore misses by 17.9 ps in func at SS, which is an open item (its pending row gives the reason), and meets in shift at SS by 7.0 ps. Timed from the pin, every south-edge bus meets its budget, with at least 79.0 ps of setup at SS (basis_in_data) and 47.4 ps of hold on the forwarded edge. A late edge gives a neighbor a little more setup and a little less hold than the mean would.

core_clk_out stops while the PLL is unlocked and while the core reset holds the root gate closed, so the neighbors must not depend on it running.

Stream rules
------------

* A source holds valid and its data stable from the cycle it raises valid until the transfer.
* ul_in_ready is high for at most one cycle in every 48, so the UL neighbor must buffer at least the beats that arrive in one frame.
* The basis generator sends each basis symbol as 12 x PRBS beats that start with basis_in_first and carry the symbol number in basis_in_symbol. It may lead the uplink by up to one symbol (1,272 beats at 106 PRBs). basis_in_ready falls only when the ring would otherwise overwrite an entry that the uplink still needs.
* After a core reset, a PLL relock or a change of CTRL.ENABLE, CARRIER or ALIGN, the first uplink symbol passes through uncancelled and cancellation starts at the next uplink symbol whose basis symbol is in the ring.

Bring-up sequence
-----------------

1. Release presetn and write PLL_CFG (the reset value enables the PLL with a feedback divider of 10).
2. Wait for STATUS.PLL_LOCK, then release rst_n. The core requests its configuration, the lanes initialize every state word, and STATUS.CORE_READY rises.
3. Write CARRIER, ALIGN, LAMBDA, P0, GATE and METER as needed, then CTRL with ENABLE and ADAPT_EN.
4. Wait for STATUS.INIT_BUSY to fall, and start both streams.

Partition budgets
-----------------

Every partition port is registered next to its pin, and the top puts its own register on the other side, so a path across the boundary is one flop, one stretch of wire and one flop. Every port group of both partitions has the same budget, counted from the partition's register nearest the mean clock arrival (``constraints/pimc_lane.*.sdc``, ``pimc_ref.*.sdc``):

.. list-table:: Budgets of every port of pimc_lane and pimc_ref (ps)
   :header-rows: 1

   * - mode
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - left inside the partition
   * - func
     - core_clk, 1000 ps
     - 600, -10
     - 600, -30
     - 370
   * - shift
     - test_clk, 10 ns
     - 4000, -10
     - 4000, -30
     - 5700

The top's 600 ps is twice the longest stretch that the floorplan gives it. The UL data rise from the south pins straight into the lane above them. The regressor bus has a register at each lane pitch (102.8 um, 98.496 um of lane and a 4.32 um channel), and frame and the UL tags travel with it. The configuration and status registers stand in the regions just above each partition's north pins, and the scan ports' flops sit in the east column and the strip. The longest of these, a lane pitch of the bus, is a flop, up to three buffers and 30 ps of skew, about 300 ps at SS (constraints page). The hold figures follow from the top's flop clock-to-output of about 28 ps at FF against 30 ps of skew between the levels.

The table gives the worst slack on each side of the boundary in func, setup at SS and hold at FF, on the layouts of the release run rel-1.0. Each side was timed by a scratch script (not kept) in a session of its own for each corner, on the routed netlist and the sign-off's own parasitics of that run, the top with the partitions as their views, and the sessions' worst figures equal the sign-offs' (lane +33.9 ps setup at SS and +9.9 ps hold at FF, top +17.7 and +5.9 ps). A dash marks a check that the constraints do not make, such as the top's scan hold in func. The top's hold on the lanes' UL outputs and on the reference partition's regressor bus has come down to 5.9 and 10.9 ps since run top-10, whose hold repair no longer pads ends that already meet its margin.

.. list-table:: Worst slack at the partition boundary in func (ps)
   :header-rows: 1

   * - partition
     - ports
     - direction
     - partition, setup SS
     - top, setup SS
     - partition, hold FF
     - top, hold FF
   * - lane
     - UL in (ul_in_*)
     - in
     - 80.0
     - 327.6
     - 16.3
     - 94.6
   * - lane
     - UL out (ul_out_*)
     - out
     - 167.1
     - 435.1
     - 37.6
     - 5.9
   * - lane
     - regressor bus (rgr_*)
     - in
     - 97.8
     - 212.3
     - 13.0
     - 89.9
   * - lane
     - frame
     - in
     - 170.6
     - 432.7
     - 15.6
     - 97.1
   * - lane
     - configuration (cfg_*, rst_n)
     - in
     - 63.7
     - 415.7
     - 12.4
     - 79.3
   * - lane
     - status (stat_*)
     - out
     - 123.2
     - 389.7
     - 94.5
     - 115.7
   * - lane
     - scan (scan_in, scan_en, test_mode)
     - in
     - 143.4
     - 511.8
     - 17.4
     - \-
   * - lane
     - scan (scan_out)
     - out
     - 138.4
     - 170.6
     - 65.1
     - \-
   * - ref
     - basis in (basis_*)
     - in
     - 106.8
     - 290.7
     - 12.0
     - 83.8
   * - ref
     - basis credit (basis_credit)
     - out
     - 124.8
     - 328.9
     - 84.6
     - 205.6
   * - ref
     - admission (adm_req_*, adm_take)
     - in
     - 133.5
     - 217.5
     - 11.3
     - 174.0
   * - ref
     - admission (adm_ok, adm_pass)
     - out
     - 116.3
     - 313.7
     - 63.5
     - 190.0
   * - ref
     - frame
     - in
     - 156.2
     - 310.9
     - 24.8
     - 232.8
   * - ref
     - regressor bus (rgr_*)
     - out
     - 140.0
     - 476.3
     - 31.2
     - 10.9
   * - ref
     - configuration (cfg_*, rst_n)
     - in
     - 136.1
     - 483.5
     - 10.9
     - 93.2
   * - ref
     - status (stat_*)
     - out
     - 162.0
     - 668.1
     - 45.5
     - 50.9
   * - ref
     - scan (scan_in, scan_en, test_mode)
     - in
     - 155.6
     - 406.1
     - 9.0
     - \-
   * - ref
     - scan (scan_out)
     - out
     - 163.1
     - 172.1
     - 40.3
     - \-

The top's figures are the worst of the four lanes. In shift every group has over 4.8 ns of setup slack on both sides, and hold is that of func, since test_clk runs through the same tree.

Flat timing times the whole path from flop to flop across each boundary, on the layout's own extraction. On the release run's layouts (``make flat-timing`` in rel-1.0, ``build/flat/MODE_CORNER/summary.txt``) the worst path into and out of each copy of a partition over all its ports is:

.. list-table:: Worst path across a partition's ports in flat timing, run rel-1.0 (ps)
   :header-rows: 1

   * - copy
     - setup in, func SS
     - setup out, func SS
     - hold in, func FF
     - hold out, func FF
   * - u_lane0 to u_lane3
     - 210.9 (u_lane2, regressor bus)
     - 374.1 (u_lane1, stat_init_busy)
     - 78.9 (u_lane1, configuration)
     - 18.9 (u_lane2, ul_out_data)
   * - u_ref
     - 159.2 (scan_in into the basis register)
     - 284.3 (adm_pass)
     - 75.2 (basis_data)
     - 22.7 (rgr_data)

Every boundary meets in func and in shift. The tightest in shift is scan_in[15] into u_lane3, at +4.4 ps of hold at FF (it missed by 19.1 ps in run flat-03). Flat timing reads the lanes' UL outputs 13.6 ps better in hold than the top's sign-off (19.5 against 5.9 ps on u_lane1's ul_out_data[4]), because it reads the layout's own extraction, which leaves out the via resistances that the sign-off's extraction counts (run top-10).

Power
-----

Power is taken from each level's sign-off on the sustained workload of the block's bench (test=workload, seed 1, mode func, TT). The top counts each copy of a partition with its own run's power and the PLL at 6.3 mW (9 mA at 0.7 V, from the PLL's interface figures).

.. list-table:: Power on the sustained workload
   :header-rows: 1

   * - level
     - power
     - run
   * - pimc_lane, each
     - 39.8 mW (lane_workload)
     - rel-1.0
   * - pimc_ref
     - 26.1 mW (ref_workload)
     - rel-1.0
   * - PLL (VDD_PLL)
     - 6.3 mW
     - the top's limits
   * - the top's own logic
     - 7.0 mW
     - rel-1.0
   * - block, total
     - 198.8 mW
     - rel-1.0 (4 x 39.83 + 26.14 + 6.3 + 7.0)

The static IR-drop budget is 3% of the core supply, 1% inside a partition and 2% in the top's grid, and 2% on the PLL's supply. A cell in a lane sees the lane's drop on top of the top's, 0.88% of 3% in the worst case.

.. list-table:: Static IR drop against its budget
   :header-rows: 1

   * - level
     - budget
     - measured
     - run
   * - pimc_lane, VDD / VSS
     - 1%
     - 0.34% (2.37 mV) / 0.42% (2.93 mV)
     - rel-1.0
   * - pimc_ref, VDD / VSS
     - 1%
     - 0.31% (2.15 mV) / 0.33% (2.28 mV)
     - rel-1.0
   * - top grid, VDD / VSS
     - 2%
     - 0.46% (3.24 mV) / 0.42% (2.93 mV)
     - rel-1.0
   * - PLL, VDD_PLL + VSS_PLL
     - 2%
     - 0.000% (0.000 mV each)
     - rel-1.0, ``make check-pll-supply``

The core supply comes in through bumps on the top's M9 straps. Each rail has a 16 um pad every 48 um along every third of its M9 straps, 71 pads for VDD and 71 for VSS on 35 straps each (``flow/scripts/pdn_top_bumps.tcl``), and the sign-off's IR analysis feeds the grid at these pins, since ``signoff/pimc_top.toml`` names no other sources. The PLL is fed from VDD_PLL and VSS_PLL alone, through its own M9 straps over the north-west corner (x 9.308 to 10.908 um and 31.708 to 33.308 um, y 238.0 to 277.2 um), where its bumps land. They are never joined to the core grid.

Estimates and what was not run
------------------------------

* Every timing figure through an SRAM rests on its typical-only view with a 10% derate, and the top's own figures rest on the partitions' abstracts, so they are estimates until the memories get views at every corner.
* The PLL's views are our own stand-ins, and the 9 mA of the PLL is its interface figure, not a measurement.
* The top's IR figures see each partition as its supply pins and count each SRAM at 2 mW.
* The hand-off and the view comparison above were made on the layouts of the release run rel-1.0 (``make handoff`` and ``make handoff-timing`` in its clean checkout of commit 84c7bf4).
* The hand-off GDS has not been through DRC or LVS, and no view was checked at chip level. The top's Liberty covers mode func only, and scan, reset and test ports are not compared with the routed top.
* The SPEF files are the layout's own extraction, not the sign-off's.
