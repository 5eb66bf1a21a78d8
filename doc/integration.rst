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
   * - ``LEVEL/LEVEL_{ss,tt,ff}_early.lib``, ``LEVEL/LEVEL_{ss,tt,ff}_late.lib``
     - mode func at one corner, with the early delays for hold or the late delays for setup and the checks in both (next section), for pimc_top, pimc_lane and pimc_ref
     - the routed level and its extraction, one session a level and corner, from the constraints without port drivers
   * - ``LEVEL/LEVEL.v``, ``LEVEL/LEVEL_{ss,tt,ff}.spef``
     - the routed netlist and parasitics of each level
     - ``results/6_final.v`` and ``6_final.spef``. The kit has one set of extraction rules, so the three corners' files are one extraction.
   * - ``pimc_lane/``, ``pimc_ref/``
     - GDS with the SRAMs' abstracts, LEF, and the supply-pieces LEF for IR analysis
     - the routed partition and the partition's own abstracts (``build/flow/LEVEL/abstract``)
   * - ``pimc_pll/``
     - LEF, Liberty at SS, TT and FF, the stub and the simulation model
     - ``views/``, ``rtl/pimc_pll.sv`` and ``tb/pimc_pll_model.sv``. These are the block's own stand-ins for the clocking team's views and must be replaced by theirs.
   * - ``sdc/``
     - ``pimc_top.func.sdc`` and ``pimc_top.shift.sdc`` with ``pimc_common.sdc``, and each mode as read on the routed top and written back (``*.written.sdc``)
     - the constraints as committed
   * - ``view_timing.txt``
     - every level's views against its routed layout at each corner (``make handoff-timing``)
     - the views above and the routed netlists and parasitics

In the GDS the filled cells carry their pins on datatype 251 of each metal, pin labels on datatype 2, obstructions on datatype 250 and the outline on 235/0. Both stand for layouts that come from outside the block: the memories' and the PLL's. The flow's merge draws the PLL's 5 um keep-out on layer 31/0 with its whole halo, so that box ran 3.69 um past the west edge and 2.6 um past the north edge of the die. The hand-off clips it to the die, and the GDS step of every level fails if any shape on any layer still lies outside the die's outline (235/0).

Timing views
------------

Every level has two Liberty views at each corner, written from its routed layout in a session with only that corner's libraries loaded, because a session with several corners gives the fast view the slow clock-to-output. The early view holds the early clock-to-output and is read for hold, the late view the late clock-to-output for setup, and both hold the same setup and hold checks. An integrator reads the pair of the corner at hand:

.. code-block:: tcl

   read_liberty -min build/handoff/pimc_top/pimc_top_ff_early.lib
   read_liberty -max build/handoff/pimc_top/pimc_top_ff_late.lib

.. list-table:: Which view is read for what
   :header-rows: 1

   * - check
     - corner
     - files (LEVEL is pimc_top, pimc_lane or pimc_ref)
   * - setup
     - SS and FF, as the specification asks, and TT where wanted
     - ``LEVEL_CORNER_late.lib`` with ``read_liberty -max``
   * - hold
     - SS and FF, and TT where wanted
     - ``LEVEL_CORNER_early.lib`` with ``read_liberty -min``

Every delay and check in these files carries the block's derates (0.95 early and 1.05 late on cells and nets, twice that on the SRAMs) and no uncertainty, so the integrator adds only the uncertainty of its own clocks. The views are written without the port drivers, for the same reason as the partitions' views of the layout flow (constraints page). They are made in three steps:

* The layout tool writes its view of the routed level. Its setup and hold checks carry the derates and agree with the same checks timed in that session within 0.41 ps (``make handoff`` prints the spread for each view), so they are kept. Its clock-to-output tables leave the derates out, which is 5% of every delay, and they take the wire inside the block up to an output pin as a lumped load without its resistance. The lane's stat_init_busy, whose pin lies at the end of a long wire, is the largest case.
* Each port is therefore timed once more in the same session, with the derates, from a clock of our own on its clock pin: every output at clock transitions of 0, 40 and 160 ps and loads of 1, 5, 10 and 20 fF, and every input at data transitions of 0 to 160 ps. Each clock-to-output table of the view and its output transition are replaced by the measured ones, and the output pin then carries no capacitance of its own, since the measured delays already hold the wire inside the block.
* The core clock starts at the PLL's output inside the block, so the layout tool's view of the top has no arc at all for the basis and uplink ports. Those ports get the measured checks and clock-to-output as new groups related to ``core_clk_out``, and the integrator defines the core clock on that pin of the block.

