Reference partition (pimc_ref)
==============================

u_ref holds the basis stream in a ring of 1,280 entries, one entry per basis beat, and pairs each uplink subcarrier with its entry. The statistics of every uplink PRB (its regressor power and its block exponent) are computed while the basis is written, so that they are ready when the PRB's first uplink beat arrives. In each frame the top asks whether the waiting uplink beat can be cancelled now, must pass through or must wait, and 24 cycles after it takes the beat u_ref drives the normalized entry on the regressor bus.

The partition is split into a configuration block (pimc_ref_config), the basis writer with the credit (pimc_ref_writer), the window statistics (pimc_ref_stats), the record store (pimc_ref_records), the symbol table (pimc_ref_table), the admission pipeline (pimc_ref_admit), the ring memories (pimc_ref_ring) and the output register (pimc_ref_normalize). Every port is registered next to its pin. The beat-level model is ``model/ref_model.py`` and follows this page exactly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk, rst_n
     - in
     - 1 each
     - core clock and synchronous core reset, active low
   * - test_mode, scan_en, scan_in
     - in
     - 1, 1, 3
     - scan controls; scan_en is the test enable of every clock gate
   * - scan_out
     - out
     - 3
     - scan chains, stitched by the layout flow (0 in the RTL)
   * - frame
     - in
     - 1
     - high for one cycle in every 48
   * - basis_valid, basis_first, basis_symbol, basis_data
     - in
     - 1, 1, 4, 128
     - basis push: a beat, its marker, its symbol number (modulo 16) and four complex terms
   * - basis_credit
     - out
     - 1
     - room for REF_BASIS_SKID more beats
   * - adm_req_valid, adm_req_symbol, adm_req_prb
     - in
     - 1, 4, 7
     - admission request, sampled in the frame cycle
   * - adm_ok, adm_pass
     - out
     - 1 each
     - answer, REF_ADM_LATENCY cycles after the frame, held for 48 cycles
   * - adm_take
     - in
     - 1
     - the top admits the requested beat, REF_TAKE_OFFSET cycles after the frame
   * - rgr_valid, rgr_adapt, rgr_shift, rgr_data
     - out
     - 1, 1, 4, 128
     - regressor bus, one cycle long, REF_RGR_LATENCY cycles after adm_take
   * - cfg_enable, cfg_align_offset, cfg_carrier_prbs, cfg_gate_threshold
     - in
     - 1, 12, 8, 32
     - ENABLE, ALIGN_OFFSET (signed), PRBS (1 to 128) and GATE_THRESHOLD
   * - cfg_rearm
     - in
     - 1
     - one-cycle pulse that re-arms the stream
   * - stat_armed
     - out
     - 1
     - the stream is armed

Ring and pointers
-----------------

The ring is five 256 x 128 single-port memories. Entry position p (0 to 1,279) lives in bank p mod 5 at row p / 5, so consecutive basis beats go to different banks. The write pointer counts position, bank and row together and has a wrap bit, so that a full ring and an empty one differ. The free pointer, also with a wrap bit, marks the oldest entry that the uplink may still read. Entries from the free pointer up to the write pointer are in use.

Each basis symbol in the ring has a slot in the symbol table, which has four slots kept in arrival order. A slot holds the symbol's tag, the ring position of its entry 0, the base of its PRB records and its entry count. The count moves when an entry's statistics are complete, not when the entry is written. An entry that a count includes is in the ring until the free pointer passes it, and the record of a window that the count completes is written in the next cycle, long before any read of it.

The free pointer moves in three ways:

* When a request names uplink symbol n, the basis symbols that the uplink has passed are freed, whether the beat is then cancelled, passed or told to wait, because the uplink never returns to an older symbol. If basis symbol n is in the ring, every symbol that came before it is freed. If it is not, each symbol at the head of the table is freed unless its tag is n, n + 1 or n + 2. The free pointer then jumps to the entry 0 of the first slot left, or to the write pointer if none is left.
* Two cycles after the ring read of a cancelled beat, the free pointer moves past the entry just read.
* In the same cycle as the freeing of older symbols, and after it, a request whose basis symbol n is in the ring (it is then the head slot) and whose PRB q is below PRBS frees the entries of that symbol before entry k = min(max(12 x q + ALIGN_OFFSET, 0), C). C is the symbol's count as the request read it, so entry k is never past the write pointer. The free pointer moves to entry k only if that is ahead of it, so it never moves back. This too holds for every answer, armed or not. Within a symbol the uplink only moves forward and the stream arms only at a symbol start, so no entry before the first entry of the requested PRB is read again. The slot itself stays in the table.

