Verification
============

The top-level testbench (``tb/pimc_tb.sv``) drives pimc_top at its ports only, the way the UL FFT neighbor, the DL basis generator and the control processor would, and compares everything that comes out with the vector cases of the reference model (see the Vector format of the Reference model and vector cases page). It was written from the interface page and the specification's sections, not from the RTL. The design stands once as ``dut``, and the bench never looks inside it, so the same bench runs on the RTL and on every netlist.

How the bench works
-------------------

The bench drives ref_clk (10 ns), pclk (8 ns) and test_clk (10 ns). The core clock comes out of u_pll, which in simulation is the model ``tb/pimc_pll_model.sv``. While cfg[0] is 1 and ref_clk toggles, its clk_out runs at the reference frequency times the feedback divider on cfg[7:1], which is 1.0 GHz at the reset value of PLL_CFG (divider 10), and lock rises at the 64th rising edge of ref_clk. Lock falls at once when cfg[0] falls or the divider changes, and 15 ns after the last rising edge when ref_clk stops. After a loss clk_out runs on for 8 cycles and then stops, so the core first sees lock fall under a live clock and then loses the clock. A corrupted PLL configuration therefore shows at the ports, as a lost lock or a core_clk_out period other than 1.000 ns. The sign-off adds the first clock's period as ``+period_ns``. At the top that is ref_clk's 10 ns, and the partitions' sign-off, which runs this same bench around the lane or the reference partition, passes the core clock's 1 ns, which the bench takes as a tenth of the reference period.

The neighbors' buses (basis, UL in, ul_out_ready) are driven on core_clk_out 60 to 340 ps after the rising edge, inside the 400 ps budget of UL in. The delay is drawn once a cycle and shared by the three buses, because every separate time step costs the simulator an evaluation of the whole design. APB is driven 0.3 to 2.9 ns after the pclk edge. Everything the bench reads at an edge is taken as it stood just before that edge (``pimc_tb_edge_sample``), so the results never depend on the order in which a simulator runs the processes of one time step. Resets are moved at least 150 ps off any clock edge. Both resets start high and fall 100 ps into the run, because a reset that is low from time 0 gives no falling edge, and from a random start a two-state simulator would then never apply the asynchronous resets.

The bench is a handful of processes:

* The basis source offers basis.hex in order. It takes no basis beat with index basis_max or higher until the uplink beat that carries the bound has been taken.
* The uplink source offers ul_in.hex in order. Beat j is offered only after basis beats 0 to basis_min - 1 have been taken and 64 core cycles have passed since the last of them, and it is held with its data until it is taken.
* The output sink drives ul_out_ready in the run's pattern and compares every beat it takes, in order, with ul_out.hex. A beat beyond the last one fails, and after the last one the bench waits LANE_OUT_LATENCY plus four frames for a beat too many.
* The meter poller reads METER_SEQ every 500 ns. When it moves, the poller reads METER_SEQ, the 32 meter words and METER_SEQ again, as the control section prescribes for a consistent view. Every new snapshot must equal the next line of meters.hex, every line must have been seen by the end of the case, and the words must not change after the last one. This needs windows of at least 32 beats, and the shortest in the cases is 60.
* The APB server drives the APB pins for every caller, and the case server plays one case with its mid-case events. Each exists once because the simulator copies a task into every place that calls it, and one copy of these two keeps the bench's build under a minute.
* The monitor (``pimc_tb_monitor``) checks the port rules below. It judges each edge's sample at the next edge, in that edge's time step, and it starts judging the design's outputs when STATUS.CORE_READY first reads 1, since before that the PLL may not have locked.

A case starts with both resets, the case's configuration writes (each checked for the pslverr that the write checks of the control section give), a read-back of every register, and a wait for STATUS.CORE_READY = 1 and STATUS.INIT_BUSY = 0. STATUS.ARMED must then read 0. A write that starts INIT waits for INIT_BUSY = 0 first, because a start is refused while an initialization is busy, as it is after every core reset. At the end of a case STATUS must read lock, core ready and no initialization, with the reserved bits 0, and ARMED if the case's last PRB was cancelled.

After a core reset in mid-case, or a relock, both streams restart from their first beat, and the whole of ul_out.hex and meters.hex is expected again. Beats in flight at the reset are dropped and must never be delivered. The meter poller takes a new baseline at the restart.

Port rules
----------