The layout tool's view also gives pclk, ref_clk and each partition's clk their clock tree delays, which the checks and delays above already hold. A timer that adds them for an ideal clock counts the tree twice (on the top of top-07 at SS that hid 720 ps of APB input hold), so the hand-off's views leave them out. The partitions' views of the layout flow (``build/flow/LEVEL/abstract/LEVEL_CORNER.lib``), which the top's layout and sign-off read, keep them and are left as they are, because changing them would mean laying out the top again.

``make handoff-timing`` compares every level's views with its routed layout at each corner. sta times every port of the level, on the routed netlist and parasitics (the top with the partitions as the layout flow's views), and again on the level's two views as one cell, read with ``-min`` and ``-max``. Each port is launched or captured at its clock's pin with no delay and no uncertainty, every input of both sides takes the same 20 ps ramp at its pin, and every output drives 5 fF. The ports compared are the basis, uplink and APB ports of the top and every port of a partition but its clock, scan and test pins. The comparison fails where a view hides setup or hold by more than 2 ps: an input setup or hold, or a late clock-to-output, below the layout's, or an early clock-to-output above it, or a port that the layout times and the view does not. The 2 ps cover the linear interpolation between the measured points of the tables (the 20 ps ramp on a clock pin lies between the points at 0 and 40 ps) and the difference between the two sessions' delay calculation, and the views come within 0.7 ps of the layouts. ``HANDOFF_VIEWS_CHECK=DIR`` compares the views in DIR instead, with one file a corner as release 1.0 had.

The table gives the most that any view hides. Release 1.0's views are compared on the layouts of the release run rel-1.0 (commit 84c7bf4), from ``make handoff-timing HANDOFF_VIEWS_CHECK=DIR`` on a copy of them with ``HANDOFF_ALLOW_STALE=1``, and the new views on the layouts of release 1.3 (commit f96df30), from ``make handoff-timing`` on a build whose routed netlists equal the release run's (``build/handoff/view_timing.txt``, which the manifest lists).

.. list-table:: Most setup and hold hidden by a view, against the routed layout (ps)
   :header-rows: 1

   * - level
     - corner
     - release 1.0, setup
     - release 1.0, hold
     - new views, setup
     - new views, hold
   * - pimc_top
     - SS
     - 71.4
     - 97.2
     - 0.6
     - 0.1
   * - pimc_top
     - TT
     - 51.2
     - 69.5
     - 0.3
     - 0.1
   * - pimc_top
     - FF
     - 54.5
     - 39.3
     - 0.2
     - 0.1
   * - pimc_lane
     - SS
     - 24.3
     - 23.0
     - 0.0
     - 0.2
   * - pimc_lane
     - TT
     - 18.5
     - 17.6
     - 0.5
     - 0.2
   * - pimc_lane
     - FF
     - 15.1
     - 14.3
     - 0.7
     - 0.0
   * - pimc_ref
     - SS
     - 24.0
     - 21.4
     - 0.0
     - 0.2
   * - pimc_ref
     - TT
     - 17.6
     - 15.8
     - 0.5
     - 0.1
   * - pimc_ref
     - FF
     - 14.1
     - 12.9
     - 0.7
     - 0.1

Release 1.0's views failed at every level and corner. The top's SS and TT views carried only the late clock-to-output of the core ports, whose early one was then up to 97.2 ps long at SS, and its FF view only the early one, whose late one was up to 54.5 ps short. Its scalar input checks ignored the input transition and asked up to 8.4 ps too little setup at SS. Its APB clock-to-output was up to 71.4 ps short (late) and 67.6 ps long (early) at SS, and every partition output was off by about 5% of its delay, because the layout tool's clock-to-output carries no derates.

