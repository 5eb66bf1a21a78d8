Top 13: the lanes and the meter window control mended, laid out again
=====================================================================

Five RTL faults were found at the top's ports after release 1.2: four in the lane and one in the meter window control (commit 803a915, whose message gives each fault, its cause and its mend). Each has a test that misses on release 1.2's RTL and passes on the mended one. The lane and the top were then laid out again. The reference partition's RTL did not change, and its routed netlist equals release 1.2's (sha256 of ``6_final.v`` 3bd6951c1100d34f).

Every layout here is the build's own layout at four threads, from synthesis on.

Tests
-----

.. list-table:: The tests of the faults (the lane's bench plays each case bit-exactly against the lane model)
   :header-rows: 1

   * - fault
     - test
     - release 1.2's RTL
     - mended RTL
   * - a visit with the last cancelled beat's tag after passed beats, or none, skips its load
     - lane_revisit
     - 150 misses in 1,284 beats (symbol 19 of the one-PRB carrier: 0e8be2eb d021006a for fff6fffe 000e0009)
     - pass
   * - INIT drops the unmasked antenna's bank in mid-visit
     - lane_init_visit
     - 75 misses in 448 beats, at 15 of its 16 points
     - pass
   * - a LAMBDA change during a write-back scales one matrix with two factors
     - lane_lambda_change
     - 439 misses in 1,536 beats, at offsets 50 to 92 cycles
     - pass
   * - an INIT_P0 change during an initialization splits the state words
     - lane_init_p0
     - 694 misses in 1,024 beats, the initialization after reset included
     - pass
   * - a METER_WINDOW change between decision and accept splits the window bookkeeping
     - the top bench's run +test=window
     - 5 errors (a closing beat taken 48 cycles after the previous one)
     - pass

The lane's function checks passed with bench 13 of 13, coverage 98.2% of lines and 97.0% of branches, and mutants 26 of 30 and 17 of 20. The bars are 26 and 14, so the lane meets the first with no mutant to spare. The first draw on the mended RTL caught 25: run_valid stuck at 1 survived, because the mutant runs start every register at 1 and so the run's tag at (15, 127). lane_revisit now starts with that tag from reset and catches it. The survivor load0 inverted feeds a register that is read only at slots 45 and 47, where it still holds the right value, and no test was found for it. The top's bench passed its 12 runs. The landing checks passed 15 of 15 from a clean clone of 8021b26 with an empty HOME (``.ci/run``).

Lane
----

The first layout of the mended lane compared each beat's tag with the run's tag on the lane's input pins, ahead of the beat registers. Every partition port is registered next to its pin (integration notes, Partition budgets), so the comparison moved into the decision slot, where it reads the beat registers. The beat-level behaviour is the same, and the lane's cases pass on both forms.

The mended RTL has 0.7% more cell area (6,026.6 against 5,984.7 um2 of synthesized cells before scan, with 88 more flops: the LAMBDA_INV taken with each beat and carried to the write-back, and the run's tag and count). The outline that follows from it at 54% is a core 96.768 um wide and a die of 24,413 um2, above the specification's 24,307 um2. The lane's outline is now frozen at release 1.2's core width of 96.336 um, as the reference partition's has been since its request freeing, and the core takes the new netlist at 54.2%. The frozen outline also keeps the top's floorplan as it was.

.. list-table:: The lane, partial sign-off with --record (slack, electrical, routing, power; ps and mW)
   :header-rows: 1

   * - layout
     - setup
     - hold
     - cell area (um2)
     - wire (um)
     - power
   * - release 1.2
     - +33.9
     - +9.9
     - 7,078.3
     - 356,091
     - 39.8
   * - mended RTL, frozen outline
     - +27.9
     - +7.8
     - 7,106.7
     - 351,742
     - 39.7

Top
---

The top's first global route on the mended lane left 1 track of overflow, an M2 edge at (367.65, 18.24) um in the south strip. The second, after the lane's tag comparison moved, left 1 at (316.92, 17.10) um. The router reported that edge 1 track over its adjusted capacity with free tracks left (GRT-9010). Both edges lie in the strip under lane 2, where the strip's M2 is 75 to 100% used over long stretches by the port registers and the slices.

To find what moved, release 1.2's commit was laid out again to global route beside it. Its lane netlist equals release 1.2's, and it routed with no overflow, as before. Against it, the second layout had:

* the lanes 0.4 um wider, so lane 1 to lane 3 stood 1 to 2 um further east;
* 4,437 cells in the strip between x = 300 and 400 um, against 3,373. The admission control had 36 of its registers between x = 360 and 400 um, against 3, and slice 0's and slice 1's cells had spread east;
* 299 gcells with M2 full outside the blocks, against 219, 84 of them between x = 320 and 400 um, against 31;
* a lane clock tree 15 ps shorter inside the lane, with 87 more clock buffers and 500 fewer hold buffers at the top.

Keeping 10% of M2 rather than 15% in global routing (``flow/scripts/route_top_prepare.tcl``) gave the router its track. The same layout then routed globally with no overflow, and detailed routing ended with no violations. With the lane's outline frozen as well, the top's blocks stand where they did in release 1.2. That layout is kept. A probe of it with 15% of M2 also routed with no overflow, after four rounds. The 10% setting stays, because the last M2 track of the strip moved with each netlist.

.. list-table:: Global route of the top (gcells outside the blocks at capacity, ``make review-gcells``; timing from the stage's summary, ps)
   :header-rows: 1

   * - layout
     - overflow
     - M2 full
     - setup SS, FF
     - hold SS, FF
   * - release 1.2's commit, laid out again
     - 0
     - 219
     - +233.8, +457.6
     - +60.6, +19.8
   * - mended RTL, tags at the lane's pins
     - 1
     - not kept
     - +256.7, +468.3
     - +55.9, +16.9
   * - tags in the decision slot
     - 1
     - 299
     - not kept
     - not kept
   * - the same, 10% of M2
     - 0
     - not kept
     - +252.7, +466.1 (final)
     - +56.2, +16.9 (final)
   * - frozen lane outline, 10% of M2 (kept)
     - 0
     - 191
     - +250.2, +467.7
     - +59.7, +19.3
   * - frozen lane outline, 15% of M2 (probe)
     - 0
     - 237
     - +237.6, +463.8
     - +59.7, +19.3

The kept top has 28,632 cells and 4,330.5 um2 of cell area after the routed repair (release 1.2: 27,962 and 4,278.0). Its partial sign-off with --record passed slack (setup +21.5 ps, hold +12.7 ps), electrical, routing, exceptions and constrained, with 350,014 um of wire. That run counted the partitions' power only from their views (13.6 mW), so runs/signoff.csv keeps the whole run's 199.01 mW for the top. The router's lines are in ``tools/logs/top_overflow.txt``.

Forwarded clock
---------------

Flat timing on the kept layout failed on core_clk_out's window (``make flat-timing``, func at SS)::

   core_clk_out_offset_ps south 24.5 top 14.2
   core_clk_out_window_ps late 63.0 early -13.9 registers 674 worst_late 75.8 worst_early -30.8
   window_setup_ps -13.0

The top's own sign-off passed, since it times the edge against the mean of every core register (+42.9 ps of output setup), while the neighbors' window counts from the 674 south-edge port registers, whose mean on this tree came 20 ps before the whole core's. The clock tree stage feeds the port buffer one stage above the leaves. On release 1.2's tree that put the edge 5.0 ps before the south registers' mean, and on this one 24.5 ps after it. With the common path credited and each branch derated, the window holds only while the edge lies within about 11 ps of that mean, and taps one stage apart differ by about 30 ps. The tree stage's estimate cannot choose between them: on this layout it read the present tap 15.7 ps late and the one above 14.9 ps early (extracted: 24.5 late), and on release 1.2's 7.2 ps late (extracted: 5.0 early).

The routed repair in func (``tools/eco_routed.tcl``) now chooses the tap on extracted wires, from the tree net that feeds the port buffer and the two above it, and reroutes the two nets that change::

   core_clk_out: clknet_18_6_0_net513 would put the edge -11.0 ps from the mean
   core_clk_out: clknet_17_11_0_net513 would put the edge -42.2 ps from the mean
   core_clk_out: edge 24.5 ps from the mean of the south-edge registers on clknet_19_8__f_net513
   core_clk_out: output513 moved to clknet_18_6_0_net513
   core_clk_out: edge -6.1 ps from the mean of the south-edge registers

.. list-table:: Flat timing on the layout's parasitics, func (ps)
   :header-rows: 1

   * - tap
     - offset at SS
     - window late, early at SS
     - setup, hold at SS
     - window late, early at FF
     - setup, hold at FF
   * - one stage above the leaves
     - +24.5
     - -13.0, +36.1
     - -12.9, +28.5
     - not read
     - +19.2, +9.0
   * - chosen on extracted wires (kept)
     - -4.0
     - +17.6, +9.7
     - +16.2, +9.7
     - +38.3, +16.7
     - +37.7, +9.0

A make signoff on that layout (commit dbe0c53) then passed every level, but flat timing on the sign-off's parasitics missed the window by 0.4 ps on the early side at SS: that extraction read the edge 9.3 ps earlier against the registers (-13.3 ps). The same run showed the APB outputs 24.0 ps short of shift hold at FF, on 34 ends, with the hold request of 150 ps that the constraint correction had set from an assumed offset of 100 ps between the APB and core trees. Measured on the layout, the shift delay lines leave the APB and reference trees 236 and 201 ps before the core tree's mean at SS after extraction (267 and 228 ps on the sign-off's parasitics), and flat timing asks the APB outputs for about 220 ps more hold at FF in shift than in func. The request went back to 250 ps.

The routed repair now also swaps the port buffer among its three threshold flavors and aims the edge 5 ps after the mean, between the two extractions. On the layout with the 250 ps request it chose the net one stage up with the RVT buffer (by the estimate +3.8 ps; after rerouting +9.8 ps by the repair's extraction and +11.0 ps in flat timing), and flat timing passes on both parasitics::

   core_clk_out: output513 on clknet_18_6_0_net513 with BUFx3_ASAP7_75t_R, edge 3.8 ps from the mean by the estimate
   core_clk_out: edge 9.8 ps from the mean of the south-edge registers

.. list-table:: Flat timing of the kept layout, func (ps)
   :header-rows: 1

   * - parasitics
     - offset at SS
     - window late, early at SS
     - window late, early at FF
   * - layout's
     - +11.0
     - +1.5, +23.5
     - +34.0, +20.0
   * - sign-off's
     - -2.9
     - +14.6, +8.9
     - +45.5, +7.2

The layout with the 250 ps request has 28,927 cells and 4,355.9 um2 of cell area, and release 1.3 is that layout (runs/release-1.3.rst).

Open
----

* The lane meets the mutant bar with no mutant to spare (26 of 30).
* The new stretch of the admission control towards the west was read, not traced to a cause.
* The tap is chosen from three nets and three flavors only, and the two extractions read the edge 9 to 14 ps apart, against a window of about 11 ps either side of the mean. On the kept layout the layout's own flat timing meets the window's late side by 1.5 ps. A tree on which no pair fits both extractions would fail, and flat timing is the check that shows it.
* The shift delay lines were not retuned to the offsets that their comment once gave; the hold request follows the measured offsets instead.
