Top datapath
============

The top's datapath lives in the south strip under the partitions, with the handshake and tag pins at its east end and the basis pins at its west end beside u_ref. It paces the design with a free-running 48-cycle frame, admits at most one uplink beat a frame, fans the beat out to the four lanes together with u_ref's regressor, collects the lanes' results into an output buffer and drives UL out. Power meters and the state initialization sequence sit beside this path. The registers, clocks and resets are in the control section, and the port rules in the interface page.

Each lane pitch of the strip holds one slice (pimc_top_slice) with the pins of that lane's two antennas, the hold register of the admitted beat, the lane's output register, its 64-bit slice of the output buffer, the output data register and the power unit of the two antennas' meters (pimc_top_power). The admission control (pimc_top_admit), the output control (pimc_top_out) and the meter accumulators (pimc_top_meter) sit beside the handshake pins, and the regressor bus runs east from u_ref with one register stage (pimc_top_rgr_stage) at each lane pitch.

Every top input is sampled by a flop beside its pin, and every output comes from one. Every partition input is driven by a top register and every partition output is taken into one. The partitions' reset, configuration and status pins are on their north edges, and the top registers that serve them stand in the north channel straight above the pins. The configuration comes from the core copies of the registers, which sit with the registers block in the east, so it passes two registers on its way, the second beside the pins. The lanes' rst_n is core_rst_n & cfg_loaded, registered once and then passed through the same two registers, so it stays one cycle behind the configuration. cfg_init_start and cfg_init_mask take one register beside each lane's pins after the initialization sequencer's flops, and each lane's stat_init_busy comes back to the sequencer through two. METER_WINDOW reaches the window control through two registers as well. All these are quasi-static or wait on each other, so the added cycles change no behaviour at the ports.

Frame and admission
-------------------

All cycles on this page count from u_ref's frame cycle, the cycle in which u_ref's ``frame`` input is high (cycle 0). The frame counter runs from 0 to 47 and wraps, and it starts at 0 in the first cycle after the core reset.

Once a frame the top asks u_ref whether the beat waiting at the pins can go. The request carries the registered tags of that beat. The request snapshot is loaded in cycle 45 of the frame before from the pin registers, so a beat takes part when ul_in_valid is high at the pins in cycle 44. The snapshot travels west to u_ref in three registers, and u_ref's answer comes back east in three more. The decision is registered in cycle 12, and ul_in_ready is high in cycle 13 of the frame, the admission cycle. The registered accept then goes west and reaches u_ref as adm_take in cycle 16, exactly REF_TAKE_OFFSET cycles after its frame.

.. list-table:: One beat through the top, with ul_out_ready high
   :header-rows: 1

   * - cycle
     - where
     - event
   * - 44 (frame before)
     - UL in pins
     - ul_in_valid and the tags seen by the pin registers
   * - 45 (frame before)
     - east
     - request snapshot loads from the pin registers
   * - 0
     - u_ref
     - frame, adm_req_valid, adm_req_symbol, adm_req_prb
   * - 8
     - u_ref
     - adm_ok or adm_pass, held until the next frame
   * - 11
     - east
     - the answer arrives and the admission conditions are combined
   * - 13
     - UL in pins
     - ul_in_ready high for one cycle, the beat is transferred at the end of the cycle
   * - 14
     - east and slices
     - accept register high, the pin registers hold the beat
   * - 15
     - slices
     - the hold registers hold the beat's 256 bits, the tags enter lane 3's tag register
   * - 16
     - u_ref
     - adm_take
   * - 40
     - u_ref
     - rgr_valid (cancelled beat) or no regressor (pass-through beat)
   * - 41 + k
     - lane k
     - frame, ul_in_valid, ul_in_data, tags and rgr_* in the same cycle
   * - 89 + k
     - lane k
     - ul_out_valid, LANE_OUT_LATENCY (48) cycles after the lane's frame
   * - 93
     - east
     - lane 3's output register holds the beat, which moves into a buffer slot
   * - 94
     - slices
     - the beat is complete in its slot and the output data registers load it
   * - 95
     - UL out pins
     - ul_out_valid high
   * - 96
     - east
     - taken register high after the transfer
   * - 97
     - east
     - the beat's output credit is free again

The figures of this table were read off the trace lines of the top's smoke test (tests/top/run.sh). The positions are derived in ``pimc_pkg`` from REF_TAKE_OFFSET, REF_RGR_LATENCY and LANE_OUT_LATENCY (TOP_REQUEST_CYCLE, TOP_DECIDE_CYCLE, TOP_READY_CYCLE, TOP_RGR_CYCLE and TOP_LANE_FRAME_CYCLE), so they follow the partition contract if it moves. The answer must reach the east end by cycle 11, which holds while REF_ADM_LATENCY + 3 is at most TOP_DECIDE_CYCLE.