The partitions' views of release 1.0 are the layout flow's own, which the top's layout and sign-off still read. At a partition's outputs the top's sign-off therefore counts the late clock-to-output up to 24.3 ps short and the early one up to 23.0 ps long at SS, and up to 15.1 and 14.3 ps at FF (all on the lane's stat_init_busy, with 12.4 and 12.0 ps on ul_out_data at FF). Flat timing reads the partitions' netlists and parasitics instead of these views, so it is the check of the partition boundary.

The 1.0 notes also gave 22.8 ps of hidden APB input hold at SS. That figure came from the comparison, not from the view: the routed side drove pclk through a BUFx4 that its propagated tree counted, while the view side started an ideal clock at the pin, so the driver's delay showed up as missing hold and as extra setup. With the same ramp on both sides the APB checks of release 1.0's view agree within 0.2 ps of setup and ask more hold than the layout needs.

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

* At a core reset, ul_in_ready, basis_in_ready and ul_out_valid fall at once, also while the clock is stopped. core_clk_out runs on through a reset on rst_n and stops only while the PLL is unlocked. A neighbor's interface logic must therefore have a reset of its own and must not wait for an edge of core_clk_out to leave a transfer.
* At a loss of lock the PLL's relock resets the core, so the same holds, and core_clk_out stops until the PLL is locked again.
* After a core reset, a relock or a change of CTRL.ENABLE, CARRIER or ALIGN, the stream is disarmed. The basis generator must go on sending whole basis symbols, each starting with basis_in_first, because u_ref discards basis beats until such a marker. The UL neighbor can go on sending. Its beats pass through uncancelled until the stream arms again.

Forwarded clock edge (core_clk_out)
-----------------------------------