.. list-table::
   :header-rows: 1

   * - rule (interface page unless noted)
     - checked by
   * - ul_in_ready is high for at most one cycle in 48, and only on the frame, a multiple of 48 cycles after the last time since the core reset
     - monitor, every edge
   * - no transfer on basis, UL in or UL out while rst_n is low or the PLL is unlocked, and no APB access ends while presetn is low
     - monitor, every edge
   * - basis_in_ready, ul_in_ready and ul_out_valid are low within 50 ps of rst_n falling or lock falling, with or without a clock, and apb_pready is low in APB reset (control section)
     - monitor, at every change
   * - ul_out_valid, ul_out_data and the tags hold until the beat is taken
     - monitor
   * - each output beat exactly once, in order, and the samples and tags of the model
     - scoreboard of the sink
   * - no handshake output, apb_pready or apb_pslverr is unknown after the first reset release, no ul_out data or tag while ul_out_valid is high, no apb_prdata at the end of a read
     - monitor (this matters in the four-state simulator)
   * - in the workload, a beat offered in the cycle after the one before it was taken is admitted 48 cycles after it (top datapath section: beats are admitted exactly 48 cycles apart while nothing holds them back)
     - concurrent assertion ``assert_throughput``, and the figure below
   * - with ul_out_ready held high every beat leaves the same number of cycles after its admission (top datapath section)
     - end of the workload
   * - no more than TOP_OUT_CREDITS beats between admission and delivery (top datapath section)
     - uplink source
   * - APB accesses have no wait states, except an access whose setup phase ends in APB reset or at the first or second pclk edge after presetn rises. That one ends exactly at the fourth edge after the rise, because apb_rst_n is released at the second edge and apb_pready rises at the edge after release (control section)
     - APB server
   * - core_clk_out has a period of 1.000 ns whenever it runs, once the design has first been ready (specification, clocks)
     - monitor
   * - the bench's own basis and uplink beats are held until taken
     - monitor, as a check of the bench

The workload prints ``FIGURE cycles_per_beat N``, the cycles from the admission of uplink beat n/8 to the last one, divided by the beats between them.

Runs
----

Each run is one line of plusargs. ``+test`` picks the sequence and ``+seed`` the random timing. ``+case=NAME`` puts one case in place of all of a run's cases and ``+case_root=DIR`` reads cases from another folder, both for debugging.

