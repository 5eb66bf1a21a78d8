Floorplan
=========

The die is a 2:1 rectangle, 560 x 280 um, with its long side south. From south to north it holds a strip of the top's own logic along the whole south edge, a row of five hardened partitions (u_ref, then u_lane0 to u_lane3 from west to east), and a north channel for the clock trunk and the configuration. The PLL sits in the north-west corner above u_ref, and the east column beside u_lane3 holds the APB registers, the meter and the scan ports. The clock and reset logic sits in the middle of the north channel. Every position is computed by the flow's scripts from the sizes of the blocks and the numbers below, so a new synthesis moves the blocks without any edit.

.. figure:: images/pimc_top_placed.png
   :width: 100%

   The top after detailed placement, run top-03 (``make place-pimc_top picture-pimc_top``).

Data flow and placement
-----------------------

The floorplan follows the two streams that cross the south edge. The basis bus enters at the west end, straight into u_ref above it, and u_ref's regressor bus leaves at the east end of u_ref's south edge into the strip. The strip carries one registered copy of the bus east, with a register and a tap at each lane pitch, so the bus takes 135 of about 690 horizontal tracks on M4 and M6 in the 18.9 um strip. Each antenna's 32 UL in and 32 UL out pins lie under its own lane, so a beat rises from the pins through the top's port registers into the lane above without running along the strip. The handshakes and tags are at the east end, beside the admission and output control, and ``core_clk_out`` is the last pin to the east.

The clock root is the PLL output in the north-west corner. Its trunk runs east in the north channel to the partitions' ``clk`` pins, which sit in the middle of their north edges beside the configuration pins.

The core reset leaves one synchronizer in the north channel, and each far group of its loads gets a buffer of its own at the synchronizer after global placement (``flow/scripts/top_reset_nets.tcl``), so that every branch runs its own straight way. The APB and reference trees get a delay line behind their test muxes that brings them within 220 and 170 ps of the core tree's mean in shift on global routes (``lead_ps``), and about 240 and 200 ps before it at SS after extraction (run top-13), and the top's four chains pass the core, reference and APB flops in that order along rows of the strip and the channels (run top-05).

The top's supply grid has its pins on M9 as bump pads, one 16 um pad for each rail every 48 um on every third M9 strap, and the PLL's own supplies have pads on the PLL's straps.

.. list-table:: Regions of the top (um, from ``reports/outline.txt`` and the macro placement log of ``make floorplan-pimc_top``)
   :header-rows: 1

   * - region
     - x
     - y
     - holds
   * - south strip
     - 1.08 to 558.90
     - 1.08 to 19.98
     - port registers, admission, output buffer slices, meters, regressor bus
   * - u_ref
     - 1.296 to 85.752
     - 21.60 to 231.66
     - reference partition
   * - u_lane0 to u_lane3
     - from 90.288, each 98.496 wide, 4.32 apart
     - 21.60 to 268.38
     - RLS lanes
   * - u_pll
     - 1.308 to 41.308
     - 237.60 to 277.60
     - PLL, with a 5 um keep-out
   * - north channel
     - 1.08 to 558.90
     - 268.38 to 278.91
     - clock trunk, configuration and status
   * - east column
     - 501.55 to 558.90
     - 1.08 to 278.91
     - APB registers, meter, scan ports

A few groups of the top's cells are held in regions of their own. Each region is a fence, so it spans no more than its cells need and leaves the rest of its channel to other cells.

.. list-table:: Placement regions of the top (um, from the macro placement log of ``make floorplan-pimc_top``)
   :header-rows: 1

   * - region
     - x
     - y
     - holds
   * - above u_ref
     - 46.30 to 71.30
     - 232.74 to 244.74
     - the 55 registers at u_ref's north pins, east of the PLL's keep-out
   * - above each lane
     - the span of the lane's north pins, 2 um either side (90.83 to 139.98 for u_lane0, then 102.816 further east for each lane)
     - 269.46 to 272.70
     - the 40 registers at the lane's north pins
   * - clocking
     - 249.99 to 295.46
     - 269.46 to 278.91
     - u_clocking without the APB and reference resets, between the pin registers of u_lane1 and u_lane2
   * - meter
     - 502.63 to 558.90
     - 1.08 to 46.08
     - u_meter, in the south-east corner of the east column
   * - sequencer
     - 398.74 to 438.74
     - 1.08 to 19.98
     - u_init, in the strip beside the admission control
   * - ref_config
     - 296.46 to 345.61
     - 272.70 to 278.91
     - u_ref's 54 first configuration registers, above the pin registers of u_lane2 and about halfway from the registers block to u_ref