The port budgets (UL in 400 ps, UL out 450 ps, basis 550 ps) count from the edge of core_clk_out at its pin. core_clk_out is taken from the core clock tree, from the net one to three stages above the leaves of the 674 south-edge port registers that the routed repair chooses (constraints page, The tap), and shares its trunk with them, so a neighbor that launches and captures on it sees our budgets from that edge. On the layouts of release 1.3 (``make flat-timing``) the rising edge at the pin comes 688.9 to 783.4 ps after the PLL output at SS (736.1 ps in the middle), 11.0 ps after the south-edge registers' mean, and 7.0 ps before it at FF. The sign-off's parasitics read it 2.9 ps before the mean at SS (``make flat-timing-signoff``). Its window of 50 ps either side meets by 1.5 ps late and 23.5 ps early at SS with each register credited with the tree that it shares with the port, 14.6 and 8.9 ps on the sign-off's parasitics, and by 34.0 and 20.0 ps at FF (45.5 and 7.2 ps on the sign-off's). Timed from the pin, every south-edge bus meets its budget, with at least 90.2 ps of setup at SS (basis_in_data) and 33.3 ps of hold at FF (basis_in_data, on the sign-off's parasitics). In shift core_clk_out forwards test_clk with the same 50 ps before the mean.

core_clk_out runs on through a reset on rst_n and stops only while the PLL is unlocked, so the neighbors must not depend on it running.

Stream rules
------------

* A source holds valid and its data stable from the cycle it raises valid until the transfer.
* ul_in_ready is high for at most one cycle in every 48, so the UL neighbor must buffer at least the beats that arrive in one frame.
* The basis generator sends each basis symbol as 12 x PRBS beats that start with basis_in_first and carry the symbol number in basis_in_symbol. It may lead the uplink by up to one symbol (1,272 beats at 106 PRBs). basis_in_ready falls only when the ring would otherwise overwrite an entry that the uplink still needs.
* After a core reset, a PLL relock or a change of CTRL.ENABLE, CARRIER or ALIGN, the first uplink symbol passes through uncancelled and cancellation starts at the next uplink symbol whose basis symbol is in the ring.

Bring-up sequence
-----------------

1. Release presetn and write PLL_CFG (the reset value enables the PLL with a feedback divider of 10).
2. Write CARRIER, ALIGN, LAMBDA, P0, GATE and METER as needed, then CTRL with ENABLE and ADAPT_EN.
3. Wait for STATUS.PLL_LOCK, then release rst_n: the core loads these values and the lanes initialize every state word with this INIT_P0, and STATUS.CORE_READY rises.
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

The table gives the worst slack on each side of the boundary in func, setup at SS and hold at FF, on the layouts of release 1.3 (``make -j 2 review-boundary`` on a build whose routed netlists equal the release run's, with the sign-off's parasitics, ``build/review/boundary/table.txt``). Each side is timed in a session of its own for each corner, on the routed netlist and the sign-off's own parasitics, the top with the partitions as their views. A partition's figures equal its sign-off's worst for each group. A dash marks a check that the constraints do not make, such as the top's scan hold in func. The top's tightest hold at the boundary is on the lanes' UL outputs and on the reference partition's regressor bus, 16.3 and 26.0 ps, the paths that the routed repair pads to 15 ps on the layout's own extraction (run top-12).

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
     - 32.6
     - 286.7
     - 38.8
     - 95.7
   * - lane
     - UL out (ul_out_*)
     - out
     - 173.0
     - 424.2
     - 27.9
     - 16.3
   * - lane
     - regressor bus (rgr_*)
     - in
     - 30.7
     - 244.9
     - 29.1
     - 91.9
   * - lane
     - frame
     - in
     - 120.2
     - 425.0
     - 36.7
     - 106.9
   * - lane
     - configuration (cfg_*, rst_n)
     - in
     - 31.2
     - 378.0
     - 7.8
     - 81.7
   * - lane
     - status (stat_*)
     - out
     - 180.5
     - 544.7
     - 60.4
     - 53.0
   * - lane
     - scan (scan_in, scan_en, test_mode)
     - in
     - 154.2
     - 432.0
     - 14.0
     - \-
   * - lane
     - scan (scan_out)
     - out
     - 131.5
     - 174.3
     - 70.5
     - \-
   * - lane
     - clock (clk)
     - clock
     - \-
     - \-
     - \-
     - \-
   * - ref
     - basis in (basis_*)
     - in
     - 106.8
     - 425.0
     - 12.0
     - 84.7
   * - ref
     - basis credit (basis_credit)
     - out
     - 124.8
     - 527.5
     - 84.6
     - 111.6
   * - ref
     - admission (adm_req_*, adm_take)
     - in
     - 133.5
     - 247.3
     - 11.3
     - 164.2
   * - ref
     - admission (adm_ok, adm_pass)
     - out
     - 116.3
     - 189.8
     - 63.5
     - 211.4
   * - ref
     - frame
     - in
     - 156.2
     - 230.7
     - 24.8
     - 263.3
   * - ref
     - regressor bus (rgr_*)
     - out
     - 140.0
     - 498.8
     - 31.2
     - 26.0
   * - ref
     - configuration (cfg_*, rst_n)
     - in
     - 136.1
     - 480.5
     - 10.9
     - 105.2
   * - ref
     - status (stat_*)
     - out
     - 162.0
     - 678.5
     - 45.5
     - 43.4
   * - ref
     - scan (scan_in, scan_en, test_mode)
     - in
     - 155.6
     - 423.1
     - 9.0
     - \-
   * - ref
     - scan (scan_out)
     - out
     - 163.1
     - 203.7
     - 40.3
     - \-
   * - ref
     - clock (clk)
     - clock
     - \-
     - \-
     - \-
     - \-

The top's figures are the worst of the four lanes. In shift every group has over 4.7 ns of setup slack on both sides (the least is the top's 4.71 ns at SS on scan_in[16] into u_ref), and hold is that of func, since test_clk runs through the same tree.

Flat timing times the whole path from flop to flop across each boundary, once on the layout's own parasitics and once on the sign-off's (``make flat-timing`` and ``make flat-timing-signoff``, ``build/flat/MODE_CORNER/summary.txt`` and ``build/flat/signoff/MODE_CORNER/summary.txt``). On the layouts of release 1.3 the worst path into and out of each copy of a partition over all its ports is, on the sign-off's parasitics:

