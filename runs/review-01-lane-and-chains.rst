Review 01: the lane's loop and memories, and the scan chains of every level
===========================================================================

This run checks three cases of the design review on the layouts that stand, without rebuilding any of them: the lane's RLS loop (R4), the scan chain lengths (R9) and the lane's memory columns and paths (R10). The timing comes from one session for each of the lane's databases (``make review-timing-lane``, which runs ``flow/scripts/review_timing.tcl`` in the flow's environment and writes ``reports/review_placed.txt`` and ``reports/review_routed.txt`` with one report for each group of paths). Setup is taken at SS and hold at SS and FF, in mode func, with the lane's constraints as committed (``constraints/pimc_lane.func.sdc``). The placed database is timed with ideal clocks on placement estimates. The routed one is timed with propagated clocks on the flow's extraction (``6_final.spef``), which is read before the constraints and again after them, so that the port budgets count from the built tree and the ports' loads are annotated.

Both sessions first give the whole lane's figures of the runs that made the databases, -38.0 ps WNS, -925.0 ps TNS and +24.0 ps of hold at placement (run place-01) and +26.9 ps of setup with +31.3 ps of hold at SS and +10.2 ps at FF after routing (run lane-02). The figures below therefore belong to those runs' commits.

R4: the loop's margin
---------------------

In cycles, the slot table of the lane's section gives the smallest loop distance as 5 cycles for P (P22 and P02) and 10 for w (w1 and w3), with CMUL_PER_LANE = 2. The datapath asserts exactly these two figures. We ran the lane's testbench (the build and the five cases of ``tests/lane/run.sh``) on the committed RTL, and every case passes with the assertions on. To show that 5 and 10 are the true minimum and not a loose bound, the same cases were run on a copy of the datapath with the margin raised to 6 for P, and then to 11 for w. Every case then fails early in its run, on P22 and on the real part of w1 of antenna 0, the entries with the shortest distance in the table::

   [342000] %Error: pimc_lane_datapath.sv:789: Assertion failed in tb_lane.dut.u_datapath.g_check[0].g_p[2]: 'assert' failed.
   [351000] %Error: pimc_lane_datapath.sv:793: Assertion failed in tb_lane.dut.u_datapath.g_check[0].g_w[2]: 'assert' failed.

In time, the loop's registers are the two working banks (1,154 registers behind 32 clock gates) and the datapath (3,570 registers, from the operand selects through the multipliers, pi, Q, the reciprocal and k to the update stages). We timed every path among them, and also the paths into the banks, out of the banks and into the banks' clock gates on their own.

At placement the lane's whole miss lies in the loop. All 94 failing ends and the -925.0 ps of TNS are loop paths, and the worst (-38.0 ps) is the reciprocal's first Newton product (``u_datapath.u_recip.product[33]``), as place-01 found. Two paths that read the working bank into the search for the largest diagonal entry (``u_datapath.g_context[0].largest_q``) miss as well, by up to 9.5 ps. After the clock tree, its repair and routing, every loop path meets. The worst has +26.9 ps, again inside the reciprocal, from its table estimate through a chain of full adders to the result (``u_datapath.u_recip.r_mant``)::

                         254.3  254.3   clock network delay (propagated)
   ...
        3    3.2  118.0  116.2  802.5 v _60337_/SN (FAx1_ASAP7_75t_L)
   ...
                               1159.0   data arrival time
                         220.4 1220.4   clock network delay (propagated)
                         -31.3 1185.9   library setup time
                                 26.9   slack (MET)

The loop therefore sets the lane's WNS at both stages, and its margin in time is the lane's own setup margin. The writes into the working state have +91.4 ps and the reads out of it +27.6 ps.

R9: chain lengths
-----------------

``python3 scripts/check_floorplan.py`` was run as ``make check-floorplan-LEVEL`` runs it, on ``build/flow/pimc_lane/results/6_final.def``, ``build/flow/pimc_ref/results/6_final.def`` and, because the top is not routed yet, ``build/flow/pimc_top/results/3_place.def``. The top's run takes the lane's and u_ref's abstract LEFs and the PLL's LEF, as the make target does. The script is the one committed at a8e629f. It reads a routed DEF without trouble, and on the two partitions' placed DEFs it gives the same chains. Every level passes with no fault, every chain reaches its scan_out port and no flop is left off a chain::

     scan chain 19: 1702 flops
     scan chain 20: 1702 flops
     scan chain 21: 1702 flops
     scan chain 22: 1701 flops
   PASS floorplan check of pimc_top: 0 faults