The channels between partitions are 4.32 um wide, under the limit of 12 um. Rows stop 2.16 um from each block on every side, so these channels hold no cells, and the cells along the strip's north edge and the north channel's south edge stay 2.16 um from the partitions' pins and the top's logic stays in the strip, the north channel and the east column, where its rails reach the grid. The blocks stand on a 0.432 um grid in x, a common multiple of the site width and the M5 pitch, and on a 2.16 um grid in y, a multiple of the row height and the M4 pitch, so every partition pin lies on a track of the top. The PLL stands 0.012 um east of that grid, because its view draws the M5 reference pin halfway between two of the top's M5 tracks, and the router found no access to it there.

Outlines
--------

A partition's height comes from the top, and its width from its cell area. The lane's die must end below the north channel, and u_ref's must end 5 um below the PLL, so with a die height of 280 um the lane gets 906 rows (244.62 um) and u_ref 770 rows (207.9 um) of core. The core area is the cell area of the netlist, with the area that the scan flops add, grown by 10% for the clock tree and repair, plus the memories, over the utilization target. For the lane that is ((5,984.7 + 466.9) x 1.10 + 5,617.9) / 0.54 = 23,546 um2, and 96.336 um of width after rounding up to four sites.

.. list-table:: Partition outlines (``make floorplan-LEVEL``, ``reports/outline.txt``)
   :header-rows: 1

   * - level
     - cells (um2)
     - scan (um2)
     - memories (um2)
     - target
     - core (um)
     - die (um)
   * - pimc_lane
     - 5,984.7
     - 466.9
     - 5,617.9 (4)
     - 54%
     - 96.336 x 244.62
     - 98.496 x 246.78
   * - pimc_ref
     - 1,514.2
     - 172.7
     - 7,022.4 (5)
     - 52%
     - 82.296 x 207.90
     - 84.456 x 210.06

The top's width is set by the die's 2:1 shape. The five partitions and their channels take 500.3 um, so the east column is 57.3 um wide, well above the 20 um that the floorplan script demands.

The outlines are frozen with the RTL (see the specification). From the frozen cell areas the lane's core is 96.336 x 244.62 um (23,566 um2) in a die of 98.496 x 246.78 um, the reference partition's core 82.296 x 207.90 um (17,109 um2) in a die of 84.456 x 210.06 um, and the top's die 560 x 280 um (156,800 um2), which the top's sign-off holds as a goal. The reference partition's netlist at the freeze (1,514.2 um2 of cells and 172.7 um2 of scan) rounds to the same 82.296 um as before, so no outline moved. The ring's request freeing (design review R25 and R26) came after the freeze and brought the partition to 1,559.0 um2 of cells and 175.8 um2 of scan, which would round to a core 82.728 um wide. The partition keeps the frozen core instead (``PIMC_CORE_WIDTH``), at 52.6% utilization after routing.

Memories
--------

The memory (fakeram_256x128, 16.72 x 84 um) has all its pins on one long edge, on M4. A lane holds its four memories in two columns of two along its west and east edges. The west column is mirrored (MY), so that both columns face the datapath in the middle, where the state registers can sit beside the memory pins. The columns are centred in height, which leaves bands of about 36 um at the south edge for the input and output registers and at the north edge for the configuration. The lower two memories have their origins on the 2.16 um grid (y 36.72 um). The upper two sit at y 122.88 um, which is off that grid but a multiple of the 0.048 um M4 pitch, so their M4 pins are still on tracks (``results/6_final.def`` of ``make final-pimc_lane``).

u_ref holds five memories. The two edge columns take two each, and the fifth stands in a middle column (R0), with logic on both of its sides.

.. figure:: images/pimc_lane_placed.png
   :width: 40%

   A lane after detailed placement (``make place-pimc_lane picture-pimc_lane``).

.. figure:: images/pimc_ref_placed.png
   :width: 40%

   The reference partition after detailed placement (``make place-pimc_ref picture-pimc_ref``).

Pins
----