A beat is admitted in cycle 13 only when all of these hold in cycle 11:

* the request snapshot saw ul_in_valid, so the beat that was checked is the one that is taken (the source must hold valid and data until the transfer);
* u_ref answered adm_ok or adm_pass for it;
* fewer than TOP_OUT_CREDITS beats are between admission and their transfer at UL out;
* the initialization sequencer is idle, which also covers the lanes' own initialization after a core reset;
* cfg_loaded is high;
* the PRB revisit rule allows it;
* the beat does not close a meter window while the previous window's close is still pending.

A beat that is not admitted stays at the pins and is requested again in the next frame. With neither answer from u_ref, for example while a basis PRB is still arriving, the uplink therefore stalls a frame at a time. ul_in_ready is high for at most one cycle in every 48, and beats are admitted exactly 48 cycles apart while nothing holds them back.

The PRB revisit rule keeps a beat from reloading a PRB whose write-back may still be in flight in the lanes. A beat starts a new visit when its symbol or PRB differs from those of the last admitted beat, or when twelve beats of its tag have been admitted in a row, as the lanes count visits. Such a beat waits while its PRB had an admitted beat in one of the last LANE_RELOAD_FRAMES - 1 frames. On a carrier of one PRB, for example, the first beat of each symbol is admitted LANE_RELOAD_FRAMES frames after the last beat of the symbol before. On any carrier of two PRBs or more the twelve beats of a visit are longer than the rule, so it never holds a beat back.

ul_in_ready, basis_in_ready and ul_out_valid come from flops with an asynchronous reset. They fall with the core reset itself, also while the clock is stopped, so no port can complete a transfer into logic that is in reset. Each is cleared by a reset stage of its own beside it, which core_rst_n clears at once and which leaves reset on the same edge as the block's registered reset (see the control section). The block's logic holds the flop's input low until then, so the port stays idle until admission or u_ref's credit raises it.

Admission also waits for cfg_loaded, which the admission control registers once on its way from the registers block. Admission can therefore start one cycle after the load, which is far inside the lanes' own initialization.

Fan-out to the lanes
--------------------

The data pin registers sample every cycle. In cycle 14 the accept register qualifies them, and each slice loads its 64 bits into its hold register behind a clock gate (antennas 2k and 2k+1, as ul_in_data[64k+63:64k]). The hold register drives the lane's ul_in_data until the next admission loads it in cycle 62, so the last lane's frame cycle (TOP_LANE_FRAME_CYCLE + 3, now 44) must not come later than that. The tags enter lane 3's tag register from the pin registers in cycle 14 and move one slice west a cycle, so lane 0's tags are settled by cycle 18.

u_ref drives the regressor for the beat in cycle 40. The regressor bus (rgr_valid, rgr_adapt, rgr_shift, rgr_data) runs east as one registered bus, with the register of stage k at lane k's pitch driving both lane k and stage k + 1. The frame strobe and the beat's valid are injected at stage 0 beside u_ref and travel with the bus, so lane k sees frame, ul_in_valid and rgr_* in cycle 41 + k. The bus payload loads only with a valid regressor, because the lanes read it only then. A pass-through beat arrives with ul_in_valid high and rgr_valid low.

.. list-table:: Delays of the fan-out and the collection
   :header-rows: 1

   * - lane
     - frame at the lane
     - ul_out_valid at the lane
     - lane output register
   * - 0
     - 41
     - 89
     - 90
   * - 1
     - 42
     - 90
     - 91
   * - 2
     - 43
     - 91
     - 92
   * - 3
     - 44
     - 92
     - 93

u_ref's basis input is the west end's own path. The basis pin registers sample every cycle, are placed beside u_ref's basis pins, and drive basis_first, basis_symbol and basis_data directly, while the registered accept drives basis_valid one cycle after the transfer. basis_in_ready is u_ref's basis_credit through one register and the ready flop. When basis_credit falls at u_ref in cycle c, basis_in_ready falls in cycle c + 2, so at most 3 beats reach u_ref after the last cycle in which basis_credit was high, the last of them in cycle c + 2. That is within REF_BASIS_SKID, so no basis beat is lost.

Collection and the output buffer
--------------------------------