.. list-table::
   :header-rows: 1

   * - plusargs
     - cases
     - what the run does
     - review finding
   * - +test=workload +seed=1
     - tb_workload
     - Sustained 106-PRB carrier (2,556 beats, the last PRB of a pass-through symbol and two armed symbols), beats offered back to back, ul_out_ready high. Throughput figure and assertion, constant latency, and the activity for power. The carrier wraps from PRB 105 of the first armed symbol to PRB 0 of the second.
     - R3, R12, R14, R18
   * - +test=align +seed=2
     - tb_align_minus3, tb_align_plus5, tb_align_minus5
     - Streams start 0 to 200 cycles after the enable, with basis gaps of 0 to 2, 0 and 0 to 8 cycles. Leads of 0, half a symbol and one symbol, and ALIGN_OFFSET of -3, +5 and -5 (0 is the workload's).
     - R1
   * - +test=gate +seed=3
     - tb_gate, tb_levels
     - Gated PRBs (weak and idle downlink, one large component), level steps and a coupling step. Random ul_out_ready in the first. In the last symbol of tb_gate the symbol's first beat is offered once more after its second PRB. Its entry lies before the last one read, so it must pass through and disarm the stream, and the rest of the symbol passes through, with STATUS.ARMED = 0 at the end (arming rules of the reference partition section). The meter windows from there on are not read.
     - R2, R12, R17
   * - +test=backpressure +seed=4
     - tb_wrap_single, tb_freeze
     - ul_out_ready toggling every cycle, then held low for ten frames across the end of a meter window. Random ul_out_ready is in the gate, core_reset, wrap, registers and apb_reset runs.
     - R8, R16
   * - +test=spacing +seed=5
     - tb_wrap_single three times
     - Uplink beats offered 49 and 56 cycles apart and at random spacing (back to back is the workload), on the one-PRB carrier, where every symbol revisits the PRB just left.
     - R3, R13
   * - +test=core_reset +seed=6
     - tb_freeze, tb_wrap_single
     - Every configuration register written an even number of times in all, then rst_n in mid-case in a cycle whose edge would end an uplink transfer. Then an odd number of writes, and rst_n in a cycle with an output transfer pending and at a random point. Each reset is followed by beats offered, and an APB write, in the first cycle after it ends.
     - R5, R6
   * - +test=lock +seed=7
     - tb_wrap_single
     - Loss of lock in mid-case by stopping ref_clk, then by clearing PLL_CFG[0] over APB. STATUS must show PLL_LOCK = 0 and CORE_READY = 0 meanwhile. Relock and restart.
     - R6
   * - +test=init +seed=8
     - tb_init_all, tb_init_one
     - INIT of all antennas and of antenna 3, after INIT_ALL_AFTER and INIT_ONE_AFTER uplink beats (``tb/pimc_tb_pkg.sv``, which the model reads). The uplink pauses but the lanes are not drained first, so the initialization meets the last write-back. INIT must read the mask, then BUSY = 0.
     - R15
   * - +test=registers +seed=10
     - tb_freeze
     - Reset values, unmapped and unaligned addresses, writes to read-only registers, out-of-range CARRIER, LAMBDA and METER values, reserved bits and six back-to-back writes of one register. INIT START with a mask of 0, INIT without START, START while INIT.BUSY is 1 and START in a core reset, each with the outcome of the control section, and a write in the first pclk cycle after that reset ends. Then a case whose configuration holds illegal writes. In that case METER is written with 1 eight times, each time so that the access ends 20 to 28 ns before the admission decision of a frame (two cycles ahead of its take). The copy reaches the core within 1 pclk and 4 core cycles and the window control two cycles after that (control and top datapath sections), so the frame's beat must close a window and the next beat wait for its close rather than follow a frame later. METER then gets the case's value back, and the meter windows are not read.
     -
   * - +test=window +seed=13
     - tb_freeze
     - METER_WINDOW changes around a beat's admission decision. With the uplink held after four beats, 12 trials change METER_WINDOW from 2 to 1 and 12 from 6 to 5. In each, the old length is written, old + new + 1 beats are offered back to back, and the write of the new length ends one core cycle later than in the trial before, from 26 to 37 cycles after the take of the old window's closing beat (A), so that the new value reaches the window control around the next beat's decision in frame cycle 11 (A + 45). The pclk generator stretches one low phase by up to 7 ns so that the accesses end at every phase of the frame. For each trial the bench works out the two legal readings (the new length counts from that beat, or from the beat after it), each with every beat's take (a closing beat at least 144 cycles after the previous one) and window, and one of them must explain every take, the METER_SEQ count, the last snapshot read whole and every meter word sampled during the trial, with the pre and post sums computed from the bench's own ul_in and ul_out data. Across each sweep the reading must switch once, and the 6-to-5 trial at each offset must read as the 2-to-1 trial at that offset.
     -
   * - +test=apb_reset +seed=11
     - tb_freeze
     - presetn alone for 40 to 400 ns in mid-case, asserted in the access phase of a meter read. The core runs on, and its outputs are compared, while the APB side is in reset. The first access after release starts in the first pclk cycle, and every register and meter word must read its reset value. The control section lets the core take the reset values after release, so the outputs are not compared from then until a core reset has restarted the case with the configuration written again. Before that, once the transfer of the reset values has been acknowledged, METER is written with 1 and presetn falls within the next pclk cycle, for 480 ns. No transfer starts in reset, so the core keeps a METER_WINDOW of 1,272, and beats must still be admitted a frame apart while presetn is low (with a window of 1 the top datapath section allows one beat in three frames). A second core reset follows later.
     -
   * - +test=reset_min +seed=12 +verilator+rand+reset+2 +verilator+seed+12
     - tb_gate
     - From a random start state: both resets together at their minimum lengths (4 ns and 40 ns), then rst_n at 4 ns in each of 16 core cycles of a configuration transfer and of 8 INIT requests, and presetn at 40 ns in each pclk cycle of a configuration and of a PLL transfer. The case's GATE_THRESHOLD is the value that crosses, so the case's outputs show that the core took it. In mid-case, rst_n alone at 4 ns, presetn alone at 40 ns with the METER write and second APB reset of the apb_reset run, and both together.
     - R5, R6

The runs belong in the top's design file in this order, with these plusargs. The last one needs the simulator's random start of every register, which the plusargs ask for. The bench also keeps ``+test=wrap +seed=9``, which plays tb_wrap with random ul_out_ready. The workload now holds the same wrap between two armed symbols, so that run can leave the list, which saves about 2.4 s of the 40 s budget.

The lanes carry assertions of their own, which are active in every run of this bench: every update starts on slot 0 or 24 (R3), the matrix and weight words are read no sooner than the loop distance after they were written (R4), and the lane takes its beat in the frame cycle that its counter predicts. The bench itself checks the frame grid of ul_in_ready and the constant latency. A core reset in each cycle of a meter snapshot crossing is left to the control block's own test, because the bench cannot see when a window closes inside the core. A change of ENABLE, PRBS or ALIGN_OFFSET in mid-case is not run, because its outcome depends on how far the basis stream has got when the change lands, which the vector format does not fix.

The window run has these limits. A change from 6 to 5 never holds a beat back, so at the ports it cannot show a beat counted with the wrong length by itself; the run catches that only by comparing each 6-to-5 trial with the 2-to-1 trial at the same offset, which relies on the write reaching the window control in the same cycle in both sweeps. The beat in flight at the change always opens a window, so a closing beat in flight at the change is not in the run. Only each trial's last window is read whole; the windows before it are sampled two to six words each, because a window of one beat lasts 144 ns and a full read about 820 ns. The run predicts every take exactly, which holds while u_ref answers each offered beat at its first decision, as it does on tb_freeze. To move the accesses against the frame, the pclk generator stretches one low phase by up to 7 ns in each trial.

How to run
----------

``make sim`` builds the bench with Verilator and runs every run of the design file, and ``make sim-fourstate`` runs them in the four-state simulator. Both end with a line ``N passed, N failed``, and the logs are in ``build/sim/``. ``SIM_RUNS`` picks runs, with ``~`` in place of the spaces inside one run, for example ``make sim SIM_RUNS='+test=lock~+seed=7'``. The commands behind these targets are in ``tools/sim.mk``.

Results
-------

All twelve runs of the design file pass in Verilator and in the four-state simulator on the RTL of release 1.3. The table gives wall-clock seconds of one run on the build machine, which other jobs loaded.

.. list-table:: make sim and make sim-fourstate
   :header-rows: 1

   * - run
     - Verilator
     - seconds
     - four-state
     - seconds
   * - workload
     - pass, cycles_per_beat 48.00
     - 3.7
     - pass
     - 1.4
   * - align
     - pass
     - 2.1
     - pass
     - 1.2
   * - gate
     - pass
     - 1.8
     - pass
     - 1.1
   * - backpressure
     - pass
     - 0.8
     - pass
     - 0.6
   * - spacing
     - pass
     - 1.1
     - pass
     - 0.7
   * - core_reset
     - pass
     - 1.3
     - pass
     - 0.8
   * - lock
     - pass
     - 0.6
     - pass
     - 0.6
   * - init
     - pass
     - 0.8
     - pass
     - 0.7
   * - registers
     - pass
     - 0.7
     - pass
     - 0.7
   * - window
     - pass
     - 1.3
     - pass
     - 0.8
   * - apb_reset
     - pass
     - 0.9
     - pass
     - 0.6
   * - reset_min
     - pass
     - 1.9
     - pass
     - 1.1

The twelve runs took 16.8 s together in Verilator. The sign-off's bench check in release 1.3's make signoff passed all twelve with 20.3 s of run time against the budget of 40 s. The workload gives 48.00 cycles per beat, with every output beat leaving 82 cycles after its admission.

Coverage is measured by the sign-off's coverage check, which the landing checks run for every level together with the lock, design, bench and mutant checks (``scripts/checks.sh``). Every level is above the bar of 90% for lines and for branches. The partitions' reports also give the figures by the design's own bench alone, which are the ones that bind at a release.

.. list-table:: Coverage (``signoff run signoff/LEVEL.toml --only coverage --out build/signoff-cov-LEVEL``)
   :header-rows: 1

   * - level
     - lines
     - branches
     - own bench alone, lines and branches
   * - pimc_lane
     - 99.4% (659 of 663)
     - 98.1% (256 of 261)
     - 98.5%, 96.9%
   * - pimc_ref
     - 97.9% (518 of 529)
     - 96.7% (175 of 181)
     - 96.2%, 92.3%
   * - pimc_top
     - 98.1% (1,838 of 1,874)
     - 96.5% (737 of 764)
     - not given

Of the 27 branches left unreached at the top, eleven are corners of the reference partition's admission (a hold, the position wrap at 2,560 and the later passes of a frame). The rest are saturation limits in the lane's arithmetic, INIT starts that meet a drain or a wait, which the APB side refuses, the output buffer's slot wraps and the test clock's side of the clock mux, which no functional case takes. The lists are in ``coverage/uncovered.txt`` of each run.

A seed sweep of reset_min with seeds 101 to 124 and 201 to 210 (the same number for ``+seed`` and ``+verilator+seed``), and of apb_reset, gate and registers with seeds 101 to 110 or more, passes. The bench's reset and register runs also run on the layout netlists (Netlist simulations below).

APB wait states after an APB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

reset_min with seeds 114 and 119 used to fail at about 29.5 us with "APB access to 0x0a8 took 3 wait states" (0x06c for 119). That is the meter poller's next read after presetn alone has cut one short. Its setup phase started with presetn still low, and presetn rose 1.1 ns after the edge that ended the setup phase. Seed 114, times in ns::

    29541.104  presetn falls in the access phase of a meter read
    29580      edge that ends the setup phase of the read of 0x0a8
    29581.104  presetn rises
    29612      the read ends, after 3 wait states

apb_rst_n is released at 29596, the second pclk edge after the rise, apb_pready rises at the next edge and the access ends at the one after, three cycles later than an access outside reset.

The control section decides this case: apb_pready stays low until the first edge after the APB end's release. No design with a two-flop reset synchronizer can end such an access sooner, so the RTL was right. The bench allowed at most two wait states for every access that started in reset, which holds only for a setup phase that starts after presetn rises. It now expects the exact count from the edge that ended the setup phase, counted from the rise of presetn (the port rule above).

Mutants
-------

``signoff run signoff/pimc_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff-mut/final`` draws 30 mutants over all modules and 20 more in control logic.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - proved equivalent and replaced
     - bar
     - result
   * - all modules
     - 30 of 30
     - 2
     - 85%
     - pass, 100%
   * - control logic
     - 16 of 20
     - 1
     - 70%
     - pass, 80%

Before the last three tests of the bench, 13 of the 20 in control logic were caught. These tests caught three more:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - rtl/top/pimc_top_regs.sv, the held words loaded in APB reset too
     - apb_reset, the METER write just before presetn
   * - rtl/ref/pimc_ref_admit.sv, the stream kept armed after a pass that should disarm it
     - gate, the beat that goes back in its symbol
   * - rtl/top/pimc_top_regs.sv, a transfer started without a pending write
     - registers, the METER write timed against an admission decision. The extra transfers keep the configuration crossing busy, so a write can wait up to three pclk cycles for the next one and miss the decision. The transfers keep one phase against the frame grid through a run, so whether a seed catches it is decided once for the run: a copy of this mutant built here was caught with the run's own seed and with six of the seeds 101 to 110.

The survivors below change no port, for the reasons given, but the sign-off's proof does not finish on them within its time, so they stay survivors.

* rtl/lane/pimc_lane_datapath.sv, the load of the update context (ctx_p_exp, ctx_w_exp, largest_q) in every cycle instead of at slot 24a. The exponents are read only from slot 24a + 1 to slot 24a + 46 (the normalization at +1, the error shift at +15, the reciprocal exponent at +20, the amounts at +22 and the exponent write at +46), and the bank's exponents change only at the antenna's own exponent write at the end of slot 24a + 46 and its load at the end of slot 24a + 47. largest_q is read only at slot 24a + 1. So a copy loaded every cycle holds, wherever it is read, the value that the slot 24a load would have given.
* rtl/lane/pimc_lane_writeback.sv, the write-back's clock gate always open. The only flops behind it without an enable of their own are product_high, product_low and operand_d, which take the ring's first entry in every gated cycle. The gate is open in the capture cycle, so all three are loaded there in either case, and the extra loads between write-backs are overwritten before the scaler uses them. This is a power-saving enable whose extra loads nothing uses.
* rtl/top/pimc_top_init.sv, leave_wait true in INIT_WAIT before settle has reached 0. The state still waits for settle, so the mutant only clears pending and reloads lane_mask early, and only while lane_busy is low. lane_busy is high from a core reset until the lanes' own initialization ends, so that leaves the first cycles after a lane start. lane_mask is read by the lanes only with lane_start, which has passed by then, and pending is set only by a start that arrives in INIT_WAIT. A start can arrive there only just after a core reset, while lane_busy is still high. Otherwise the APB end accepts START only while INIT.BUSY reads 0, and INIT.BUSY stays 1 from an accepted start to the end of its initialization.
* rtl/top/pimc_top_revisit.sv, last_valid set by a cycle without an accept. last_valid is then 1 from the second cycle after a core reset rather than from the first accept. It acts only together with a match in the frame history, whose valid bits the reset clears and only an accept sets, and an accept comes only in the frame tick's cycle. Before the first accept no entry matches, so reload_ok is 1 either way, and after it both designs hold last_valid at 1.

Netlist simulations
-------------------

The layout netlists are simulated in the four-state simulator without timing, with the kit's cell models. The kit models only its RVT cells, so renamed copies of them stand in for the LVT and SLVT cells, which have the same functions. Each level takes its routed netlist, or a netlist written from its newest layout database while that database is newer. The top runs with the partitions' netlists inside it and the PLL model. The commands are in ``tools/gatesim.mk``.

Scan shift (``tests/scan``, ``make scan-shift`` or ``make scan-shift-LEVEL``) holds test_mode and scan_en high and both resets low, starts every flop at X and shifts a pseudo-random pattern into every chain of the level. A chain's length is the smallest delay at which its scan_out repeats the pattern, in either polarity, over at least 128 samples, and it must equal the chain's length in the layout's chain report. ``make scan-shift-bad`` shows the check failing on a copy of the lane's netlist with the scan inputs of two flops of chains 0 and 1 swapped, and on the lane's own netlist with chain 0 expected one flop longer.

The four-state runs (``tests/gate``, ``make netlist-fourstate`` or ``make netlist-fourstate-LEVEL``) start every flop at X and apply the reset. In each partition the control outputs must be 0 or 1 from the reset on. At the top the bring-up waits for lock, core ready and the end of the initialization over APB, and checks that its six control outputs (the three handshakes, core_clk_out, apb_pready and apb_pslverr) and the read data are known. The testbench's reset_min, core_reset, apb_reset and registers runs follow, with the netlists in place of the RTL. ``tests/gate/trace_unknown.py`` walks an unknown net back to the cells where it starts.

.. list-table:: Netlist simulations on the routed netlists (``make scan-shift``, ``make scan-shift-bad``, ``make netlist-fourstate``)
   :header-rows: 1

   * - level
     - scan shift
     - four-state
   * - pimc_lane
     - pass, 4 chains of 1,601
     - pass, ul_out_valid and stat_init_busy known in all 773 samples, stat_init_busy 0 after 260 cycles
   * - pimc_ref
     - pass, 3 chains of 790, 790 and 789
     - pass, its six control outputs known in all 2,013 samples
   * - pimc_top, before the reset fix
     - fail, 20 of 23 chains as in the report, chains 19, 20 and 22 with no length
     - fail, STATUS reads 0x0000000X after lock, apb_prdata unknown at the end of 190 of 192 reads, and the four testbench runs fail on unknown read data
   * - pimc_top, frozen RTL (a6b9c89, run top-05)
     - pass, all 23 chains at their length, with the functional inputs at random during the shift
     - pass, the bring-up and the four testbench runs
   * - bad inputs (lane)
     - both fail, as they must
     -

Both failures at the top were in its own reset logic, not in the layout. In shift four asynchronous-reset flops were cleared by synchronizer outputs, which are scan flops themselves and toggle with the pattern, so chains 19, 20 and 22 lost their contents on the way. The configuration and snapshot handshake flops of the core end had no reset at all. The core clock is stopped until the PLL locks, so the APB side read their X through its synchronizers, and STATUS and the read data stayed unknown. Both are fixed in the RTL: every asynchronous clear at the top is blocked in test mode, and the core end's acknowledges, snapshot toggle and status flops are cleared by a local reset stage without a clock. On the layout of the frozen RTL both runs pass.

Lane
----

The lane is signed off with its own testbench (``tests/lane/tb_lane.sv``) as the design's bench, so its figures below are the ones that bind at a release. The bench plays one vector case of the lane model through one lane and compares every output beat bit-exactly, in the cycle that LANE_OUT_LATENCY gives. It also checks that an initialization ends in the 260th cycle after reset and the 315th after a start pulse, and that ul_out_symbol, ul_out_prb and ul_out_data change only in the result cycle of a frame. The cases are written by ``tests/lane/gen_lane_cases.py`` from the bit-exact lane model, and ``tests/lane/run.sh`` builds the bench and plays all of them.

.. list-table:: Runs of the lane's bench (``designs/pimc_lane.json``)
   :header-rows: 1

   * - plusargs
     - what the case holds
   * - +case=tests/cases/lane_workload +measure
     - Sustained 106-PRB carrier, one beat in every frame (2,556 beats): the last PRB of a pass-through symbol, then two adapted symbols that wrap from PRB 105 to PRB 0. It gives the activity for power and prints ``FIGURE cycles_per_beat``.
   * - +case=tests/cases/lane_basic
     - PRB changes and revisits, gated PRBs, a frozen antenna, pass-through beats, level steps and the initialization of one antenna in mid-traffic.
   * - +case=tests/cases/lane_limits
     - Saturated weights, a working exponent above 44 after a large exponent change, and P wound up to its highest exponent in directions that no term excites.
   * - +case=tests/cases/lane_random
     - Random regressors, exponents, samples and controls with short PRB visits and initializations, on LAMBDA_INV 0x12345 and INIT_P0 0x0840.
   * - +case=tests/cases/lane_single_prb
     - A one-PRB carrier, where every symbol reloads PRB 0 after one empty frame.
   * - +case=tests/cases/lane_wrap
     - Six PRBs back to back across 20 symbols with a coupling step.
   * - +case=tests/cases/lane_revisit
     - Visits of one (symbol, PRB) tag again after passed beats (one PRB whose symbols 4 to 17 pass, four PRBs that pass from symbol 2 to 17), after idle frames with no beat between, and with passed beats inside a visit; it starts with the highest tag, from reset.
   * - +case=tests/cases/lane_init_visit
     - An initialization of one antenna (mask 01 and 10) after 3 to 10 of a visit's 12 beats, at 16 points, each on a PRB of its own, on LAMBDA_INV 0x12000.
   * - +case=tests/cases/lane_lambda_change
     - cfg_lambda_inv from 0x10000 to 0x14000 at each cycle from 50 to 110 after the frame cycle of an adapted visit's last beat, and one cycle before, in and after that frame cycle, each followed by the next visit of its PRB.
   * - +case=tests/cases/lane_init_p0
     - cfg_p0 changed during the initialization after reset and during initializations of both antennas and of each alone, before and after the cycle in which it is taken, each followed by a symbol that reads PRBs 0 to 127.

The top's bench no longer runs around the lane in its sign-off. It caught 25 of the 30 mutants there, and none that the lane's bench misses.

.. list-table:: pimc_lane, ``signoff run signoff/pimc_lane.toml --only lock,design,bench,coverage,mutants --out build/h3/lane_own2 -j 4`` and ``--only gatesim --out build/h3/lane_gatesim``
   :header-rows: 1

   * - check
     - top's bench (lane-06)
     - lane's bench
     - bar
   * - bench
     - 11 runs, 28.4 s
     - 6 runs, 1.75 s, 48.00 cycles per beat
     - 40 s
   * - coverage, lines
     - 98.5%
     - 98.2% (640 of 652)
     - 90%
   * - coverage, branches
     - 96.9%
     - 96.9% (249 of 257)
     - 90%
   * - mutants, all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - mutants, control logic
     - 16 of 20
     - 17 of 20
     - 14
   * - gate simulation
     - pass
     - pass, 12 of 12 on the synthesized and the final netlist
     -

Power comes from lane_workload now, so the lane's recorded power (39.6 mW from the top's workload) must be measured again by the next whole run. A run with ``--release`` takes every check, and ``--only`` is refused with it, which is why the table comes from a partial run without extra benches.