Partition pins on the north and south edges are on M5, and the top's east-edge pins on M4. Pins of one group are spread evenly over their span, on the tracks of their layer.

.. list-table:: Pin order, west to east on the south and north edges, south to north on the east edge
   :header-rows: 1

   * - level
     - edge
     - order
   * - top
     - south, under u_ref
     - basis_in_data[127:0], basis_in_first, basis_in_symbol, basis_in_valid, basis_in_ready
   * - top
     - south, under lane k
     - ul_in_data and ul_out_data of antenna 2k (32 bits each) in the west half, then those of antenna 2k+1 in the east half
   * - top
     - south, under the east column
     - ul_in_valid, ul_in_ready, ul_in_symbol, ul_in_prb, ul_out_valid, ul_out_ready, ul_out_symbol, ul_out_prb, core_clk_out
   * - top
     - east
     - apb_*, pclk, presetn, rst_n, test_clk, test_mode, scan_en, scan_in[22:0], scan_out[22:0]
   * - top
     - north
     - ref_clk, straight above the PLL's reference pin
   * - pimc_lane
     - south
     - ul_in_data[31:0], ul_out_data[31:0], frame, ul_in_valid, ul_in_symbol, ul_in_prb, rgr_valid, rgr_adapt, rgr_shift, rgr_data[127:0], ul_out_valid, ul_out_symbol, ul_out_prb, ul_in_data[63:32], ul_out_data[63:32]
   * - pimc_ref
     - south
     - basis_* in the west 40%, frame and adm_* next, rgr_* in the east 47%
   * - both partitions
     - north
     - cfg_*, stat_*, rst_n in the west half, clk in the middle, test_mode, scan_en, scan_in, scan_out in the east half

Power grid
----------

Each partition has rails on M1 and M2 along its rows (0.018 um, every 0.54 um), straps on M5 (0.12 um pairs every 4.32 um) and on M6 (0.288 um pairs every 8.64 um), and its pins on the M6 straps. The M5 straps also run over the memories and join their M4 supply pins.

The top's straps are on M7, M8 and M9. M7 straps (0.544 um pairs every 8 um) run north to south over the whole die, beside the top's signals, and take the rails of the top's rows and the partitions' M6 straps. M8 straps (1.6 um pairs every 8 um) cross them, and M9 straps (1.6 um pairs every 16 um) cross the M8 straps and carry the pins for the bumps. The M7 straps stay under 640 nm in width because a wider M7 shape across its direction breaks M7.W.2. An earlier grid joined the rails and the M6 straps to M9 in one via stack, whose M7 landing took the 1.6 um width of the M9 strap, and whose V6 cuts stood 34 nm apart against the 45 nm of V6.S.1-2-3 (run top-06). The V6 arrays now stand on a 78 by 80 nm pitch. The rails meet each M7 strap in a via stack of two cuts a layer (V2 to V4 and V6, with the one V5 cut that the via rule gives). With seven, as wide as the strap, the stacks' landings on M3 to M6 took every M3 and most M5 tracks of the gcell columns under the straps, which held the top's last tracks of global-route overflow (run top-12). The single V5 cut was already most of a stack's resistance.

The IR analysis of the top sees a partition only as its pins, and feeds the partition's whole current into the middle of each pin shape. With whole M6 straps, each strap's current entered at one point, up to 8 um from the top's nearest via stack, and the drop read 2.4% at the middle of the lanes (run top-06), against the lane's own 0.4% (run lane-06). The drop followed the distance from that point to the nearest M9 strap of the net, from 5.2 mV at 1.5 um to 17.0 mV at 7.7 um. The partitions' views for sign-off therefore give each M6 supply strap in pieces, one for each M5 strap of its net that crosses it (``abstract/NAME_supply_pieces.lef``, written by ``flow/scripts/finish_abstract.tcl``). The current then enters where the partition's own grid feeds the strap. The layout reads the whole straps, since the grid generator cuts its via arrays at the ends of pin shapes.

The PLL is fed from VDD_PLL and VSS_PLL alone. Its supply pins are its own M9 straps, and the top has pins of these two nets on them, where the PLL's bumps land. The core grid keeps 5 um away from the PLL, and no net of the core grid touches it. The PLL's keep-out is a placement blockage with no rows, and a routing blockage on M1 to M9 covers the PLL up to 0.25 um from its edge, where the router reaches its pins.

