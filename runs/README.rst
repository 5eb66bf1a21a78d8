Runs
====

Each row is one run that reached a stage, with its figures at SS (0.63 V, 100 C) in mode func, 5% OCV and 30 ps of setup uncertainty. Before the clock tree, clocks are ideal. Timing of the memories rests on their typical-only view with a 10% derate, so every timing figure here is an estimate until the sign-off runs. A record in this folder describes each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - synth-01
     - pimc_lane
     - synthesis
     - 14e68e9
     - met (estimate)
     -
     -
     -
     -
     - 42,908
     - 5,984.7 + 4 SRAMs
     - synth-01-first-synthesis
   * - synth-01
     - pimc_ref
     - synthesis
     - 14e68e9
     - met (estimate)
     -
     -
     -
     -
     - 9,892
     - 1,516.5 + 5 SRAMs
     - synth-01-first-synthesis
   * - synth-01
     - pimc_top
     - synthesis
     - 14e68e9
     - met (estimate)
     -
     -
     -
     -
     - 18,957
     - 2,931.5
     - synth-01-first-synthesis
   * - place-01
     - pimc_lane
     - detailed placement
     - 14e68e9
     - -38.0
     - -925.0
     - +24.0
     -
     -
     - 50,422
     - 6,868.2
     - place-01-first-placement
   * - place-01
     - pimc_ref
     - detailed placement
     - 14e68e9
     - +16.4
     - 0
     - +16.6
     -
     -
     - 13,760
     - 1,853.0
     - place-01-first-placement
   * - place-01
     - pimc_top
     - detailed placement
     - 14e68e9
     - -651.0
     - -54,104.4
     - +18.2
     -
     -
     - 29,138
     - 3,857.9
     - place-01-first-placement
   * - place-02
     - pimc_ref
     - detailed placement
     - 9bb1f18
     - +34.3
     - 0
     - +28.2
     -
     -
     -
     -
     - top-place-02-reset-distribution
   * - place-02
     - pimc_top
     - detailed placement
     - 9bb1f18
     - +30.0
     - 0
     - +18.2
     -
     -
     - 28,379
     -
     - top-place-02-reset-distribution
   * - lane-01
     - pimc_lane
     - clock tree
     - c45f4e7
     - +16.5
     - 0
     - +10.0 (FF)
     -
     -
     - 49,665
     - 7,028.4
     - lane-01-cts
   * - lane-02
     - pimc_lane
     - routed, extracted
     - c45f4e7
     - +26.9
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 50,394
     - 7,078.3
     - lane-02-route
   * - lane-03
     - pimc_lane
     - sign-off
     - c45f4e7
     - +33.9
     - 0
     - +9.9
     - 0
     - 0
     - 50,394
     - 7,078.3
     - lane-03-signoff
   * - ref-01
     - pimc_ref
     - clock tree
     - 7225a6b
     - +8.7
     - 0
     - +10.0 (FF)
     -
     -
     - 11,983
     - 1,882.5
     - ref-01-route
   * - ref-01
     - pimc_ref
     - routed, extracted
     - 7225a6b
     - +21.1
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 12,548
     - 1,939.0
     - ref-01-route
   * - lane-04
     - pimc_lane
     - sign-off
     - c45f4e7
     - +33.9
     - 0
     - +9.9
     - 0
     - 0
     - 50,394
     - 7,078.3
     - lane-04-signoff
   * - ref-02
     - pimc_ref
     - sign-off
     - 7545c86
     - +27.0
     - 0
     - +9.6
     - 0
     - 0
     - 12,548
     - 1,939.0
     - ref-02-signoff
   * - top-03
     - pimc_top
     - clock tree
     - c2891b7
     - -122.2
     - -1,056.2
     - +12.8 (FF)
     -
     -
     - 28,436
     - 4,405.9
     - top-03-clock-tree
   * - top-04
     - pimc_top
     - global route
     - c2891b7
     - -44.9
     - -5,478.5
     - +15.7 (FF)
     - 11
     -
     - 32,473
     - 4,742.6
     - top-04-global-route
   * - lane-05
     - pimc_lane
     - sign-off, SIGNOFF PASS
     - c45f4e7
     - +33.9
     - 0
     - +9.9
     - 0
     - 0
     - 50,394
     - 7,078.3
     - lane-05-signoff
   * - review-01
     - pimc_lane
     - routed, extracted (loop and memory paths)
     - c45f4e7
     - +26.9
     - 0
     - +10.2 (FF)
     -
     -
     - 50,394
     - 7,078.3
     - review-01-lane-and-chains
   * - ref-03
     - pimc_ref
     - sign-off (mutants pending)
     - 4d927cf
     - +43.9
     - 0
     - +6.1
     - 0
     - 0
     - 12,183
     - 1,914.7
     - ref-03-signoff
   * - top-05, step 5
     - pimc_top
     - routed, sign-off timing
     - e2febe5
     - +13.0
     -
     - -726.8 (shift)
     - 0
     - 0
     -
     -
     - top-05-route-and-repair
   * - top-05, step 20
     - pimc_top
     - routed, repaired, whole sign-off
     - dd164c6
     - +11.2
     - 0
     - +0.9
     - 0
     - 0
     - 32,714
     - 4,697.9
     - top-05-route-and-repair
   * - top-05, step 23
     - pimc_top
     - routed, repaired, sign-off timing
     - 6b7a6d9
     - +4.5
     - 0
     - +12.3
     - 0
     - 0
     -
     -
     - top-05-route-and-repair
   * - lane-06
     - pimc_lane
     - sign-off, SIGNOFF PASS
     - 9f485e0
     - +33.9
     - 0
     - +9.9
     - 0
     - 0
     - 50,394
     - 7,078.3
     - lane-06-signoff
   * - top-06
     - pimc_top
     - whole sign-off (ir, drc, levels fail)
     - 6b7a6d9
     - +4.5
     - 0
     - +12.3
     - 0
     -
     - 34,949
     - 4,867.7
     - top-06-signoff
   * - flat-01
     - chip
     - flat timing, first routed top
     - e2febe5
     - -50.9 (core_clk_out)
     - -50.9
     - -690.6 (shift)
     -
     -
     -
     -
     - flat-01-first-flat-timing
   * - flat-02
     - chip
     - flat timing, extracted
     - 4d927cf
     - -48.5 (core_clk_out)
     - -48.5
     - -28.9 (shift, core_clk_out)
     -
     -
     - 247,651
     -
     - flat-02-final-flat-timing
   * - top-07
     - pimc_top
     - whole sign-off, grid on M7 to M9 (hold at FF fails)
     - 74eed20
     - +15.0
     - 0
     - -2.1 (FF, 11 basis inputs)
     - 5
     - 0
     - 35,237
     - 4,912.9
     - top-07-signoff
   * - top-07 try 1
     - pimc_top
     - layout, grid with M7 and M8 every 16 um (flow's final report, not kept)
     - f24217c, uncommitted grid
     - +242.1 (flow)
     - 0
     - +42.8 (flow, FF)
     - 4
     - 0
     - 44,058
     - 5,599.7
     - top-07-signoff
   * - top-07 try 2
     - pimc_top
     - routed repair of hold at FF with the fast corner alone (inserted nothing, not kept)
     - 74eed20, uncommitted repair step
     - -19.5 (FF, in its session)
     -
     - +15.1 (FF, in its session)
     -
     -
     -
     -
     - top-07-signoff
   * - flat-03
     - chip
     - flat timing on the top of top-07
     - 74eed20
     - -57.3 (core_clk_out)
     - -57.3
     - -21.4 (shift, core_clk_out); -20.6 (func FF, basis inputs)
     -
     -
     - 249,018
     -
     - flat-03-flat-timing-top07
   * - flat-04
     - chip
     - flat timing on the top of top-07, south-edge buses against core_clk_out
     - fde25d5
     - -26.0 (core_clk_out window, SS)
     - -26.0
     - -24.2 (shift SS, core_clk_out); -7.8 (shift FF, scan_in[15])
     -
     -
     - 249,018
     -
     - flat-04-port-reference
   * - lane-07
     - pimc_lane
     - whole sign-off, the lane's own bench as design bench (SIGNOFF PASS)
     - 725ca9e
     - +33.9
     - 0
     - +9.9
     - 0
     - 0
     - 50,394
     - 7,078.3
     - lane-07-signoff
   * - ref-04
     - pimc_ref
     - whole sign-off on the new record addressing (open on mutants, 24 of 30)
     - 49e5e64
     - +35.6
     - 0
     - +5.3
     - 1 (routed with the override)
     - 0
     - 12,579
     - 1,930.0
     - ref-04-signoff
   * - top-08 try 1
     - pimc_top
     - layout on the new reference abstract with the flow of top-07 (flow's final report, not kept)
     - f7f5918 to 7a9b20d, uncommitted scratch
     - -39.2 (flow, basis inputs)
     - -687.8
     - +29.9 (flow, FF)
     - 2
     -
     - 40,226
     -
     - top-08-signoff
   * - top-08 try 2
     - pimc_top
     - clock root beside the PLL, hold padding in shift too (not kept)
     - b5aee36 with uncommitted changes
     - -601.9 (flow, scan_out[22] bound)
     - -601.9
     - +36.1 (flow, FF)
     - 6
     -
     - 32,987
     -
     - top-08-signoff
   * - top-08 try 3
     - pimc_top
     - clock tree stage alone on top-07's placement: -distance_between_buffers 150, -no_tree_balance, BUFx16f and BUFx24 (none kept)
     - 74eed20, uncommitted scratch settings
     - -15.6, -16.2, -35.3 (flow, after the tree)
     -
     - -1.5, -0.7, -1.4 (flow, after the tree)
     -
     -
     - 31,984, 32,046, 35,186
     -
     - top-08-signoff
   * - top-08
     - pimc_top
     - whole sign-off, clock root beside the PLL, shift lines of tree buffers, hold padding (fails taps only)
     - dc8e835
     - +16.8
     - 0
     - +13.3 (FF)
     - 6 (routed with the override)
     - 0
     - 32,649
     - 4,685.8
     - top-08-signoff
   * - flat-05
     - chip
     - flat timing on the top of top-08
     - a077d60
     - -25.0 (core_clk_out window, SS)
     - -25.0
     - +0.1 (shift SS)
     -
     -
     - 246,826
     -
     - flat-05-flat-timing-top08
   * - ref-05
     - pimc_ref
     - whole sign-off on the ring's request freeing (fails design on 17 bench runs and goals on a die of 17,832 um2; mutants 24 of 30)
     - 7924ea2
     - +48.2
     - 0
     - +6.2
     - 0
     - 0
     - 12,875
     - 1,978.3
     - ref-05-signoff
   * - ref-05 fixes
     - pimc_ref
     - frozen outline (--only placement,size,goals,slack,routing) and a twelve-run bench (--only design,mutants on a scratch copy: 26 of 30, 19 of 20)
     - 9e5c04e, 34d2b2a
     - +37.9
     - 0
     - +9.0
     - 0
     -
     - 12,875
     - 1,980.3
     - ref-05-signoff
   * - top-09 A to G
     - pimc_top
     - global route tries in scratch folders: the meter fence's own gates, padding, rows 2.16 um from the blocks, the meter fence's size
     - 67608ba (before)
     - +8.8 to +19.8 (flow)
     -
     -
     - 1 to 8
     -
     - 32,361 to 35,464
     -
     - top-09-global-route
   * - top-09 builds 1 to 6
     - pimc_top
     - the tree's wide rule, the meter's tree buffers, core_clk_out's tap, the clocking fence's own gates; build 6 is the closing run's layout
     - 9e5c04e to 54ce1e9
     - build 6: met (--only slack)
     - 0
     - build 6: met
     - 0 to 8; build 6: 1 (override)
     -
     - 33,351
     -
     - top-09-global-route
   * - flat-06, flat-07
     - chip
     - flat timing on top-09 builds 4 to 6, the forwarded clock's taps
     - 0d8bd2b, 54ce1e9
     - -17.5 (core_clk_out window, func SS)
     - -17.5
     - -4.6 (core_clk_out window, shift SS)
     -
     -
     - 246,826
     -
     - flat-06-forwarded-clock
   * - close-01
     - pimc_lane
     - make signoff from a clean clone: SIGNOFF PASS
     - 54ce1e9
     - +33.9
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 50,394
     - 7,078.3
     - close-01-make-signoff
   * - close-01
     - pimc_ref
     - make signoff from a clean clone: SIGNOFF PASS
     - 54ce1e9
     - +37.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 12,875
     - 1,980.3
     - close-01-make-signoff
   * - close-01
     - pimc_top
     - make signoff from a clean clone: FAIL on record only (wire length 3.9% from top-08's)
     - 54ce1e9
     - +18.9
     - 0
     - +14.2 (FF)
     - 1 (override)
     - 0
     - 33,351
     - 4,710.3
     - close-01-make-signoff
   * - top-10 A, C, D
     - pimc_top
     - the hold repair's estimates and padding, laid out again from the clock tree on close-01's placement: D kept
     - b9e62f4
     - +17.7 (D, partial sign-off of slack)
     - 0
     - +5.9 (D, FF)
     - 1 (A, D), 3 (C)
     - 0 by the router (the deck was not run)
     - 27,372 (D)
     - 4,229.8 (D)
     - top-10-hold-repair
   * - rel-1.0
     - pimc_lane
     - make signoff from a clean clone: SIGNOFF PASS; --release: SIGNOFF PASS
     - 84c7bf4
     - +33.9
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 50,394
     - 7,078.3
     - release-1.0
   * - rel-1.0
     - pimc_ref
     - make signoff from a clean clone: SIGNOFF PASS; --release: SIGNOFF PASS
     - 84c7bf4
     - +37.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 12,875
     - 1,980.3
     - release-1.0
   * - rel-1.0
     - pimc_top
     - make signoff from a clean clone: SIGNOFF PASS; --release: SIGNOFF PASS
     - 84c7bf4
     - +17.7
     - 0
     - +5.9 (FF)
     - 1 (override)
     - 0
     - 27,372
     - 4,229.8
     - release-1.0
   * - top-11
     - pimc_top
     - the last track of global route overflow, three tries (padding, the tree stage's missed-only hold repair, strap blockages) and the basis inputs at the full hold margin; the basis change alone kept
     - 8d7f392
     - +19.1 (partial sign-off)
     - 0
     - +4.6 (FF)
     - 0 (kept), 1 to 2 (tries)
     - 0 by the router (the deck was not run)
     - 27,355
     - 4,229.6
     - top-11-overflow
   * - extract-01
     - all three
     - the layout's extraction against the sign-off's on rel-1.0's layouts: the vias are read, the engines differ
     - d999415
     - see record
     -
     - see record
     -
     -
     -
     -
     - extract-01-extraction
   * - flat-08
     - chip
     - core_clk_out's window credited by register and its tap one stage up, shift window -min 60; make flat-timing passes
     - 5ca2ff6
     - +26.9 (flat func SS)
     - 0
     - +3.2 (flat shift FF)
     - 1 (override)
     -
     -
     -
     - flat-08-forwarded-tap
   * - handoff-01
     - all three
     - early and late views of every level at each corner against the routed layouts, on rel-1.0's layouts; 1.0's views fail, the new ones pass
     - 64c75ae
     - 0.7 ps hidden at most
     -
     - 0.2 ps hidden at most
     -
     -
     -
     -
     - handoff-01-views
   * - rel-1.1
     - pimc_lane
     - make signoff from a clean clone: SIGNOFF PASS, every own check passes; --release: SIGNOFF PASS
     - 6823a42
     - +33.9
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 50,394
     - 7,078.3
     - release-1.1
   * - rel-1.1
     - pimc_ref
     - make signoff from a clean clone: SIGNOFF PASS, every own check passes; --release: SIGNOFF PASS
     - 6823a42
     - +37.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 12,875
     - 1,980.3
     - release-1.1
   * - rel-1.1
     - pimc_top
     - make signoff from a clean clone: SIGNOFF PASS, every own check passes; --release: SIGNOFF PASS
     - 6823a42
     - +25.4
     - 0
     - +9.8 (FF)
     - 1 (override)
     - 0
     - 27,348
     - 4,221.9
     - release-1.1
   * - top-12
     - pimc_top
     - via stacks of two cuts a layer, routed repair to 15 ps of hold; partial sign-off of slack and electrical
     - 7d569c0
     - +22.7
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 27,962
     - 4,278.0
     - top-12-via-columns
   * - rel-1.2
     - pimc_lane
     - make signoff from a clean clone with no override: SIGNOFF PASS, all 13 own checks pass; --release: SIGNOFF PASS
     - 8323a6d
     - +33.9
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 50,394
     - 7,078.3
     - release-1.2
   * - rel-1.2
     - pimc_ref
     - make signoff from a clean clone with no override: SIGNOFF PASS, all 13 own checks pass; --release: SIGNOFF PASS
     - 8323a6d
     - +37.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 12,875
     - 1,980.3
     - release-1.2
   * - rel-1.2
     - pimc_top
     - make signoff from a clean clone with no override: SIGNOFF PASS, all 13 own checks pass; --release: SIGNOFF PASS
     - 8323a6d
     - +22.7
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 27,962
     - 4,278.0
     - release-1.2
   * - top-13
     - pimc_top
     - first layout on the mended RTL (lane tags compared at its pins); failed: 1 track of M2 overflow at (367.65, 18.24) um, not routed
     - 803a915
     - +256.7 (global route)
     - 0
     - +16.9 (FF, global route)
     - 1
     - not routed
     - not kept
     - not kept
     - top-13-mended-rtl
   * - top-13
     - pimc_top
     - lane tags in the decision slot, lane core 96.768 um wide; failed: 1 track of M2 overflow at (316.92, 17.10) um, not routed
     - 803a915
     - not kept
     - not kept
     - not kept
     - 1
     - not routed
     - not kept
     - not kept
     - top-13-mended-rtl
   * - top-13
     - pimc_lane
     - mended RTL (visits, INIT mask, LAMBDA and INIT_P0 takes), outline frozen at 96.336 um; partial sign-off with --record
     - 3c29675
     - +27.9
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 50,499
     - 7,106.7
     - top-13-mended-rtl
   * - top-13
     - pimc_top
     - mended meter window control, 10% of M2 kept in global routing, APB outputs' hold request from the shift lines' offsets; partial sign-off with --record
     - 3c29675
     - +21.5
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 28,632
     - 4,330.5
     - top-13-mended-rtl
   * - top-13
     - pimc_top
     - flat timing on the kept layout with the tap one stage above the leaves; failed: core_clk_out's window 13.0 ps short on the late side at SS (edge 24.5 ps after the south registers' mean)
     - 07daba5
     - -12.9 (flat)
     - -12.9
     - +28.5 (SS, flat)
     - 0
     - 0
     - 28,632
     - 4,330.5
     - top-13-mended-rtl
   * - rel-1.3 try
     - pimc_top
     - make signoff from a clean clone with the tap chosen on extracted wires and the APB hold request at 150 ps: SIGNOFF PASS at every level, 12 of 13 own checks; failed: flat timing on the sign-off's parasitics, window early side -0.4 ps at SS, shift hold at FF -24.0 ps on 34 APB outputs
     - dbe0c53
     - +21.3 (flat SS)
     - 0
     - -24.0 (flat, shift FF)
     - 0
     - 0
     - not kept
     - not kept
     - release-1.3
   * - rel-1.3
     - pimc_lane
     - make signoff from a clean clone with no override: SIGNOFF PASS, all 13 own checks pass; --release: SIGNOFF PASS
     - f96df30
     - +27.9
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 50,499
     - 7,106.7
     - release-1.3
   * - rel-1.3
     - pimc_ref
     - make signoff from a clean clone with no override: SIGNOFF PASS, all 13 own checks pass; --release: SIGNOFF PASS
     - f96df30
     - +37.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 12,875
     - 1,980.3
     - release-1.3
   * - rel-1.3
     - pimc_top
     - make signoff from a clean clone with no override: SIGNOFF PASS, all 13 own checks pass; --release: SIGNOFF PASS; tap and flavor of core_clk_out chosen on extracted wires, APB hold request 250 ps
     - f96df30
     - +27.1
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 28,927
     - 4,355.9
     - release-1.3

Runs of the function checks and of the landing checks, which the table above does not fit, are in function-01-mutants-and-landing.