.. list-table:: Scan chains of each level (``scripts/check_floorplan.py``)
   :header-rows: 1

   * - level
     - DEF
     - chains
     - flops a chain
     - flops
     - under the 1,800 of the plan
     - under the 2,000 limit
   * - pimc_lane
     - routed (6_final.def)
     - 4 (scan_in[0] to [3])
     - 1,601, 1,601, 1,601, 1,601
     - 6,404
     - 199
     - 399
   * - pimc_ref
     - routed (6_final.def)
     - 3 (scan_in[0] to [2])
     - 783, 783, 782
     - 2,348
     - 1,017
     - 1,217
   * - pimc_top
     - placed (3_place.def)
     - 4 (scan_in[19] to [22])
     - 1,702, 1,702, 1,702, 1,701
     - 6,807
     - 98
     - 298

The top passes ports 0 to 18 straight to the partitions, so the chip has 4 x 4 + 3 + 4 = 23 chains, and the longest has 1,702 flops. The top's own chains come closest to the plan, with 98 flops to spare on each.

R10: memory columns and paths
-----------------------------

The lane's routed DEF places its four memories as follows::

   - u_matrix0.u_mem fakeram_256x128 + FIXED ( 1296 36720 ) FN ;
   - u_matrix1.u_mem fakeram_256x128 + FIXED ( 1296 122880 ) FN ;
   - u_matrix2.u_mem fakeram_256x128 + FIXED ( 80352 36720 ) N ;
   - u_weight.u_mem fakeram_256x128 + FIXED ( 80352 122880 ) N ;

The memory's LEF puts all 267 signal pins on its west edge (x = 0), on M4. The east column stands as drawn (N), so its pins lie at x = 80.352 um and face west into the lane. The west column is mirrored about its vertical axis (FN in the DEF, the MY of the floorplan page), so its pins lie at x = 18.016 um and face east. Between the two pin edges the datapath has 62.3 um. The floorplan check's memory test passes on the routed DEF.

.. list-table:: Memories of the lane (``6_final.def``, um)
   :header-rows: 1

   * - memory
     - column
     - origin
     - orientation
     - pin edge
   * - u_matrix0
     - west, lower
     - 1.296, 36.720
     - FN (mirrored)
     - x = 18.016, facing east
   * - u_matrix1
     - west, upper
     - 1.296, 122.880
     - FN (mirrored)
     - x = 18.016, facing east
   * - u_matrix2
     - east, lower
     - 80.352, 36.720
     - N
     - x = 80.352, facing west
   * - u_weight
     - east, upper
     - 80.352, 122.880
     - N
     - x = 80.352, facing west

This agrees with the Memories part of the floorplan page. The columns stand on the west and east edges of the core (1.08 to 97.416 um), the west one mirrored, and they are centred in height, which leaves 35.64 um below them and 38.82 um above. One sentence of the page does not hold exactly. It says that every memory origin lies on the 2.16 um grid, which is true of the lower two (36.72 um), but the upper two stand one memory height and one 2.16 um gap higher, at 122.88 um, and 84 um is no multiple of 2.16 um. Their pins are still on tracks, because 122.88 um is a whole number of the 0.048 um M4 pitch, and the router left no violation.

The worst read path, from u_matrix2 in the east column, has +631.1 ps at SS after routing. Of its delay, 239.8 ps is the memory's clock-to-output (218 ps in the typical view, with the 10% derate) and 40.7 ps the wire to the load register. The worst write path (+242.3 ps) is not a data path but the initialization select (``sram_init``), which chooses every data input between the fresh state word and the write-back, and reaches them through repeaters and hold buffers. Hold at the memory inputs is +25.1 ps at FF and +119.5 ps at SS, with the memory's 50 ps hold requirement counted in::

                                170.8 ^ u_matrix0.u_mem/clk (fakeram_256x128)
                          50.0  220.8   library hold time
   ...
                                 25.1   slack (MET)