Scan chains
-----------

Every flop is a scan flop. The flow replaces each DFFHQN by the SDFH of the same drive after the floorplan, and puts a mux (AO22 with one shared inverted scan_en) in front of each asynchronous-reset flop, which has no scan twin. After a first global placement the chains are stitched by location. A level's chains are its scan_in ports that drive nothing yet, which at the top are the ports that the partitions leave free, so a change of the scan buses in the package needs no change of the flow. Each chain takes an equal share of the flops in a band from west to east, and snakes through columns 6 um wide from the north edge. A synchronizer's first stage is always followed by its second stage in the chain, so no chain ends on a first stage. scan_en is buffered by the placement's repair like any other net of high fanout. In the placed lane its tree has 1,123 nets with at most 64 loads each (``make check-floorplan-pimc_lane``), and at the top 366 nets with at most 50 loads each reach 6,841 scan enables (``make check-floorplan-pimc_top``). At the top the layout also times scan_en, against the shift budget given in the constraints page.

.. list-table:: Scan chains (``make place-LEVEL``, ``reports/scan_chains.txt``)
   :header-rows: 1

   * - level
     - flops
     - chains
     - flops a chain
     - ports
   * - pimc_lane
     - 6,404
     - 4
     - 1,601
     - scan_in[3:0], top 4k to 4k+3
   * - pimc_ref
     - 2,347
     - 3
     - 782 to 783
     - scan_in[2:0], top 16 to 18
   * - pimc_top
     - 6,807
     - 4
     - 1,701 to 1,702
     - scan_in[22:19]

The top's own flops take four chains (TOP_SCAN_CHAINS = 4 in the package), so the top has 23 scan ports.

Placement settings
------------------

Global placement is timing-driven and routability-driven, at a target density of 0.62 in the partitions and 0.55 at the top. The partitions' targets lie above their utilization, because the memories' area is not free, so the cells of a lane fill 6,868 of the 17,240 um2 of free rows (the global placement log of ``make place-pimc_lane``). Rows stop 1.08 um from each memory in the lane and 2.16 um in the reference partition, whose middle memory faces its pins into a channel that it shares with the west column's pins. The ports are buffered, and the placement's repair then buffers long and heavily loaded nets (scan_en among them) before detailed placement. The scan chains are stitched after a first, coarse global placement (overflow 0.3), so the final global placement sees the chain wires and keeps them short.

Placement results
-----------------

All figures come from ``make place-LEVEL`` at the slow corner (SS, 0.63 V, 100 C) in functional mode, with the constraints' 5% on-chip variation and 30 ps of setup uncertainty, ideal clocks and wires estimated from the placement (``reports/3_place_summary_slow.txt``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - utilization
     - SLVT
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - pimc_lane
     - 50,422
     - 53.0%
     - 8.9%
     - -38.0
     - -925.0
     - 24.0
   * - pimc_ref
     - 13,544
     - 52.0%
     - 6.5%
     - 34.3
     - 0.0
     - 28.2
   * - pimc_top
     - 28,279
     - (blocks)
     - 1.7%
     - -519.7
     - -4,392.2
     - 18.2

u_ref meets setup, with 34.3 ps left at its worst end (``u_writer.basis_credit``). The lane's worst paths are logic, not wire. The worst ends in the reciprocal's product (``u_datapath.u_recip.product[33]``), a path of 20 cells through five full adders and a carry chain of AND-OR gates, whose stages drive 1 to 2 fF, with one stage of 15 fF. The memories' own paths are far from critical. In the lane the worst read path (from a memory's clock to ``u_load.words``) has 642.8 ps of slack and the worst write path 327.4 ps, and in u_ref they have 511.4 ps and 118.4 ps (``make timing-LEVEL``, ``reports/3_place_summary_slow.txt``). The placement's routing estimate of the lane reaches 1.04 of the capacity vertically in its most crowded 5%.

On the partitions' placed views the top met setup at placement with 30.0 ps to spare. Its worst ends are the registered stages of the core reset in the south strip (``strip_reset_n[2]`` at 30.0 ps, ``admit_reset_n`` at 35.0 ps), each about 450 um from the synchronizer in the north channel with nothing but wire and buffers in between, and then the slices' meter multipliers (``g_lane[2].u_slice.u_power.nibble_low[19]`` at 56.5 ps). The local reset stages of the handshake flops meet their recovery checks with 347.3 ps or more, and rst_n reaches the core reset synchronizer with 307.1 ps to spare.