The survivors are listed below. Mutant 103 (ul_out_prb loaded in every cycle) survived the earlier runs and is now caught by the check that the result registers hold outside the result cycle.

* rtl/lane/pimc_lane_writeback.sv:79, bit 2 of diagonal entry 1 read as 0 in the search for the largest entry (mutant 11). The largest entry only decides whether the matrix takes one more bit of shift. The search gives another result only when entry 1 has bit 2 set, exceeds entry 0 by at most 4 LSB and entries 2 and 3 are smaller, and the decision then changes only when the overflow bound lies in those 4 LSB. No case of ours brings two diagonal entries that close at the bound.
* rtl/lane/pimc_lane_datapath.sv:330, bit 12 of largest_q inverted in the leading-one search (mutant 18). This changes no output under any inputs. A higher set bit overrides bit 12, and otherwise the leading zeros are at least 8 in both designs, which the clamp to 8 turns into the same norm. A largest_q of 0 or below gives 0 either way. The sign-off's proof did not finish within its time.
* rtl/lane/pimc_lane_datapath.sv:350 and 351, ctx_norm loaded in every cycle (mutants 102 and 104). largest_q and ctx_p_exp change only at the end of slot 24a, so norm holds one value from slot 24a + 1 to the next slot 24a. A load in every cycle therefore gives the same ctx_norm as the load at slot 24a + 1 in every cycle, from a start of zeros as well.
* rtl/lane/pimc_lane_datapath.sv:351, ctx_norm loaded in every cycle but slot 24a + 1 (mutant 94). The new value then arrives one cycle late, so ctx_norm differs only in slot 24a + 2. It is read at the error shift (slot 24a + 15) and the exponent write (24a + 46), and in slot 24a + 2 the pipeline carries operations of the other antenna.
* rtl/pimc_lane.sv:236, load0 inverted (mutant 23), and rtl/lane/pimc_lane_datapath.sv:161, the negative bound of sat24 inverted for pi_re (mutant 27). Neither was traced. Inverting that bound in the function itself fails lane_basic in 612 of its 648 beats, so the sign-off's mutant lies in only one of the unrolled copies.