Each lane returns its 64 bits LANE_OUT_LATENCY cycles after its own frame cycle, and the top takes them into the lane's output register. Because the lanes are one cycle apart, the beat is complete once lane 3's output register has loaded (cycle 93). In that cycle the output control moves it into a free slot of the output buffer in every slice, and lane 3's tags into the matching tag slot. From a slot the beat goes into the output data registers, which drive ul_out_data, ul_out_symbol and ul_out_prb.

ul_out_ready reaches only the ul_out_valid flop and the taken register beside the handshake pins. The output data registers load the next beat in the cycle after a transfer, and ul_out_valid rises with them, so a sink that holds ul_out_ready high sees every beat exactly once and the output can deliver at most one beat every two cycles.

The depth of the buffer follows from the credit round trip. A beat's credit is counted from the decision in cycle 11 and comes back in cycle 97, when the taken register has counted its transfer, so the round trip is TOP_CREDIT_LOOP = 44 + LANE_OUT_LATENCY + 5 - 11 = 86 cycles. The decision two frames later is in cycle 11 + 2 x 48 = 107, after the credit is back, so one beat per 48 cycles with ul_out_ready held high needs ceil(86 / 48) = 2 credits. We keep at least 3 (TOP_OUT_CREDITS), as the design review (R18) asked. The third credit lets each beat wait up to 3 x 48 - 86 = 58 cycles at UL out, with ul_out_ready low, before admission slows.

Three beats of storage are needed once ul_out_ready is held low. We use the output data registers for one beat, the lanes' output registers for another, and one slot (TOP_OUT_SLOTS = TOP_OUT_CREDITS - 2) for the third. For example, with ul_out_ready low the output data registers hold beat a, the slot holds b, and c stays in the lanes' output registers until the slot frees. No fourth beat is admitted, so nothing can arrive in the lanes' output registers while c is still there. When ul_out_ready rises, a leaves, b loads in the next cycle and c moves into the freed slot. A longer lane latency raises TOP_CREDIT_LOOP, and the package then adds credits and slots to match.

Power meters
------------

There are 16 meters, a pre and a post meter for each antenna, and each sums I^2 + Q^2 of the antenna's 16-bit samples over a window of METER_WINDOW admitted beats. The pre meter measures the admitted beat in the hold registers, and the post meter the lane's output of the same beat, so both sides of a window cover exactly the same beats, pass-through beats included. The sums are 47 bits wide, which holds 65535 beats at the largest power of 2^31.

Each slice computes the powers of its own two antennas with one 16 x 8 multiplier, built as two 16 x 4 products, each square in two halves, and sends them east on the meter bus. The bus is 37 bits wide (valid, side, antenna and a 32-bit power) and has one register in each slice. The accumulators, one adder for all 16 sums, sit at the east end beside the registers block, so the 752 bits of sums never run along the strip.

Every power has a fixed slot on the bus. Slice k starts its pre powers a fixed number of cycles after the accept and its post powers a fixed number after its lane's ul_out_valid, and puts the power of antenna 2k + a on the bus in the cycles below. Because the bus moves one slice a cycle, every slot arrives empty at the slice that owns it.

.. list-table:: Meter bus slots of slice k, antenna 2k + a (a = 0 or 1)
   :header-rows: 1

   * - side
     - onto the bus in slice k
     - into the accumulators
   * - pre
     - TOP_METER_PRE_CYCLE + 2k + 4a = 24 + 2k + 4a
     - 29 + k + 4a, so 29 to 36
   * - post
     - TOP_METER_POST_CYCLE + 2k + 4a = 97 + 2k + 4a
     - 102 + k + 4a, so 102 to 109

TOP_METER_POST_CYCLE starts at FRAME_CYCLES + LANE_OUT_LATENCY + 1, after the lane's output has reached every slice. The package moves it by up to 18 cycles where needed, so that the pre and post slots are 10 or more cycles apart in the frame whatever the lane latency. The pre squares read the hold registers in cycles 18 to 31, and the post squares read the lane output registers within their 48 cycles. Each square passes through four pipeline stages (magnitude and byte, two nibble products, byte product, running sum), so that no stage holds more than one adder or one small multiplier.

The window count sits with the admission control, which marks the beat that closes each window and the beat that opens a window after a change of METER_WINDOW. A beat's marks are decided with its admission in cycle 11, from the count and METER_WINDOW of that cycle, and the count moves with those marks at its accept in cycle 14. The accumulators take the marks at the accept, and a shift register with one entry a frame keeps them until the beat's post powers arrive. In cycle 38 of the closing beat's frame (TOP_METER_TICK), after its last pre power has been added, the eight pre sums are copied into hold registers and the pre side starts again from zero. In cycle 111 (TOP_METER_CLOSE, 14 cycles after the post slots start), after its last post power has been added, the post side is complete and meter_close is high in the next cycle. The registers block then takes all 16 sums at once and counts the window. Both closes come at fixed cycles after the closing beat's admission, whatever ul_out_ready does, so a read never pairs window n's input power with window n-1's output power.