On the routed views of both partitions the placement is worse, at -519.7 ps (run top-03). Before the tree these figures have ideal clocks and no timing repair, and they moved from -281.5 ps to -519.7 ps when only the PLL moved by 0.012 um, so they show where registers stand rather than what the tree will see. One placement left u_ref's first configuration stage beside its sources in the east column, 430 um from u_ref's pin registers (-471.6 ps), which is why that stage now has a region of its own in the north channel.

In the first placement of the top, before the reset was distributed, every setup miss started at the core reset synchronizer, whose output was the synchronous reset of the whole core: -651.0 ps at u_ref's rst_n pin, -593.9 ps at the core copies of the configuration, 54.1 ns of TNS, and a recovery check of basis_in_ready at -85.7 ps. The design now takes the core reset through a registered stage in each region and a local reset stage beside each handshake flop (control section), and it moved two more groups of paths out of the cycle. The partitions' configuration came straight from the core copies in the east, and a copy reached all four lanes from one flop, so it passes two registers now, the second in a region above the partition's pins. The meter's accumulators, which share one adder, had spread over the whole height of the east column next to the snapshot registers, and they keep to the south-east corner now. The figures before and after (``make place-pimc_top`` after ``make synth-top``, slow corner) are these.

.. list-table:: Placed top at the slow corner
   :header-rows: 1

   * - netlist
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - worst end
   * - one synchronous core reset from the synchronizer
     - 29,138
     - -651.0
     - -54,104.4
     - 18.2
     - u_ref/rst_n
   * - reset stages, two configuration registers, regions
     - 28,379
     - 30.0
     - 0.0
     - 18.2
     - strip_reset_n[2]

Two attempts on the way did worse and were replaced. Local reset synchronizers fed by rst_n and lock themselves shared one gate, which the placement pulled into the north channel and then, held in a region, into the middle of the strip. Either way rst_n had about 600 um or more to the synchronizers at the ends of the strip and missed its 1000 ps bound by up to 221 ps. Regions over the whole height of the north channel, around the lanes' pins, shut the clocking logic and the configuration stages out of it, and the configuration paths missed by up to 1.8 ns.

Checks
------

``scripts/check_floorplan.py`` holds a level's DEF and its flow settings to this plan and prints one PASS or FAIL line a check. ``make check-floorplan-LEVEL`` runs it on the placed DEF and ``make check-layout-LEVEL`` on the routed one, which must then hold signal wires. Global-route guides can be given as well (``--guides``), and their segments are judged as signal wires. A level passes only when every line passes, and an input that cannot be read fails the run.

Each check has a bad input of its own (``tests/cases/layout_bad/make_cases.py``), a small DEF or setting with exactly one fault, on which that check and no other must fail. ``make check-layout-bad`` runs them all (``scripts/check_layout_bad.sh``), and the landing checks run the DEF cases, which need no database. A clean lane and a clean top, the top with guides, must pass every check.