Reference partition
-------------------

The reference partition is signed off with its own testbench (``tests/ref/tb_ref.sv``) as the design's bench. The bench stands in for the top. It pushes basis beats no earlier than their scheduled cycle and only while the credit it saw six cycles before is high, sends the waiting uplink beat's request in each frame, and takes the beat when the answer is ok or pass. With ``+check`` it compares every answer and regressor with the model's prediction in the case folder. A prediction holds only while credit holds no beat back, so the bench fails a checked case where credit does. It also fails a case in which no beat was taken. ``make -C tests/ref`` runs every case of ``tests/ref/gen_ref_cases.py`` and replays each port log through the model (``check_ref.py``). The sign-off builds the bench with REF_NO_PORT_LOG, because a bench there must not write a file.

.. list-table:: Runs of the reference partition's bench (``designs/pimc_ref.json``), each with ``+check``
   :header-rows: 1

   * - case
     - what it holds
   * - ref_workload (with +measure)
     - Sustained 106-PRB carrier with the PIM-like basis of the model's scenario, half a symbol ahead, three symbols. It gives the activity for power and prints ``FIGURE cycles_per_beat``.
   * - ref_record_reuse
     - Short basis symbols on a 128-PRB carrier a whole symbol ahead (below).
   * - ref_credit_edge
     - A basis held 1,270 beats ahead, one below the largest lead that credit allows.
   * - ref_gate_large
     - Gated PRBs with one large component.
   * - ref_rearm_marker_late
     - A re-arm next to a marker.
   * - ref_random_1
     - Random carrier, offset, lead and jitter with basis faults, declines, a reset and a re-arm.
   * - ref_reset_regressor, ref_ring_wrap, ref_basis_jump
     - Resets on both sides of a regressor load, symbol slots on both sides of the ring's wrap, and a basis that jumps four symbols and fills the slots.
   * - ref_free_offset_1400, ref_free_back
     - The freeing by requests on 128 PRBs: PRB 0 waiting for entries 1,400 to 1,411, and an uplink that skips past the symbol's end and steps back.
   * - ref_jump_wrap
     - An uplink that asks for a basis symbol that was skipped, past the ring's wrap, so that the request frees older symbols without finding its own and leaves a slot whose entry 0 lies in the wrapped half. The read position of the freed slot must be forgotten before symbol 6 takes that slot.

