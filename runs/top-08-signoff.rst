Top 08: the core clock's root beside the PLL, shift lines of tree buffers, and hold padding on the routed database
===================================================================================================================

The reference partition's new record addressing changed its abstract, so the top was laid out again from its floorplan. With the flow of top-07 unchanged, that layout came out much worse: 40,226 cells, and 37 ends failing setup at SS by up to 39 ps, all on the basis inputs, whose hold cells for FF no longer fitted in their window. Three causes were found and fixed, and the hold miss of top-07 is closed.

Causes
------

The core clock crossed the die twice before its tree began. The placer had put the core clock mux (the OA222 that selects the PLL or test_clk) at (499, 270) um, by the test clock's port on the east edge, and the root clock gate with the small clocking registers at (251, 274) um, while the PLL's output is at (41, 263) um. The clock thus ran about 460 um east and 250 um back before the root gate, and the registers' mean clock arrival was 1.07 ns at SS after the tree (1.25 ns at global route). The port windows lose 10% of that to OCV. ``flow/scripts/place_top_clock_root.tcl`` now places the mux, the root gate and the registers that the mux clocks directly beside the PLL's output, after global placement.

The flow's repair judged the basis inputs' hold against another register than sign-off. The port budgets take as reference the register nearest the mean clock arrival when the constraints are read, and the routed repair read them on the router's estimate, where it picked a register about 10 ps earlier at FF than sign-off picks on extracted wires. On the top-07 database, a session that reads the constraints after extraction sees the basis input 1.6 to 1.9 ps short, as sign-off does (2.1 ps). The routed repair stage now reads the constraints after extraction, and in func it pads each end short of 5 ps of hold with delay cells at its pin, as far as the end's setup allows, and routes them incrementally (``tools/eco_routed.tcl``). The router's own hold repair was tried for this and put in 2,386 buffers for the 41 ends under 5 ps.

The shift delay lines of the APB and reference trees scaled wrongly between corners. They were built of HB4 delay cells, which are 2.5 times faster at FF than at SS, where the core tree is 1.5 times faster, so a line set at SS left the APB tree 430 ps before the mean at FF in shift. The top's chains end on the APB tree, and the hold cells on their scan outputs then broke func's 1 ns bound on the same wires. The lines are now built of the tree's own buffers and balanced in shift, with test_clk reaching the core tree across the die to the mux beside the PLL (``flow/scripts/top_shift_balance.tcl``). The shift hold miss that the routed repair starts from fell from 428 to 89 ps, and the repair's hold buffers from 779 to 27.

Tries that were not kept
------------------------

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - hold padding in shift too, in place of the router's repair
     - shift met, but 43 cells on the last chain's scan output broke func's 1 ns bound by 600 ps, which the shift session cannot see
   * - shift lines of HB4 cells after the clock root moved
     - func's bound on the same scan output broken by 1.45 ns, then by 1.0 ns with the lines balanced in func
   * - a buffer chain before each partition's clock pin, to bring its flops to the top registers' mean
     - the pins were already within 12 ps of the mean at SS (820 ps plus 247 ps inside, against 1,073 ps), so one buffer went in and the script was dropped
   * - clock tree with -distance_between_buffers 150, with -no_tree_balance, and with BUFx16f and BUFx24 in the list (top-07's placement, clock tree stage only)
     - mean arrival at FF 684, 682 and 653 ps against 682 ps, and 2,850, 2,940 and 5,864 hold buffers against 2,940; none kept

Buffers of the top
------------------

Hold buffers are counted by where their chain starts and ends (a script over the routed database, ``getInsts`` and net connections; not committed):

.. list-table::
   :header-rows: 1

   * - hold buffers from, to
     - top-07
     - top-08
   * - a partition's output, a top register
     - 3,152
     - 3,187
   * - an input port, a top register
     - 3,062
     - 1,984
   * - a top register, the next flop's scan input
     - 1,917
     - 1,028
   * - logic, a top register
     - 992
     - 570
   * - logic, an output port (APB read data)
     - 690
     - 518
   * - others
     - 703
     - 568
   * - all hold buffers
     - 10,516
     - 7,855
   * - inserted at the clock tree, global route, shift repair, func repair
     - 2,952, 6,149, 780, 0
     - 2,458, 5,373, 27, 0
   * - repeaters, port buffers, clock tree buffers
     - 3,075, 757, 532
     - 2,984, 729, 588
   * - cells placed in the top
     - 35,237
     - 32,649

The input ports' hold buffers come from OCV on the tree's latency against budgets of 0 ps of hold from the mean, and fell with the shorter tree. The largest class, the partitions' outputs into the top's registers, did not move, and its cause is not found yet: the partitions' flops are clocked at the top registers' mean at SS by their views' insertion delay.

Result
------

``signoff run signoff/pimc_top.toml --record --out build/signoff/pimc_top -j 10`` on commit dc8e835, 88 minutes::

   FAIL  placement    3 of 4 items passed, 72 s
           fail taps: 59.4 um (at most 30), from FILLER_100_10316 at (558.144, 28.08) to a tap; 5295 cells are too far
   PASS  slack        42 of 42 items passed, 204 s
   PASS  clocks       16 of 16 items passed, 1274 s
   PASS  ir           4 of 4 items passed, 1541 s
   PASS  mutants      2 of 2 items passed, 1564 s
   PASS  lvs          7 of 7 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 5272 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail pimc_ref: build/signoff/pimc_ref/report.json says OPEN
   SIGNOFF FAIL pimc_top (not signed off): 27 passed; failed: placement; open: levels

.. list-table::
   :header-rows: 1

   * - figure
     - top-07
     - top-08
   * - setup, worst of all items (SS)
     - +15.0 ps
     - +16.8 ps
   * - hold, worst (FF)
     - -2.1 ps (11 basis inputs)
     - +13.3 ps (a scan link in u_lane3's slice, func and shift)
   * - IR drop, VDD / VSS
     - 0.44% / 0.36%
     - 0.42% / 0.39%
   * - power, workload at TT
     - 197.9 mW
     - 199.0 mW
   * - cells placed in the top
     - 35,237
     - 32,649
   * - global route overflow
     - 5
     - 6 (routed with the override)

The one new failure is of this stage's own making. The padding locked every placed cell around its detailed placement and then freed every locked cell, and the floorplan's taps come locked, so they were freed too. Later placement moved a few of them, and sign-off, which counts only fixed taps, found cells up to 59.4 um from one. The stage now frees only the cells that it locked (commit 6b31bed). The top was routed again from its global route with that fix (``make final-pimc_top LAYOUT_ALLOW_OVERFLOW=1``, 1.9 minutes), with the same cell count and the same final report at both corners, and ``signoff run signoff/pimc_top.toml --only placement,slack,routing -j 8`` into a scratch folder on commit 6b31bed's layout gave::

   PASS  placement    4 of 4 items passed, 25 s
   PASS  slack        42 of 42 items passed, 141 s
   PASS  routing      6 of 6 items passed, 365 s

A whole run on the fixed layout is still to be made.

The levels check stays open on the reference partition's mutants (ref-04). The global route still leaves 6 tracks of overflow, on edges of the south strip and of the east column, so the top's detailed routing still needs ``LAYOUT_ALLOW_OVERFLOW=1`` and ``make signoff`` from a clean checkout would stop there; that cause was not worked on in this run.