.. list-table:: Layout checks and the bad input that each fails on
   :header-rows: 1

   * - check
     - rule
     - bad input
   * - utilization
     - cells and memories within 3 points of the target (54% in the lane, 52% in u_ref), and the outline sized for that target. The top has no target, so its figure is only printed.
     - the lane at 45%
   * - slvt
     - at most 28% of the standard cells are SLVT
     - a lane with 38.3% SLVT cells
   * - layer_settings
     - MIN_ROUTING_LAYER is M2, MAX_ROUTING_LAYER is M6 in a partition and M7 at the top, and the level's limits give the same signal and supply layers
     - the lane's settings with MAX_ROUTING_LAYER = M7
   * - signal_layers
     - no signal wire or guide above M6 in a partition or M7 at the top
     - a lane net with a wire on M7, and a top guide on M8
   * - supply_layers
     - supply wires exist, and none is above M6 in a partition or M9 at the top
     - a VDD strap on M7 in the lane
   * - pin_sides
     - every signal pin is placed on the side that the plan gives it, no higher than the top signal layer
     - ul_in_data[0] on the lane's north edge
   * - pin_order
     - the south pins follow the order of the pin table
     - ul_in_data[0] and frame swapped
   * - macro_orientation
     - in a partition every memory has its pins on its east or west side, facing the logic and away from the nearer edge of the core. At the top every partition and the PLL are placed and in N.
     - u_matrix2 turned to S, and u_lane2 flipped to FN
   * - scan_flops
     - every flop is a scan flop, or an asynchronous-reset flop (DFFASR), which has no scan twin
     - a plain DFFHQN in the lane
   * - scan_chains
     - the package's number of chains, each reaching its scan_out port with at most 2,000 flops and not ending on a synchronizer's first stage, every scan flop on a chain, and the flow's PIMC_MAX_CHAIN no higher. A chain over the planned 1,800 flops is named but does not fail.
     - a chain of 2,100 flops
   * - scan_enable
     - no net of the scan_en tree drives more than 100 loads, and the tree reaches at least one scan enable for every scan flop
     - a tree net with 150 loads
   * - channels
     - every channel is at most 12 um wide. In a partition that is the gap between memories of one column and from a memory to its side of the core, and at the top the gaps between partitions, below the PLL and above each lane.
     - u_matrix1 moved 12 um north (14.16 um), and u_lane1 to u_lane3 moved 10 um east (14.32 um)
   * - pll_corner
     - one PLL, within 12 um of the west and north die edges, with ref_clk above it
     - the PLL at x = 510 um
   * - pll_keep_out
     - no cell within 5 um of the PLL
     - a buffer beside the PLL
   * - pll_blockage
     - a routing blockage on every layer from M1 to M9 covers the PLL to within 0.3 um of its edge
     - the M7 blockage removed
   * - pll_wiring
     - no wire of any net but VDD_PLL and VSS_PLL lies more than 0.3 um inside the PLL's edge
     - a signal wire on M6 over the PLL, and a VDD strap on M9 across it
   * - pll_supply
     - the VDD_PLL drop plus the VSS_PLL rise at the PLL's pins is at most 2% of 0.7 V, at the PLL's 6.3 mW from the top's limits
     - VDD_PLL fed at a single point

The flow writes the routed DEF without its routing blockages. On such a DEF pll_blockage is not judged and says so, and pll_wiring alone judges the wires over the PLL.