The sign-off allows 12 runs. ref_reoffer, ref_threshold_step, ref_uplink_faults and the other ref_free cases left the bench when ref_free_offset_1400, ref_free_back and ref_jump_wrap joined it, because in the partition's draw of mutants on the present RTL none of them was the first run to catch a mutant. They still run in ``make -C tests/ref``.

ref_record_reuse runs a 128-PRB carrier whose basis symbols 0 and 1 are short (24 and 36 entries), with a lead of exactly one symbol. When every symbol took PRBS record addresses, PRB q of symbol 2 had the record address of PRB q of symbol 1, and its window closed just before the last two beats of uplink PRB q of symbol 1 were sent. Those beats then carried the exponent of symbol 2. Symbol 2 ends after 1,100 entries and the uplink after symbol 1, so that credit never holds a beat back and the case can be predicted. The record addressing before commit f7f5918 fails it in 6 of its 3,072 regressors, and the present RTL passes. The three record cases added with the fix (ref_record_stream, ref_record_reset, ref_record_rearm) need more of the ring than a prediction allows, so they run only in ``make -C tests/ref``.

The unit test matches the model in its 49 own cases, four of which (ref_free_*, written by ``tests/ref/gen_free_cases.py``) pin the freeing of the entries that the uplink has passed. The 26 review cases of ``tests/ref/gen_review_cases.py`` run in the same make and are described in the design review document. Four of them failed before that freeing (R25 and R26) and all of them match since (``make -C tests/ref`` on commit 95db220, 75 of 75 cases, ref_jump_wrap included).