A symbol that is freed while it is still being written is closed, and its remaining beats are discarded up to the next marker. A marker that finds all four slots taken is discarded with its symbol, unless the request of that cycle frees a slot. Tags count modulo 16, so only a basis that runs sixteen or more symbols ahead could be paired by a repeated tag, far beyond the lead of one symbol that the interface allows.

Credit and the input buffer
---------------------------

A basis write never waits, because it always has its bank. The only buffer needed is the room for the beats that are already on their way when basis_credit falls, and that room is kept in the ring itself. basis_credit is high in cycle t when, counting every beat that reached the basis port up to cycle t - 2, at least REF_BASIS_SKID entries are free and at most three symbol slots are in use. So when basis_credit is high in cycle t, u_ref can store REF_BASIS_SKID (8) beats that reach the port in cycle t - 1 or later. A beat may reach the port in cycle p only if basis_credit was high in cycle p - d, for a fixed delay d of at most 6 cycles through the top. The unit testbench pushes with d = 6.

Credit therefore falls only when eight entries short of overwriting an entry that the uplink may still read, or when all four symbol slots are taken. Of the uplink's own symbol the ring holds the entries from the first one of the requested PRB, or from the one after the last read if that is later. With a lead of one symbol of 106 PRBs (1,272 beats) it thus holds the rest of the uplink's symbol and the part of the next one that has arrived, about 1,271 - ALIGN_OFFSET entries while the uplink is cancelled, and up to 11 more while it passes through. For an ALIGN_OFFSET of 0 or more the eight spare entries are the skid, and a negative offset holds the lead back by as many beats. A symbol of more than 106 PRBs does not fit the ring, so its basis gets in only as the uplink frees the entries before the requested PRB.

Pairing
-------

Uplink subcarrier j = 12 x PRB + (subcarrier in the PRB) of uplink symbol n pairs with entry e = j + ALIGN_OFFSET of the basis symbol whose tag is n. A basis symbol has 12 x PRBS entries. Entries outside 0 to 12 x PRBS - 1 do not exist, so their subcarriers pass through. Beats after entry 12 x PRBS - 1 and before the next marker are discarded, and a marker that arrives early closes a short symbol.

u_ref counts the subcarrier in the PRB itself from the admitted beats (adm_take). A beat whose symbol and PRB equal those of the previous admitted beat has the previous count plus one, and any other beat has count 0. A count past 11 passes through.

For example, with ALIGN_OFFSET = 5 on a 106-PRB carrier, PRB 105 holds subcarriers 1,260 to 1,271 and entries 1,265 to 1,276. Only entries 1,265 to 1,271 exist, so the first seven subcarriers of PRB 105 are cancelled once those seven entries are in, and subcarriers 1,267 to 1,271 pass through. With ALIGN_OFFSET = -5 the first five subcarriers of PRB 0 pass through, and PRB 0 is admitted when entries 0 to 6 are in.

Arming
------

After a core reset and after a re-arm the stream is disarmed. The basis writer then discards beats until a marker (basis_first), and the uplink passes through. An uplink beat is a symbol start when its PRB is 0 and its symbol number differs from that of the previous admitted beat. The first admitted beat after a reset or a re-arm is never a symbol start. The request of a beat is decided by these rules, in this order:

#. ENABLE is low: pass. The stream stays disarmed.
#. At a symbol start of symbol n, the stream arms if basis symbol n is in the ring. If it is not, and the stream was armed and the newest basis symbol seen so far is n - 1, the beat waits (a late basis). Otherwise the stream disarms.
#. At any other beat the stream stays armed only if basis symbol n is in the ring.
#. Disarmed: pass.
#. A count past 11, a PRB at or beyond PRBS, or an entry outside the symbol: pass, and the stream stays armed.
#. The beat's PRB is below that of the previous admitted beat of the same symbol, or its entry is at or before the last one read in the same symbol (the uplink went back): pass and disarm. The first half is needed because the entries of a PRB that the uplink skipped may already be freed and overwritten while the symbol's count still covers them.
#. Every entry of the PRB that lies inside the symbol is in the ring: ok.
#. A newer basis symbol has arrived, so the missing entries will never come: pass and disarm.
#. Otherwise the beat waits.