The PLL's supply is checked by ``make check-pll-supply`` (``flow/scripts/pll_supply.tcl``) on the top's routed database, or on its global route until it is routed. It is a static analysis of each of the two nets, fed at their pins where the bumps land, with the M8 and M9 resistance that the top's final report uses. Since the pins cover the PLL's own M9 straps, the clean top shows no measurable drop (0.000 mV on both nets), and with VDD_PLL fed at one point the drop is 36.1 mV, 5.16% of the supply, so the check fails (``make check-layout-bad`` on the top's routed database).

The routed partitions pass every check (``make check-layout-pimc_lane``, ``make check-layout-pimc_ref``). The top is not in the table, because its routed DEF was being rewritten when these figures were taken.

.. list-table:: Layout checks on the routed partitions
   :header-rows: 1

   * - check
     - pimc_lane
     - pimc_ref
   * - utilization
     - 54.23%
     - 52.67%
   * - slvt
     - 11.1% of 50,394 cells
     - 8.3% of 12,183 cells
   * - signal and supply layers
     - highest M6
     - highest M6
   * - pins
     - 339, of them 287 on the south edge in order
     - 350, of them 285 on the south edge in order
   * - memories
     - 4, all facing the logic
     - 5, all facing the logic
   * - scan flops and chains
     - 6,404 in 4 chains of 1,601
     - 2,369 in 3 chains of 789 to 790
   * - scan_en tree
     - 1,380 nets, at most 32 loads
     - 248 nets, at most 54 loads
   * - widest channel
     - 2.16 um
     - 2.16 um

``make check-floorplan-bad`` shows the placed check failing on a small floorplan that breaks several of these rules at once (``tests/cases/floorplan_bad``).

``make layout-ci`` takes the lane through global placement, writes the netlist for the equivalence check (``results/3_3_place_gp.v``), and fails on an unconstrained endpoint, on a constraint that matches nothing, on a macro that is not fixed, leaves the core, is off the grid, overlaps another or is in an orientation that its LEF does not allow, and on a supply pin that is not on a supply net or a grid that is not whole.

Clock tree and routing
----------------------

A partition has one clock tree, built on ``clk`` from its pin in the middle of the north edge. The tree is made of LVT buffers from BUFx4 to BUFx12, and its wires are estimated as M5 wires while it is built, since the platform's default clock wire has nearly three times M5's resistance. In the lane the tree reaches 6,404 register and clock-gate pins in 6 to 7 levels through 341 buffers, with a latency of 252 to 267 ps at SS, 15 ps of skew and at most 38 ps of slew at a register (``make cts-pimc_lane``, ``logs/4_1_cts.log``). Clock nets are routed on M4 to M6.

The tree builder would put the memories on a tree of their own, which arrives apart from the registers that write and read them. Their clock pins are therefore taken off ``clk`` before the tree is built. Afterwards each memory gets a buffer of the leaf size beside its pins, fed from the input of the nearest leaf buffer, so that it is clocked at about the registers' latency and its 25 fF pin loads no leaf. Only leaves that reach the pin through buffers alone are used, because a leaf behind a clock gate would gate the memory too.

Once the tree is built, the constraints are read again, so that every port delay counts from the registers' mean clock arrival, and setup and hold are repaired at SS and FF together. We keep 5 ps of setup margin and 10 ps of hold margin for the change from estimated to extracted wires. The memories' inputs ask for about 50 ps of hold, so their paths get chains of hold buffers. The flow reads its constraints with the test controls free, so the shift paths are repaired too.

Signals are routed on M2 to M6. Global routing keeps back 15% of every layer for detailed routing, because a quarter, as the floorplan sets it, left edges over their capacity in the middle of the datapath while detailed routing still had room. Every row is then filled with filler cells, and the GDS is written from the final DEF with the kit's cell layouts. The memories stay black boxes with no layout of their own.

.. list-table:: The lane after each stage (``reports/STAGE_summary.txt`` of ``make final-pimc_lane``, extracted wires in the last row)
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
     - global route overflow
     - router violations
     - cells
     - cell area (um2)
   * - placed
     - -38.0
     - +24.0
     - not timed
     -
     -
     - 50,422
     - 6,868.2
   * - clock tree
     - +16.5
     - +31.6
     - +10.0
     -
     -
     - 49,665
     - 7,028.4
   * - global route
     - +17.6
     - +31.7
     - +11.2
     - 0
     -
     - 50,394
     - 7,078.3
   * - routed
     - +26.9
     - +31.3
     - +10.2
     - 0
     - 0
     - 50,394
     - 7,078.3

TNS is 0 at both corners from the clock tree on. The placed row counts the tap cells and the others do not. The timing views that the top reads are written from the routed lane with its extracted wires, one corner in each session, from the constraints without their port drivers (``make abstract-pimc_lane``).

u_ref takes the same stages with no setting of its own (``make final-pimc_ref``). Its tree reaches 2,348 pins in 5 to 6 levels through 119 buffers, with a latency of 228 to 241 ps at SS, 13 ps of skew and at most 38 ps of slew at a register, and the five memories hang on leaves next to their pins. The worst setup end after the tree is a clock gate's enable in ``u_records``, fed from ``scan_en``, which the flow times against the core clock because it leaves the test controls free. Global routing ends with no overflow, using 14% of the tracks left to it, and detailed routing with no violation.

.. list-table:: u_ref after each stage (``reports/STAGE_summary.txt`` of ``make final-pimc_ref``, extracted wires in the last row)
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
     - global route overflow
     - router violations
     - cells
     - cell area (um2)
   * - placed
     - +34.3
     - +28.2
     - not timed
     -
     -
     - 13,544
     - 1,869.4
   * - clock tree
     - +8.7
     - +32.0
     - +10.0
     -
     -
     - 11,983
     - 1,882.5
   * - global route
     - +16.0
     - +35.5
     - +10.5
     - 0
     -
     - 12,548
     - 1,939.0
   * - routed
     - +21.1
     - +30.8
     - +8.2
     - 0
     - 0
     - 12,548
     - 1,939.0

As in the lane, TNS is 0 at both corners from the clock tree on, and only the placed row counts the tap cells. The routed hold figure at FF is an input path (``cfg_gate_threshold[9]`` into its port register), which the top's budget sets. Its views come from ``make abstract-pimc_ref``.

At the top the core tree starts at the PLL's output in the north-west corner and passes the test mux and the root gate in the clocking region, which its output reaches 317 to 367 ps later at SS. The tree builder then places the partitions' ``clk`` pins 9 buffers below the gate and the top's own flops 16 to 17 below it, so that the top's flops arrive together with the partitions' flops behind their insertion delay (257.6 ps at SS in the lane's view). The top's flops therefore see about 1 ns of latency at SS. With 5% OCV on that latency the basis inputs, whose 550 ps budget counts from the register nearest the mean arrival, lose about 110 ps of setup at SS and 100 ps of hold at FF, and the hold buffers that FF needs cost more setup at SS than is left. These registers and the core reset stages in the west of the strip are the top's open setup misses (runs top-03 and top-04). The ref and APB trees are separate and reach 23 and 1,103 sinks.

