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