The pre hold registers keep window n until its close, so only one closing beat may be inside the lanes at a time. A closing beat is admitted only after the previous window has closed. With METER_WINDOW of 3 or more this never holds a beat back, because the decision three frames after a closing beat (cycle 155) comes after that beat's close in cycle 112. With 2 the admission slows to two beats in three frames, and with 1 to one beat in three frames, that is 72 and 144 cycles a beat on average.

A change of METER_WINDOW drops the window in progress. The next admitted beat opens a new window with zero sums on both sides, and beats of the dropped window are counted nowhere. A change that reaches the window control after a beat's decision and up to its accept takes effect after that beat, which is marked and counted with the old length, so a closing beat that was already decided still closes its window.

Initialization
--------------

After every core reset the lanes write their whole state by themselves. The top's copies of the lanes' stat_init_busy read high through the reset, and the sequencer waits TOP_INIT_SETTLE cycles and then until every lane's busy flag is low, with admission stopped.

An INIT write arrives as a one-cycle cfg_init_start with cfg_init_mask. The sequencer then stops admission at the next decision and waits until no admitted beat is inside the lanes, counting beats from their accept to lane 3's output register. A beat that was decided just before the stop is counted by cycle 15, so the sequencer checks for an empty lane only after that cycle has passed. It then pulses cfg_init_start of every lane for one cycle, lane k with mask bits 2k and 2k + 1, waits TOP_INIT_SETTLE cycles for the busy flags to arrive and resumes admission when all four are low. The start reaches the lanes one cycle after the sequencer's pulse, and their busy flags come back two cycles after the lanes raise them, so the flags are at the sequencer within the 8 cycles of TOP_INIT_SETTLE. The output buffer need not be empty, because the beats in it no longer depend on the state.

.. list-table:: Initialization over APB
   :header-rows: 1

   * - step
     - condition to go on
     - admission
   * - stop
     - cfg_init_start
     - stopped from the next decision
   * - drain
     - cycle 15 of a frame has passed and no beat is inside the lanes
     - stopped
   * - start
     - every lane gets cfg_init_start with its two mask bits
     - stopped
   * - wait
     - TOP_INIT_SETTLE cycles, then every stat_init_busy low
     - stopped
   * - idle
     - none
     - allowed

stat_init_busy towards the registers block is high from the cycle after cfg_init_start until the sequencer is idle again, and after every core reset. A cfg_init_start that arrives during the drain adds its mask to the run that is about to start. One that arrives while the lanes are busy is held and runs after them.

Scan chains
-----------

The top's scan_in and scan_out buses are connected as follows. The top's own four chains (TOP_SCAN_CHAINS) are stitched in the layout, so their scan_out bits are tied low in the RTL. The top has 6,807 flops after synthesis, so two chains would exceed 1,800 flops each, and four take about 1,700.

.. list-table::
   :header-rows: 1

   * - top chains
     - partition chains
   * - 4k to 4k + 3
     - lane k scan_in[3:0] and scan_out[3:0], for k = 0 to 3
   * - 16 to 18
     - u_ref scan_in[2:0] and scan_out[2:0]
   * - 19 to 22
     - the top's own flops

Sizes
-----

``make synth-top`` synthesizes the top alone at the slow corner, with the partitions and the PLL as black boxes. It gives 19,878 cells and 6,807 registers for the whole top with the registers and clocking blocks (``build/synth/pimc_top/summary.txt``). By its own estimate of the layout the run meets the 1.0 GHz clock with 1 ps to spare, and the placed figures are in the floorplan page.

The kit's flops have only an inverted output, so about a third of the cells are the inverters beside the flops. The flops fall into these groups, counted by name in the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - meters, the accumulators with their hold registers and the four slices' power units with the meter bus
     - 2,041
   * - output buffer slot, output data registers, lane output registers and their control
     - 810
   * - regressor bus, four stages
     - 544
   * - UL in pins, hold registers and tags
     - 556
   * - admission, window control and initialization
     - 159
   * - basis pins and handshake
     - 137
   * - partitions' pin registers with their stages, METER_WINDOW's two registers and the core reset stages
     - 473
   * - registers and clocking blocks
     - 2,087