A request changes nothing but the freeing of the ring. The count, the previous beat and the arm state move only at adm_take. The top takes a beat only on ok or pass.

The basis symbol being seen in the ring means that its entry 0 has passed the statistics, so an armed uplink waits at a symbol start only while the basis is behind by less than a symbol. The cases below follow from the rules, and the unit test covers each:

* Reset with a one-symbol lead. The uplink is in symbol 1 and the basis in symbol 2 when the core resets. The basis of symbol 2 is discarded up to the marker of symbol 3. Uplink symbol 1 passes through, symbol 2 finds no basis symbol 2 and passes through, and symbol 3 arms on its own basis symbol. Pairing by markers alone would have locked one symbol off.
* The basis skips symbol 2. An armed uplink at the start of symbol 2 waits while the newest basis symbol is 1. When basis symbol 3 is seen, symbol 2 is known to be gone, so the uplink disarms and passes symbol 2, and arms again at the start of symbol 3. It never waits on a symbol that has gone.
* The tags disagree. A basis whose tags never match the uplink's leaves the stream disarmed, and its symbols are freed from the head of the table as the uplink asks for other symbols, so the basis is never stalled for good.
* A short basis symbol. The PRBs past its last entry pass through and the stream disarms when the next marker is seen.

Statistics and the gate
-----------------------

Entry e of a symbol belongs to the window of uplink PRB floor((e - ALIGN_OFFSET) / 12), if that PRB lies in 0 to PRBS - 1. The writer starts each symbol from the PRB and subcarrier of entry 0, which the configuration block derives from ALIGN_OFFSET, and counts on from there, so each window is seen as a run of consecutive entries. A window starts at subcarrier 0 or at entry 0, and ends at subcarrier 11 or at the symbol's last entry.

Over the entries of its window the statistics add the power, the sum of I^2 + Q^2 of all four terms before normalization (37 bits), and OR together the magnitudes of all components, with -32768 counted as 32768. At the window's last entry the record store receives:

* the block exponent g, the largest shift from 0 to 15 for which the largest magnitude m meets m x 2^g <= 32767, which is 14 minus the position of the highest set bit of the OR (0 for m of 16,384 or more, and 0 for an all-zero window);
* the adapt flag, set when power / 32 >= GATE_THRESHOLD and power > 0.

GATE_THRESHOLD is read when the window's last entry is accumulated, five cycles after that beat is at the port. For example, a PRB of components within plus or minus 3 and one component of 20,000 has g = 0 and a power of about 4.0e8, so with GATE_THRESHOLD = 20,000,000 it is gated (4.0e8 / 32 = 1.25e7). It is still sent with its own g = 0, so the large component does not wrap, as it would at the g = 12 that its small components alone allow.

The records are kept in window order, 128 deep. The writer hands out record addresses the way it hands out ring positions, one to each window as it starts, modulo 128. A symbol's base is set so that PRB q of the symbol is at base + q. With ALIGN_OFFSET = -30, for example, the first window of a symbol is PRB 2, so a symbol whose first window takes address 40 has base 38. A short or closed symbol thus uses only the addresses of the windows it started, and a PRB whose window the symbol did not complete is never looked up, because its beats pass or wait. The lanes keep the stored exponents of the state, so u_ref keeps none.

A record's address comes back only after 128 more windows have started. A run of n consecutive entries of one symbol touches at most (n + 22) / 12 windows, and the ring holds at most 1,280 entries of at most four symbols, so the entries in the ring belong to at most (1,280 + 4 x 22) / 12 = 114 windows. When window w + 128 writes its record, its last entry is in the ring, and an entry of window w still in the ring would make 129 windows. A record is read only together with an entry of its window, by T + 21 at the latest, and that entry stays in the ring until the free pointer passes it at T + 22, so every read of a record comes before the write that reuses its address.

Normalization
-------------

Every cancelled beat is sent with its entry shifted left by its PRB's g, gated or not, and rgr_shift = g. Because g bounds every component of the PRB, no normalized component leaves the signed 16-bit range, and no saturation is needed. A pass-through beat is sent with rgr_valid low and zeros on the other regressor outputs.

Admission timing
----------------