Global routing of the top keeps back 15% of every layer, as in the partitions. Its overflow sat in three kinds of place (run top-09). The meter's fence held its registers by name but not the adders and muxes that synthesis names afresh, so those piled up outside its north edge with every net crossing it; the fence now takes every unnamed cell that feeds only its members, and after the tree every tree buffer that clocks only them. The strip's top rows crowded the lanes' south pins, so rows now stop 2.16 um from every block. Last, the tree builder gave every level of the tree its wide rule, because blocks cover most of the core, and the remaining overflow was always on such wires, where they crossed the grid's via columns under the M7 straps or the gcell row that a block's edge cuts. The tree now keeps the wide rule on the upper half of its levels (``-apply_ndr half``), and the nets into the partitions' 24 nm clock pins take the default rule. With these the reference partition routes globally with no overflow. The top was left with 1 track, whose place moved with every change of the tree or the placement (0 to 8 tracks over twelve tries, run top-09). The clocking and sequencer fences take their own unnamed gates in the same way as the meter's, since the inverter before the root clock gate's enable, kept out of the clocking fence, cost that gating check 18 ps.

The top's last track of global-route overflow sat in one of two kinds of place (run top-11): the east column, where the register file's configuration path lies in a strip 5 to 10 um wide along the column's west edge at up to 93% in 1 um bins, and gcell columns under M7 straps, where the grid's via stacks from the rails took every M3 and M5 track and the strap most of M7. Padding, the tree stage's hold repair and blockages under the straps only moved the track. Every edge that those runs left, release 1.0's M2 edge in the east column included (x 503.3 to 503.9 um, beside the M7 strap at 503.9 to 504.5 um), lies in or next to such a column. The stacks now have two cuts a layer instead of seven (power grid section above), and after global routing no gcell outside the blocks has M3 and M5 both full, against 998 before; M3 full fell from 1,419 gcells to 4 and M5 from 3,032 to 25 (``make review-gcells``). The top then routes globally with no overflow, as do two probes of the same grid with release 1.0's clock tree and with a placement density of 0.56 (run top-12), so detailed routing needs no override.

The top's repairs at global route read estimates from the extraction rules, and its hold repair pads only the ends that miss the 15 ps margin (run top-10). Without the rules the global route's estimate priced the tree's wide-rule trunk as default wire, about 30% slow a stage, so the long branches to the top's registers looked 47 ps later against the partitions' clock pins than extracted; and by default the repair also pads ends that already meet its margin. Together they had put 8,748 hold buffers into the top, 3,675 of them on the partitions' outputs into top registers, on which the routed top then kept over 50 ps of hold at FF (over 100 ps on 422 of the 435 paths listed). With both changes the top keeps 2,844, and 381 on those paths. The clock tree stage's repair is unchanged: read with the rules there too, it left core_clk_out's window 12.6 ps short.

.. list-table:: The top after each stage, mode func (own report on ``4_cts.odb`` and ``5_1_grt.odb`` of ``make cts-pimc_top`` and its global route, SS and FF loaded together)
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - cells
     - cell area (um2)
   * - placed (ideal clocks)
     - -519.7
     - -4,392.2
     - +18.2
     - not timed
     -
     - 28,279
     - 4,062.6
   * - tree, repaired
     - -122.2
     - -1,056.2
     - +49.8
     - +12.8
     -
     - 28,436
     - 4,405.9
   * - global route, repaired
     - -44.9
     - -5,478.5
     - +54.2
     - +15.7
     - 11
     - 32,473
     - 4,742.6