The mutants of the present RTL (commit b77f661 onwards) are a new draw. With the twelve runs above the partition's own bench catches 26 of 30 over all modules and 19 of 20 in the control logic (``signoff run build/mut/try2.toml --only design,mutants``, a copy of the configuration with this bench list, before it was committed), against bars of 26 and 14. ref_jump_wrap was written for three survivors of the first run on this RTL (run ref-05): mutant 0 keeps the read position of a freed slot, and mutants 14 and 16 give the free pointer the wrap bit of the wrong slot, or 0, when a request that does not find its own symbol frees the older ones. The top's bench, an extra bench until then, was taken out of the configuration, because the partition's own bench now meets the bar, which is what counts at a release. Four survivors change no output in any run that keeps to the port timing of the reference partition's page, as argued below. Cycles below are counted at the ports from the frame cycle f of a request and the cycle T = f + 16 of its take, as in that page.

* rtl/ref/pimc_ref_config.sv, the PRBS copy reset to 2 instead of 0 (mutant 4). The copy is read by the writer's window limit, which acts only with ENABLE high, and by the admission's PRB check, which acts only in a decision at f + 5. The first frame after a reset re-arms in both designs and loads the copy before either use, unless the inputs of the cycle before that frame are ENABLE low, PRBS 2 and ALIGN_OFFSET 0. Those are exactly the values that the mutant's copy already holds, so the skipped re-arm would only have loaded them again into an empty and disabled partition.
* rtl/ref/pimc_ref_config.sv, the ALIGN_OFFSET copy kept through a reset (mutant 17). The PRBS copy resets to 0 and a legal PRBS is 1 to 128, so the first frame after every reset re-arms and loads ALIGN_OFFSET from the cycle before it. Until then ENABLE is low, so no marker opens a symbol, and no decision is made, because the first one after a reset comes at f + 5.
* rtl/ref/pimc_ref_admit.sv, the decided pass flag read inverted (mutant 13). Every reader sees the inverted flop, its own hold path included, so between loads it toggles in every cycle and reads right an even number of cycles after a load. It is loaded at the end of f + 5 and read at f + 7 and f + 17, and frames come 48 cycles apart. Only a take at another offset than REF_TAKE_OFFSET, or frames other than 48 cycles apart, would show it.
* rtl/ref/pimc_ref_admit.sv, the take phase reset to 62 instead of 63 (mutant 21). This changes no output under any inputs. The phase counts up to 63 and stops there, a take loads 2, and only 20, 22 and 23 are decoded, so the mutant reaches the state of the design one cycle after the reset, or at the first take. The sign-off's proof did not finish within its time.

Misses
------

No run of the design file misses on the RTL, and no seed of the sweeps above. The reference partition's unit test missed on ref_record_reuse with the earlier RTL (6 of 4,608 regressors) and passes since records take one address per window (reference partition above). The reference partition and the top were laid out again on that RTL and on the ring's request freeing that followed it (runs ref-05 and top-09). On the top's routed netlist, before the reset fix, scan shift missed on chains 19, 20 and 22, and the four-state bring-up and the reset_min, core_reset, apb_reset and registers runs missed on unknown read data (Netlist simulations above). Both pass on the layout of the frozen RTL.