All cycles are counted at u_ref's own ports from the frame cycle f of the request, or from the cycle T of adm_take.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - f
     - frame and adm_req_* at the port
   * - f + 1
     - input registers; a pending re-arm takes effect at the end of this cycle
   * - f + 2
     - the symbol table is read: a basis beat at the port in cycle f - 4 or earlier counts
   * - f + 5
     - decision; the basis symbols that the request shows as passed are freed, then the entries before its PRB
   * - f + 8
     - adm_ok or adm_pass at the port (REF_ADM_LATENCY = 8), held for 48 cycles
   * - T = f + 16
     - adm_take at the port (REF_TAKE_OFFSET = 16)
   * - T + 1
     - count, previous beat and arm state move
   * - T + 20
     - ring read of the entry and record read (T + 21 if the bank is being written)
   * - T + 22
     - free pointer moves past the entry
   * - T + 24
     - rgr_* at the port for one cycle (REF_RGR_LATENCY = 24)

A basis beat at the port in cycle c is in the writer in cycle c + 1, where it is written to its bank, and its count moves at the end of cycle c + 5. It is seen by the request of frame f when c <= f - 4, it comes before that request's freeing when c <= f + 3, and before its take when c <= f + 15.

Ring read arbitration
---------------------

The basis write has the bank. When the read of T + 20 meets a write to its own bank it is issued in cycle T + 21 instead, and the write of that cycle, if any, goes to the next bank. The data is captured in the cycle after the read, either T + 21 or T + 22, and the output register loads in cycle T + 23 in both cases, so the fixed latency holds.

Reset and re-arm
----------------

rst_n is taken into a flop at the pin, and that flop is the reset of everything else, so the partition follows the port one cycle later in both directions. This keeps the top's reset path short, because the reset tree inside the partition starts from that flop. A core reset clears the symbol table, the pointers, the arm state, the configuration copy and the pipelines. After a reset ENABLE counts as low until the first frame after the reset ends, where the configuration is loaded as at a re-arm.

ENABLE, PRBS and ALIGN_OFFSET are used from a copy that is loaded only at a frame. A change of any of them, or a cfg_rearm pulse, in cycle r takes effect at the first frame f > r, at the end of cycle f + 1. The copy therefore takes the values of cycle f - 1, and a change in the frame cycle itself waits for frame f + 48, where it re-arms the stream once more. The first frame after a core reset follows the same rule, also when it comes in the cycle after rst_n rises. The re-arm empties the symbol table, sets the free pointer to the write pointer, kills the statistics pipeline, clears the previous beat and disarms the stream. The values derived from ALIGN_OFFSET settle two cycles later, so the basis beats at the port in cycles f - 3 to f + 2 are lost, and the marker search starts with the beat of cycle f + 3. A re-arm never changes how beats already taken are sent.

With ENABLE low every beat passes through, every basis beat is discarded and the ring stays empty, so basis_credit stays high.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - ring
     - 1,280 entries, 5 x 256 x 128
     - one symbol of 106 PRBs (1,272) and the 8-beat skid
   * - symbol slots
     - 4
     - the uplink's symbol, the next one, and the marker of a third with a lead of up to one symbol
   * - records
     - 128 x 5 bits
     - at most 114 windows have entries in the ring
   * - statistics pipeline
     - 4 registers
     - data, squares, entry power, window sums
   * - admission pipeline
     - 4 registers
     - lookup, entry, comparisons, decision

Synthesis of pimc_ref at the slow corner by the project's synthesis script (``make synth-ref``, with ``constraints/pimc_ref.func.sdc`` at 1,000 ps) gives 9,774 cells, of which 2,369 are registers and 5 are SRAMs, with 1,518.0 um2 of standard cells and 6,879.7 um2 of SRAMs. SLVT cells are 7.3% of the standard cells. The timing estimate meets the clock with 6 ps to spare. Before records took their addresses per window the same target gave 9,760 cells and 1,514.2 um2, so the change costs 14 cells and 3.8 um2. On that earlier RTL the script with the period set to 880 ps still met the clock, and at 800 ps it missed by 43 ps. These two periods have not been run again. The longest internal paths are the squares of the statistics. These figures are estimates from the synthesis netlist, before layout, with the SRAM's typical-only timing view. The 2,369 registers fill the three scan chains to under 800 flops each.

The plan's 19,000 cells assumed a power store for every window. We store only the exponent and the adapt flag, with the gate decided as the window completes, which needs 640 bits instead of about 5,200.

Model
-----