.. list-table:: Memory paths of the routed lane, worst end of each memory (``reports/review_routed.txt``, ps)
   :header-rows: 1

   * - memory
     - read setup SS
     - write setup SS
     - input hold FF
   * - u_matrix0
     - +655.0
     - +260.1
     - +25.1
   * - u_matrix1
     - +677.7
     - +358.4
     - +31.6
   * - u_matrix2
     - +631.1
     - +242.3
     - +26.9
   * - u_weight
     - +676.0
     - +320.9
     - +26.5

The west and east columns differ by no more than 24 ps on their reads, so the mirrored column costs nothing. Every memory figure rests on the typical-only view with its 10% derate and is an estimate.

Figures
-------

.. list-table:: Figures of this run and where each came from
   :header-rows: 1

   * - case
     - figure
     - placed
     - routed
     - database
     - commit
   * - R4
     - smallest loop distance, P and w (cycles)
     - 5 and 10
     -
     - RTL, lane testbench, five cases
     - a8e629f
   * - R4
     - loop paths, setup SS (ps)
     - -38.0 (94 ends, -925.0)
     - +26.9
     - pimc_lane 3_place.odb, 6_final.odb with 6_final.spef
     - 14e68e9, c45f4e7
   * - R4
     - reads of the working banks, setup SS (ps)
     - -9.5 (2 ends, -13.8)
     - +27.6
     - as above
     - 14e68e9, c45f4e7
   * - R4
     - writes of the working banks, setup SS (ps)
     - +64.1
     - +91.4
     - as above
     - 14e68e9, c45f4e7
   * - R4
     - the banks' clock gates, setup SS (ps)
     - +327.8
     - +143.5
     - as above
     - 14e68e9, c45f4e7
   * - R4
     - loop paths, hold FF (ps)
     - +7.8 (ideal clocks)
     - +10.2
     - as above
     - 14e68e9, c45f4e7
   * - R9
     - longest chain, lane (flops)
     - 1,601
     - 1,601
     - pimc_lane 3_place.def, 6_final.def
     - 14e68e9, c45f4e7
   * - R9
     - longest chain, u_ref (flops)
     - 783
     - 783
     - pimc_ref 3_place.def, 6_final.def
     - 9bb1f18, 7225a6b
   * - R9
     - longest chain, top (flops)
     - 1,702
     - not routed
     - pimc_top 3_place.def
     - c2891b7
   * - R10
     - memory read, setup SS (ps)
     - +642.8
     - +631.1
     - pimc_lane 3_place.odb, 6_final.odb with 6_final.spef
     - 14e68e9, c45f4e7
   * - R10
     - memory write, setup SS (ps)
     - +327.4
     - +242.3
     - as above
     - 14e68e9, c45f4e7
   * - R10
     - memory inputs, hold SS (ps)
     - +72.7 (ideal clocks)
     - +119.5
     - as above
     - 14e68e9, c45f4e7
   * - R10
     - memory inputs, hold FF (ps)
     - +1.8 (ideal clocks)
     - +25.1
     - as above
     - 14e68e9, c45f4e7

The commits of the databases are those of the runs table for place-01, lane-02, place-02, ref-01 and top-03. The lane's RTL, constraints and layout scripts have not changed since c45f4e7, except for a counter that only the assertions read, and the testbench ran on a8e629f.

Not checked
-----------

* The sign-off run extracts the lane again, and lane-04 gave the whole lane +33.9 ps on its own extraction. Its report was not searched for the loop's paths, so the +26.9 ps here rests on the flow's extraction.
* Hold was timed at SS and FF only, not at the typical corner, and mode shift was not timed.
* Placed hold figures are taken with ideal clocks and before the hold repair, and count for nothing.
* The scan shift simulation through every chain, the other half of R9's cover, was not run, and the top's chains were counted on its placement only.
* The lane's floorplan picture, the other half of R10's cover, was not drawn again.
* The copies of the datapath with the raised margins lived in the build folder and are not kept.
* The fast libraries' XNOR2 and XOR2 arcs that the linked slow cells lack (four warnings) are passed by, as in the flow's own runs.
* Only one lane was checked. The four instances share the same partition layout.