.. list-table:: Worst path across a partition's ports in flat timing on the sign-off's parasitics, release 1.3 (ps)
   :header-rows: 1

   * - copy
     - setup in, func SS
     - setup out, func SS
     - hold in, func FF
     - hold out, func FF
   * - u_lane0 to u_lane3
     - 209.9 (u_lane0, scan_in)
     - 428.7 (u_lane3, ul_out_valid)
     - 77.8 (u_lane0, configuration)
     - 15.6 (u_lane2, ul_out_data)
   * - u_ref
     - 223.0 (scan_in)
     - 197.6 (adm_ok)
     - 84.8 (basis_data)
     - 24.8 (rgr_data)

Every boundary meets in func and in shift. On the layout's own parasitics the same columns read 179.4, 403.4, 78.9 and 34.1 ps for the lanes and 173.5, 177.2, 72.2 and 41.6 ps for u_ref. The two extractions differ most in hold on the partitions' outputs, by 18.5 ps on the lanes and 16.8 ps on u_ref, because the sign-off's reads the top's long clock branches to the registers beside those outputs slower (run top-12). The tightest path in shift is scan_in[12] into u_lane3, at +6.1 ps of hold at FF, and core_clk_out's own has +26.4 ps of hold at SS against its 60 ps bound.

Power
-----

Power is taken from each level's sign-off on the sustained workload of the block's bench (test=workload, seed 1, mode func, TT). The top counts each copy of a partition with its own run's power and the PLL at 6.3 mW (9 mA at 0.7 V, from the PLL's interface figures).

.. list-table:: Power on the sustained workload
   :header-rows: 1

   * - level
     - power
     - run
   * - pimc_lane, each
     - 39.7 mW (lane_workload)
     - rel-1.3
   * - pimc_ref
     - 26.1 mW (ref_workload)
     - rel-1.3
   * - PLL (VDD_PLL)
     - 6.3 mW
     - the top's limits
   * - the top's own logic
     - 7.3 mW
     - rel-1.3
   * - block, total
     - 198.4 mW
     - rel-1.3 (4 x 39.66 + 26.14 + 6.3 + 7.27)

The static IR-drop budget is 3% of the core supply, 1% inside a partition and 2% in the top's grid, and 2% on the PLL's supply. A cell in a lane sees the lane's drop on top of the top's, 0.74% of 3% in the worst case.

.. list-table:: Static IR drop against its budget
   :header-rows: 1

   * - level
     - budget
     - measured
     - run
   * - pimc_lane, VDD / VSS
     - 1%
     - 0.29% (2.05 mV) / 0.30% (2.12 mV)
     - rel-1.3
   * - pimc_ref, VDD / VSS
     - 1%
     - 0.31% (2.15 mV) / 0.33% (2.28 mV)
     - rel-1.3
   * - top grid, VDD / VSS
     - 2%
     - 0.44% (3.07 mV) / 0.43% (3.04 mV)
     - rel-1.3
   * - PLL, VDD_PLL + VSS_PLL
     - 2%
     - 0.000% (0.000 mV each; the top's sign-off reads 0.009 mV)
     - rel-1.3, ``make check-pll-supply``

The core supply comes in through bumps on the top's M9 straps. Each rail has a 16 um pad every 48 um along every third of its M9 straps, 71 pads for VDD and 71 for VSS on 35 straps each (``flow/scripts/pdn_top_bumps.tcl``), and the sign-off's IR analysis feeds the grid at these pins, since ``signoff/pimc_top.toml`` names no other sources. The PLL is fed from VDD_PLL and VSS_PLL alone, through its own M9 straps over the north-west corner (x 9.308 to 10.908 um and 31.708 to 33.308 um, y 238.0 to 277.2 um), where its bumps land. They are never joined to the core grid.

Estimates and what was not run
------------------------------

* Every timing figure through an SRAM rests on its typical-only view with a 10% derate, and the top's own figures rest on the partitions' abstracts, so they are estimates until the memories get views at every corner.
* The PLL's views are our own stand-ins, and the 9 mA of the PLL is its interface figure, not a measurement.
* The top's IR figures see each partition as its supply pins and count each SRAM at 2 mW.
* The hand-off GDS has not been through DRC or LVS, and no view was checked at chip level. The views cover mode func only. Scan, reset and test ports are not compared with the routed layouts, and the top's presetn checks and the clock-to-output of its one scan output on pclk stay as the layout tool wrote them, without the derates.
* The SPEF files are the layout's own extraction, not the sign-off's.