``model/ref_model.py`` is exact integer code at the level of beats. It knows no cycles: the caller gives the events in the order in which u_ref sees them, by the timing rules above, and ``replay`` does that ordering for a trace of port events with cycle numbers.

.. list-table::
   :header-rows: 1

   * - call
     - effect
   * - ``RefModel()``, ``reset()``
     - a partition after a core reset, disabled until ``configure``
   * - ``configure(enable, prbs, align_offset, gate_threshold)``
     - loads the configuration and re-arms
   * - ``rearm()``, ``set_gate_threshold(value)``
     - a cfg_rearm pulse, a new GATE_THRESHOLD
   * - ``push(first, symbol, data)``
     - one basis beat; returns whether it was written
   * - ``request(symbol, prb)``
     - ``OK``, ``PASS`` or ``WAIT`` for the waiting uplink beat
   * - ``take()``
     - admits the beat of the last request and returns ``Regressor(valid, data, shift, adapt)``, and raises an error if it would read an entry that a request has freed
   * - ``armed``
     - the arm state, as stat_armed

Verification
------------

The unit test in ``tests/ref`` runs ``tb_ref.sv`` in the simulator on each case of ``tests/cases/ref_*``, which ``tests/ref/gen_ref_cases.py`` writes. ``make -C tests/ref cases-check`` writes them again in the build folder and fails on any difference from the committed files. The testbench stands in for the top: it pushes basis beats no earlier than their scheduled cycle under a credit delay of 6, requests the waiting uplink beat in each frame, and takes it on ok or pass, except in the frames that a case declines. Each run is checked in two ways:

* The testbench logs every port event, and ``check_ref.py`` replays the log through the model (``ref_model.Replay``) and compares every answer and every regressor. This holds for every case, whatever the credit did.
* For a case in which credit never holds a beat back, the generator plays the testbench's own protocol against the model and writes the answers and regressors that it predicts (``answers.hex`` and ``regressors.hex``). Run with ``+check``, the testbench compares them as it goes, fails if credit holds a beat back after all, and ends with BENCH PASS or BENCH FAIL. It then writes no file unless it is given ``+log``.

Run it with ``make -C tests/ref``. The kit's behavioural model of the SRAM ORs the write data into the stored word, so the test uses its own model of the memory (``sim_fakeram_256x128.sv``) and of the clock gate.

