Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported faults they could show, each with its failing case. A second review of the plan added R19 to R24. Each row gives the failing case, its severity, the fix that the specification now contains (or the reason for none), and the test or run that covers it. Runs are named as in the test plan of the verification page and the runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Basis and uplink paired by counts from the enable. With both streams at one beat per 48 cycles and the basis 20 cycles ahead, an enable in 20 of every 48 cycles pairs each subcarrier with the next one's regressor; with a lead of 636 beats the ring fills and both streams stop.
     - serious
     - Basis symbols carry a marker and a symbol number. Subcarrier j of uplink symbol n pairs with entry j + ALIGN_OFFSET of basis symbol n. After enable, reset or relock u_ref discards basis beats until a marker and the uplink passes through until an armed symbol start.
     - bench run ``test=align`` (leads 0, 636 and 1,272 beats, offsets 0, -3, +5, -5, random enable time), cases tb_align_plus5, tb_align_minus3 and tb_align_minus5
   * - R2
     - A PRB adapts at exponent 2, is gated at exponent 5 with the state left alone, and the stored weights give y eight times too large: 17 dB more PIM than without the canceller.
     - serious
     - Each state carries the exponent it belongs to, and the lane rescales the loaded copy by s = g - g_state (R20 moved the exponent from u_ref into the state).
     - bench run ``test=gate``, case tb_gate
   * - R3
     - The modulo-24 schedule needs updates exactly 24 cycles apart, but admission allowed any spacing of 48 or more. At 56 cycles the P products of one beat and pi of the next need four multipliers.
     - serious
     - A free-running 48-cycle frame at the top that the lanes and u_ref follow. Admission only in the frame's admission cycle, with a fixed latency from the slot.
     - bench run ``test=spacing`` (back to back, 49, 56 and random spacing), lane assertion on the start slot
   * - R4
     - With the P products pushed past the next antenna's pi slots, the new P is registered at about cycle 43, so the loop has about 5 cycles of margin, not 8.
     - minor
     - The slot table is part of the lane's section, and CMUL_PER_LANE is chosen with it.
     - lane assertion on the loop distance (exactly 5 cycles for P and 10 for w), and the loop's paths at SS (-38.0 ps placed with ideal clocks, +26.9 ps routed) in record review-01-lane-and-chains, and the whole lane's +33.9 ps in sign-off run lane-04
   * - R5
     - Software writes lambda twice, so the APB toggle is back at 0. A core reset clears the core's copy and its last-seen toggle, and the core runs the default while prdata reads the written value.
     - serious
     - On release of the core reset the core requests a reload of every configuration word.
     - bench run ``test=registers`` (even and odd write counts, then a core reset)
   * - R6
     - rst_n asserts 300 ps into a cycle with ul_in_valid and ul_in_ready high. A synchronous-reset ready is still high at the next edge, so a transfer completes into logic in reset. On loss of lock the stopped clock holds ul_out_valid high.
     - serious
     - Handshake outputs come from asynchronous-reset flops with a scan mux in front. The root clock gate closes only after the core reset is asserted.
     - bench runs ``test=resets`` and ``test=lock``, with the assertion that no transfer completes in reset
   * - R7
     - Four regressor copies of about 135 bits leave u_ref. Beside lane 0 that is about 540 horizontal wires in an 18 um strip with about 490 usable tracks.
     - serious
     - One registered bus with a register and tap at each lane pitch.
     - the top's global routes, runs top-04 and top-05: no gcell edge of the south strip short of tracks, and detailed routing of the top with no violation
   * - R8
     - A ul_out_ready registered near its pin is seen a cycle late, so with ready held high every beat is delivered twice.
     - serious
     - Data pins sample every cycle and the registered accept qualifies them. ul_out_ready reaches only the valid flop and a taken flop, and the data register loads one cycle after a transfer.
     - bench run ``test=backpressure`` (ready held, toggling, random) with a scoreboard that counts each beat once
   * - R9
     - One scan chain in a lane, against about 3,500 to 4,000 flops and the 2,000-flop limit.
     - serious
     - At most 1,800 flops a chain: four chains in a lane, three in u_ref and four of the top, 23 in all, since the top synthesized to more than 6,000 flops of its own.
     - the floorplan and scan check on each level, record review-01-lane-and-chains (longest chains 1,601 flops in a lane, 783 in u_ref and 1,702 at the top), and the scan shift simulation
   * - R10
     - A 2 x 2 block of SRAMs is 168 um tall in a lane of about 205 um and its pins face east and west, away from the datapath.
     - minor
     - Two columns of two SRAMs on the lane's west and east edges, the west pair mirrored, pins facing the middle.
     - the lane's floorplan picture, the columns and pin edges in the routed layout, and the routed SRAM paths (read +631.1 ps and write +242.3 ps at SS, input hold +25.1 ps at FF), record review-01-lane-and-chains
   * - R11
     - With a shared VSS, u_ref's return current can raise the PLL's ground by 2% while VDD_PLL drops 2%, so the PLL sees 4% while every per-net check passes.
     - minor
     - The PLL has its own VSS_PLL with its own bumps, and a project script holds the sum of both drops to 2%.
     - the sum script (``make check-pll-supply``, run top-05): 0.000% with the feed points over the PLL's own pins, and 2.58% (a fail) with one feed point a net; the top's own IR drop in its sign-off run
   * - R12
     - A 24-bit fixed-point P diverged within 1,400 symbols with a PIM-like basis, and 16-bit weights left 10 to 44 LSB of residual.
     - serious
     - P in block floating point (22-bit mantissas, one 6-bit exponent), weights chosen with the model within the 512-bit state word.
     - the lane's format study, and the bench workload on a PIM-like basis
   * - R13
     - s and the adapt flag come only with the PRB's first beat, and P / lambda needs 16 more multiplications than the 6 free slots.
     - serious
     - 1/lambda is applied at write-back by a serial scaler at the SRAM port. The load and rescale run before the antenna's own slot.
     - lane assertion at PRB boundaries, bench case tb_wrap
   * - R14
     - A lane that prefetches PRB p + 1 fetches PRB 106 after PRB 105 while the next beat is PRB 0.
     - serious
     - The lane loads a PRB's state when its first beat arrives, so no prediction is needed.
     - bench case tb_wrap (106-PRB carrier wrapping to PRB 0)
   * - R15
     - An initialization started over APB in mid-traffic loses to a later write-back of the last PRB, and the working registers carry the old state through it.
     - minor
     - Admission stops, the lanes drain, and the working registers are invalidated before the state is written.
     - bench run ``test=init`` (all antennas and one, in mid-traffic)
   * - R16
     - With METER_WINDOW = 1,272 the input side closes at admission and the output side later, so a read pairs window n's input power with window n-1's output.
     - minor
     - One window of admitted beats closes both sides on the same beat, and all 16 meters are snapshotted together with a sequence number.
     - bench run ``test=backpressure`` with ul_out_ready low across a window end
   * - R17
     - A normalized PRB's power is near full scale whatever the downlink level, so a gate on it never closes.
     - minor
     - Power is computed before normalization.
     - bench case tb_gate
   * - R18
     - The output buffer depth was not derived. With a one-beat buffer the credit round trip gives 14.3 M beats/s against 17.81 M.
     - minor
     - Depth from the round trip, at least three beats (derived in the top's section).
     - bench run ``test=workload``, FIGURE cycles_per_beat
   * - R19
     - core_clk starts at u_pll/clk_out and the port table had no clock output, so the neighbors cannot launch or capture on it. A neighbor clock 700 ps late makes 400 ps of UL delay arrive at 1,100 ps, while simulation and constraints, both on core_clk, pass.
     - serious
     - The core clock is forwarded on core_clk_out, taken from the tree at the south edge so that its edge lies at the mean arrival of the port flops, and the port delays count from that arrival.
     - the top's timing in both modes (clock latency and port checks of the sign-off run), and every bench run, which drives the neighbors from core_clk_out
   * - R20
     - One stored exponent for all eight antennas: initializing antenna 3 alone clears it, so the other seven load w/64 and P/4096; freezing antenna 4 while others adapt leaves antenna 4's weights off by 4.
     - serious
     - Each antenna's state carries its own g_state in spare bits of the matrix words; u_ref sends g, and each lane derives s per antenna and writes the exponent back only with the state it belongs to.
     - bench case tb_freeze (one antenna frozen, one antenna initialized), compared with the model
   * - R21
     - Basis lead of one full symbol, core reset at uplink symbol n: u_ref discards the rest of basis n+1, and basis n+2's marker arrives as uplink n+1 starts, so every later symbol pairs one off without an error.
     - serious
     - basis_in_symbol carries the symbol number. An uplink symbol start of symbol n arms only if basis symbol n is in the ring, and older basis symbols are freed.
     - bench run ``test=core_reset`` with a lead of 1,272 beats, and the reference partition's unit case ref_reset_lead
   * - R22
     - At a PRB change the state was to be written back and replaced before slot 0, while antenna 2k+1's last update of the old PRB still runs until slot 19 of the next frame.
     - serious
     - Two state banks per antenna. The new PRB is loaded just before the antenna's own slot, and the old bank is scaled and written back after its last update. A PRB revisited within LANE_RELOAD_FRAMES frames (a carrier of one PRB) waits at admission, so no register bypass is needed.
     - lane loop-distance assertion, bench case tb_wrap_single (one-PRB carrier)
   * - R23
     - The shift follows the largest component but the gate follows total power, so a gated PRB normalized with the stored shift overflows when one component is 1,800 and the rest 0 (1,800 x 128 does not fit 16 bits).
     - serious
     - Every PRB is normalized with its own shift, gated or not; only the loaded copy of the state is rescaled, and a gated state is not written back.
     - bench case tb_gate (one large component), the reference partition's unit test
   * - R24
     - ALIGN_OFFSET = 5 on a 106-PRB carrier: PRB 105 waits for five entries that do not exist, and ul_in_ready stays low for good.
     - serious
     - Availability, power and exponent count only the entries of the PRB inside the basis symbol. Subcarriers without an entry pass through.
     - bench cases tb_align_plus5 and tb_align_minus5, the reference partition's unit test

Record addressing
-----------------

The reference partition gives every PRB window that starts in the basis stream the next of its 128 record addresses, and sets a symbol's base back by the PRB of its first window, so that PRB q of the symbol still reads base + q. A short or closed symbol then takes only the addresses of the windows it started. The section Statistics and the gate of Reference partition (pimc_ref) argues that at most 114 windows have entries in the ring, so an address never comes back while its record can still be read. This change was reviewed in the same way as the plan: we worked cases through the writer, the symbol table and the admission pipeline by hand, and ran each one as a case of the reference partition's unit test.

The cases are written by ``tests/ref/gen_review_cases.py``. gen_ref_cases.py calls it, so the committed cases stay exactly what the generator writes. Each case was run with ``make -C tests/ref``, which replays the port log through the model and compares every answer and regressor. Eleven of them are also predicted (the two ref_review_arm cases, ref_review_offset_max, the two long runs and the six reset and re-arm cases), so the testbench checks their answers as they come and fails when credit holds a basis beat back. To make a reused record visible, the basis of every case draws a new scale for each PRB of each symbol, so two windows that share an address almost never have the same exponent.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - case
     - what it holds
     - result (ok, pass, wait)
   * - ref_review_lengths_128
     - 128 PRBs, basis symbols of 1, 2, 11, 12, 13, 25 and 300 entries between whole ones, with the basis exactly one symbol ahead
     - matches the model (4,956, 11,940, 0)
   * - ref_review_lengths_106
     - 106 PRBs, ALIGN_OFFSET -11 (entry 0 at subcarrier 11), symbols of 1, 2, 14, 26 and 120 entries, with a lead of 1,260 beats
     - matches (5,193, 7,527, 0)
   * - ref_review_dense
     - 128 PRBs, ALIGN_OFFSET -11, symbols of 314 entries that touch 28 windows each, sent as fast as credit allows, so the four slots hold 112 windows
     - matches (3,403, 8,885, 0)
   * - ref_review_lead_0, _1271, _1272, _1273
     - 106 PRBs with short symbols of 36 and 5 entries, and leads of 0, 1,271, 1,272 and 1,273 beats
     - all four match (3,852 ok each)
   * - ref_review_offset_min, _max
     - 128 PRBs with ALIGN_OFFSET -2,048 and +2,047, so no symbol has a window
     - match, every beat passes
   * - ref_review_offset_last_prb, _edge
     - ALIGN_OFFSET -1,535 on 128 PRBs and -1,271 on 106 PRBs, so each symbol has one window of one entry in its last PRB and the base is set back by 127 and 105
     - match (2 and 3 ok)
   * - ref_review_offset_beyond
     - ALIGN_OFFSET -1,272 on 106 PRBs, so the first PRB equals PRBS and no symbol has a window
     - matches, every beat passes
   * - ref_review_offset_1261
     - 128 PRBs, ALIGN_OFFSET +1,261, a short symbol of 100 entries so that the stream arms
     - matches (275, 4,333, 936)
   * - ref_review_no_window
     - 106 PRBs, ALIGN_OFFSET +30, symbols of 20 and 30 entries with no window and of 31 and 1 entries
     - matches (4,968, 6,480, 372)
   * - ref_review_long_106, _53
     - 26 symbols on 106 PRBs with ALIGN_OFFSET -30 and 48 symbols on 53 PRBs with +7, every fourth symbol short, so the running address wraps 18 and 17 times
     - match (27,030 and 25,483 ok)
   * - ref_review_reset_short, _last, _wrap
     - a core reset one cycle after the window of PRB 3 opens in a short symbol, after the window that takes address 127, and after the one that wraps to 0
     - match (4,004, 3,774 and 3,774 ok)
   * - ref_review_rearm_short, _last, _wrap
     - a re-arm pulse in the cycle of the same three basis beats, taking effect at the frame four cycles later
     - match (4,004, 3,774 and 3,774 ok)
   * - ref_review_arm_107, _128
     - 107 and 128 PRBs, whole symbols, the basis 20 cycles ahead of the uplink
     - match (3,852 and 4,608 ok), R25
   * - ref_review_offset_1262, ref_review_offset_last_entry
     - 128 PRBs, ALIGN_OFFSET +1,262 and +1,535, a short symbol of 100 entries so that the stream arms
     - match (274 and 1 ok, 937 and 942 waits), R26

We found no fault in the record addressing itself. The points of the argument were checked as follows:

* The 114-window bound holds. The in-use part of the ring is one run of at most 1,280 entries of at most four symbols, and the free pointer only moves forward between re-arms and resets. If a record were read after a newer window at the same address had written it, 129 windows would have had entries in the ring in the cycle in which the last entry of the newer window was written. One step of the page is not exact: when window w + 128 writes its record, its last entry need not be in the ring any more, because a request can free its symbol in the few cycles between the entry and the record. The conclusion still holds if the argument is made at the cycle in which that entry is written. A probe that was bound into the testbench for this review, and is not kept, counted at most 111 windows started between a window's start and a read of its record (ref_review_dense), against the 113 that the bound allows. It counted 107 at a lead of one symbol and 103 in the long runs.
* The base set back by the first window's PRB gives the first window the running address exactly, whether the first PRB is 2, 105 or 127. When the first PRB is negative, the base is the running address and PRB 0 takes it. When the first PRB is at or beyond PRBS, the base is wrong (for PRBs of 128 or more only their low seven bits are subtracted), but such a symbol has no window, and no PRB of it is ever admitted.
* A symbol with no window takes no address, and the next symbol gets the same base. The table keeps a base for it that is never read, because every admitted beat has its entry inside a window that has completed.
* The running address is 0 after a core reset, and the records themselves are not reset. Every record that is read after a reset was written after it, because a PRB is admitted only once its window's count has moved, and the record is stored within two cycles of that, at least 30 cycles before any read. A re-arm leaves the running address alone, which is harmless because it empties the ring.

Two faults came up while we worked the cases for 128 PRBs and ALIGN_OFFSET at its limits. Neither is in the record addressing. Both come from a ring that holds one symbol of 106 PRBs while PRBS may be up to 128. Before the fix below, the ring held at most 1,273 entries of one symbol without a read, which is why ALIGN_OFFSET +1,261 still passed and +1,262 did not.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R25
     - 128 PRBs (or 107), whole basis symbols. The stream starts disarmed, so no entry of the uplink's symbol is read and credit holds the basis back after 1,273 entries of that symbol, 263 short of its end on 128 PRBs. At the next symbol start, basis symbol n has not reached the ring, so the stream stays disarmed, and the freeing by that same request comes too late. This repeats at every symbol, so on such a carrier nothing is ever cancelled after a reset, a re-arm or a disarm. Short basis symbols hide it, which is why the 128-PRB cases of the unit test arm.
     - serious
     - Fixed. Each request frees the entries of its own basis symbol before the first entry of its PRB, whatever the answer and whether the stream is armed or not (the third way of the free pointer in the section Ring and pointers of Reference partition (pimc_ref)). Rule 6 of the arming rules now also passes and disarms a beat whose PRB is below that of the previous admitted beat of its symbol, because the entries of a skipped PRB may already be freed.
     - ref_review_arm_107 and ref_review_arm_128 match and pass with ``+check`` (3,852 and 4,608 ok, credit never low), as do ref_free_back, ref_free_offset_minus400 and ref_free_count_bound. Before the fix (f7f5918) all five failed when credit held a beat back, the first four at cycle 61,563.
   * - R26
     - 128 PRBs, ALIGN_OFFSET from +1,262 to +1,535, stream armed. Uplink PRB 0 pairs with entries ALIGN_OFFSET to ALIGN_OFFSET + 11, and no entry before them is ever read, so the ring must hold 12 + ALIGN_OFFSET entries of the symbol. It holds 1,273, so PRB 0 waits for entries that credit keeps out, no newer basis symbol can arrive to end the wait, and the uplink stalls for good, as in R24. By the same count, every carrier of more than 106 PRBs stalls for ALIGN_OFFSET from 1,262 to 12 x PRBS - 1. Beyond that no entry is inside the symbol and every beat passes (ref_review_offset_max).
     - serious
     - Fixed by the freeing of R25. While PRB 0 waits, each request frees the entries before entry ALIGN_OFFSET as far as the count has reached.
     - ref_review_offset_1262 and ref_review_offset_last_entry complete and match (937 and 942 waits), and ref_review_offset_1261 still matches. Credit is low in them for 12,702 cycles, while basis symbol 2 is held for the uplink that waited in symbol 1, so they are not predicted. ref_free_offset_1400 is predicted and passes with ``+check`` (2,592 waits, credit never low). Before the fix (f7f5918) the first two timed out at cycle 2,000,000 with 3,072 of 4,608 uplink beats taken, and ref_free_offset_1400 failed when credit held a beat back.

The results are from ``make -C tests/ref`` on commit b77f661, where all 74 cases of the unit test match the model.

Not covered:

* Only the unit test at RTL was run, in the simulator of its Makefile. There was no run on a netlist, no four-state run of these cases and no formal proof of the bound.
* No case reaches the 113 windows that the bound allows. The densest case reached 111.
* The fix of R26 was run only on 128 PRBs, and that of R25 on 128 PRBs and in ref_review_arm_107. The freeing was not run on a netlist.
* The review cases use schedules without jitter, core resets of six cycles and re-arms that keep the configuration. A re-arm that changes PRBS or ALIGN_OFFSET between symbols with different first PRBs was not worked.
* ALIGN_OFFSET between -2,048 and -1,536, where the first PRB is 128 or more, was run only at -2,048.