.. list-table::
   :header-rows: 1

   * - case
     - what it holds
     - ok
     - pass
     - wait
   * - ref_offset_zero, ref_offset_minus5, ref_offset_plus5
     - ALIGN_OFFSET 0, -5 and +5, lead 636 beats
     - 2,544, 2,534, 2,534
     - 1,272, 1,282, 1,282
     - 0
   * - ref_lead_zero, ref_lead_half, ref_lead_symbol
     - leads of 0, 636 and 1,272 beats
     - 2,544, 2,534, 2,534
     - 1,272, 1,282, 1,282
     - 11, 0, 0
   * - ref_reset_lead
     - core reset in mid-symbol with a one-symbol lead
     - 4,316
     - 3,316
     - 0
   * - ref_gate_large
     - gated PRBs with one large component, zero and full-scale PRBs
     - 2,534
     - 1,282
     - 0
   * - ref_full_ring, ref_full_ring_small
     - basis as fast as credit allows, 106 and 20 PRBs, declined takes
     - 3,808, 2,609
     - 1,284, 275
     - 0
   * - ref_basis_skip, ref_basis_late
     - a skipped and a late basis symbol
     - 894, 1,434
     - 606, 486
     - 0, 113
   * - ref_rearm_short, ref_enable_toggle
     - ALIGN_OFFSET change in mid-symbol with a short symbol, ENABLE low and high again
     - 1,493, 623
     - 667, 529
     - 0
   * - ref_threshold_step
     - GATE_THRESHOLD flipped four and five cycles after a window's last beat
     - 1,198
     - 602
     - 0
   * - ref_rearm_marker_lost, ref_rearm_marker_kept, ref_rearm_marker_late
     - a re-arm with the next marker two and three cycles after its frame, and a re-arm in the frame cycle itself
     - 300, 420, 301
     - 300, 180, 299
     - 0
   * - ref_uplink_faults
     - an uplink PRB of 13 beats, a step back to an earlier PRB, PRBs beyond PRBS, a skipped PRB 0
     - 604
     - 273
     - 0
   * - ref_basis_markers
     - basis symbols of 1 to 36 beats as fast as credit allows, so the symbol slots fill and markers are dropped
     - 70
     - 2,090
     - 0
   * - ref_reset_regressor
     - core resets with rst_n low at the port in cycle T + 22 and in cycle T + 23 of a cancelled beat
     - 303
     - 177
     - 0
   * - ref_ring_wrap
     - symbols of 300 entries, so that basis symbol 5 in slot 1 is the first to start after the ring wraps
     - 1,800
     - 300
     - 0
   * - ref_basis_jump
     - a basis that jumps from symbol 0 to symbol 4 while the uplink pauses, then four slots in use with the uplink in the oldest
     - 192
     - 240
     - 0
   * - ref_credit_edge
     - a lead of 1,270 beats on a cancelled uplink, one beat short of holding the basis back
     - 1,272
     - 1
     - 0
   * - ref_config_in_frame
     - a cfg_rearm pulse 10 cycles before a frame and an ALIGN_OFFSET change in the frame cycle
     - 296
     - 304
     - 0
   * - ref_config_after_reset
     - core resets that end one and two cycles before a frame, the second with an ALIGN_OFFSET change in that frame cycle
     - 595
     - 365
     - 0
   * - ref_record_reuse
     - 128 PRBs, short basis symbols 0 and 1 (24 and 36 entries), a lead of exactly one symbol
     - 36
     - 3,036
     - 0
   * - ref_record_stream
     - 106 PRBs, a short basis symbol 1 (36 entries), the basis stream 1,272 beats ahead
     - 2,580
     - 2,508
     - 0
   * - ref_record_reset, ref_record_rearm
     - a core reset and a re-arm while a short basis symbol arrives, 128 PRBs a symbol ahead and 106 PRBs with ALIGN_OFFSET -30 and the stream 1,272 beats ahead
     - 3,212, 2,598
     - 7,540, 6,306
     - 0
   * - ref_workload
     - 106 PRBs with the PIM-like basis of the model's scenario, half a symbol ahead
     - 2,544
     - 1,272
     - 0
   * - ref_reoffer
     - a beat offered again after its symbol has moved on, and an uplink that skips a symbol
     - 456
     - 266
     - 70
   * - ref_random_1 to ref_random_12
     - random PRBS (1 to 128), offset, lead and jitter, skipped and short symbols, declines, a reset and a re-arm
     - 0 to 2,104
     - 74 to 4,432
     - 0 to 55
   * - ref_free_back
     - 128 PRBs, ALIGN_OFFSET +24, the uplink skips from PRB 9 to PRB 127 and goes back to PRB 10
     - 3,144
     - 3,012
     - 0
   * - ref_free_offset_1400, ref_free_offset_minus400
     - 128 PRBs, whole symbols from a disarmed start, ALIGN_OFFSET +1,400 and -400
     - 408, 3,408
     - 5,736, 2,736
     - 2,592, 0
   * - ref_free_count_bound
     - 128 PRBs, basis symbol 0 starting 300 beats behind the disarmed uplink
     - 4,608
     - 1,536
     - 0
   * - ref_jump_wrap
     - 53 PRBs, the uplink goes from symbol 1 to symbol 3, which the basis skipped, so the free pointer jumps to entry 0 of symbol 4 (slot 3, wrap bit 1, while slot 2 has wrap bit 0), and symbol 6 then arms in the slot of symbol 1 with no entry read in between
     - 672
     - 25
     - 0

Every case matches the model in every answer and every regressor (``make -C tests/ref`` on commit 95db220, 49 of 49 cases, besides the 26 cases of the design review document). All but ref_lead_symbol, ref_reset_lead, ref_basis_markers, the two full-ring cases, ref_record_stream, ref_record_reset and ref_record_rearm are also predicted and pass with ``+check``. Where the uplink never waits and no take is declined, the beats are taken once every 48.00 cycles. The threshold and re-arm cases fail when the model's sampling cycle for GATE_THRESHOLD, the lost window of a re-arm or the frame at which a change takes effect is moved by one cycle, so these rules are pinned. The testbench also fails a case when a control output is unknown after reset, which only a four-state simulator can see. basis_credit never falls in the offset cases, in ref_lead_half and in ref_gate_large. It falls for 30 cycles in ref_lead_symbol, while the uplink passes through its first symbol, which is never cancelled because the first beat is never a symbol start, and frees it only a PRB at a time. In ref_full_ring and ref_reset_lead the basis runs a full ring ahead and credit holds it back most of the time, with no entry lost.

The newer cases pin the freeing of the ring and the reset of the bus. In ref_reset_regressor the regressor of the first take must be dropped and that of the second must come, because the partition sees rst_n one cycle late. In ref_ring_wrap the free pointer takes the wrap bit of the slot that is left, so a wrong bit makes credit fall while basis beats are due. In ref_basis_jump no request is made in the pause, so nothing may be freed then, and uplink symbol 4 must still find its basis symbol. ref_credit_edge fails when the free pointer lags the reads by two entries, and a lead of 1,272 beats already holds a beat back. ref_credit_edge and ref_basis_jump are predicted although the generator's fill estimate leaves no margin, so the testbench's own check of held-back beats decides them.

The four record cases pin the record addressing. Each has a short basis symbol whose records a later symbol would overwrite before they are read if every symbol took PRBS addresses. In ref_record_reuse the window of PRB q of the whole symbol 2 closes just before the last two beats of PRB q of the short symbol 1 are sent. In ref_record_stream PRBs 22 to 24 of symbol 2 would land on PRBs 0 to 2 of symbol 1, and ref_record_reset and ref_record_rearm repeat the hazard after a core reset and after a re-arm. A partition that gives each symbol PRBS addresses differs from the model in 6, 36, 20 and 354 regressors of these cases.

The two configuration cases pin the frame at which a change takes effect. In ref_config_in_frame the cfg_rearm pulse re-arms at frame f, and the ALIGN_OFFSET change of cycle f must wait for frame f + 48 and its own re-arm, which drops the marker of basis symbol 3 that arrives 23 cycles after f, so uplink symbol 3 passes through. In ref_config_after_reset the first reset ends in the cycle before a frame, and that frame must still load the configuration. The second ends two cycles before a frame whose own cycle carries an ALIGN_OFFSET change. A partition that loads the values of the frame cycle instead differs from the model in 234 and 474 answers and regressors of these cases.

The four ref_free cases pin the freeing by requests and the first half of rule 6, on 128 PRBs, where a symbol does not fit the ring. In ref_free_back the uplink goes from PRB 9 of symbol 1 to PRB 127, which lies past the symbol's last entry and so passes with the stream armed, and that request frees the symbol up to its count. The step back to PRB 10 must then pass and disarm, and symbol 2 must arm again. A model without the first half of rule 6 differs from the partition in 2,784 answers and regressors of this case, the only one of the unit test that catches it, and the model itself stops there because it would read a freed entry. In ref_free_offset_1400 PRB 0 of each symbol waits for entries 1,400 to 1,411, which fit only because the entries before them are freed while it waits. ref_free_offset_minus400 starts disarmed with a lead of 853 beats, four under the largest that the case generator's fill estimate accepts, because no request frees an entry before entry 0 and the passing uplink frees only up to the first entry of its PRB. Run at other leads (probe cases in the build folder, not kept), commit b77f661 passes up to a lead of 860 and holds a beat back at 863, so a freeing that lagged by a PRB would fail it. In ref_free_count_bound basis symbol 0 starts 300 beats behind the disarmed uplink, so its requests may free only up to the count they saw, and the basis then overtakes at a beat every 30 cycles so that symbol 1 arms. All four are predicted, and the partition before the freeing (commit f7f5918) fails each of them because credit holds a beat back.

A few mutations of the partition change no output in any run that keeps to the port timing above, so no test of the partition can catch them:

* A lost reset of the ALIGN_OFFSET copy. A legal PRBS always differs from the reset copy of 0, so the first frame after every reset re-arms and loads ALIGN_OFFSET, and ENABLE is low until then.
* A reset value of 2 for the PRBS copy. The first frame after a reset then skips its re-arm only when ENABLE is low, PRBS is 2 and ALIGN_OFFSET is 0 in the cycle before it, which the copy already holds, so every beat passes either way and any later change re-arms at the same frame.
* The decided pass flag read inverted. Its flop then toggles in every cycle between decisions, so it reads right again one, three or more odd cycles after a load. The answer register reads it one cycle after the decision and the take eleven cycles after, and every frame loads it again.
* A reset value of 62 for the take phase. It counts to 63 one cycle later, and no decode uses either value.
* The ring read issued at phase 16 instead of 20. The entry and its record have been complete since the decision, and both are held in their capture registers until the output register loads at T + 23.
