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
   * - APB accesses have no wait states, except one or two for an access whose setup phase starts in APB reset or within three pclk cycles after it (control section)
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
     - Gated PRBs (weak and idle downlink, one large component), level steps and a coupling step. Random ul_out_ready in the first.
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
     - Reset values, unmapped and unaligned addresses, writes to read-only registers, out-of-range CARRIER, LAMBDA and METER values, reserved bits and six back-to-back writes of one register. INIT START with a mask of 0, INIT without START, START while INIT.BUSY is 1 and START in a core reset, each with the outcome of the control section, and a write in the first pclk cycle after that reset ends. Then a case whose configuration holds illegal writes.
     -
   * - +test=apb_reset +seed=11
     - tb_freeze
     - presetn alone for 40 to 400 ns in mid-case, asserted in the access phase of a meter read. The core runs on, and its outputs are compared, while the APB side is in reset. The first access after release starts in the first pclk cycle, and every register and meter word must read its reset value. The control section lets the core take the reset values after release, so the outputs are not compared from then until a core reset has restarted the case with the configuration written again. A second core reset follows later.
     -
   * - +test=reset_min +seed=12 +verilator+rand+reset+2 +verilator+seed+12
     - tb_gate
     - From a random start state: both resets together at their minimum lengths (4 ns and 40 ns), then rst_n at 4 ns in each of 16 core cycles of a configuration transfer and of 8 INIT requests, and presetn at 40 ns in each pclk cycle of a configuration and of a PLL transfer. The case's GATE_THRESHOLD is the value that crosses, so the case's outputs show that the core took it. In mid-case, rst_n alone at 4 ns, presetn alone at 40 ns, and both together.
     - R5, R6

The runs belong in the top's design file in this order, with these plusargs. The last one needs the simulator's random start of every register, which the plusargs ask for. The bench also keeps ``+test=wrap +seed=9``, which plays tb_wrap with random ul_out_ready. The workload now holds the same wrap between two armed symbols, so that run can leave the list, which saves about 2.4 s of the 40 s budget.

The lanes carry assertions of their own, which are active in every run of this bench: every update starts on slot 0 or 24 (R3), the matrix and weight words are read no sooner than the loop distance after they were written (R4), and the lane takes its beat in the frame cycle that its counter predicts. The bench itself checks the frame grid of ul_in_ready and the constant latency. A core reset in each cycle of a meter snapshot crossing is left to the control block's own test, because the bench cannot see when a window closes inside the core. A change of ENABLE, PRBS or ALIGN_OFFSET in mid-case is not run, because its outcome depends on how far the basis stream has got when the change lands, which the vector format does not fix.

How to run
----------

``make sim`` builds the bench with Verilator and runs every run of the design file, and ``make sim-fourstate`` runs them in the four-state simulator. Both end with a line ``N passed, N failed``, and the logs are in ``build/sim/``. ``SIM_RUNS`` picks runs, with ``~`` in place of the spaces inside one run, for example ``make sim SIM_RUNS='+test=lock~+seed=7'``. The commands behind these targets are in ``tools/sim.mk``.

Results
-------

Eleven of the twelve runs pass in Verilator on the RTL as committed, and all twelve in the four-state simulator. The table gives wall-clock seconds of one run on the build machine, which other jobs loaded to an average of about 7 of its 15 cores.

.. list-table:: make sim and make sim-fourstate with the twelve runs above
   :header-rows: 1

   * - run
     - Verilator
     - seconds
     - four-state
     - seconds
   * - workload
     - pass, cycles_per_beat 48.00
     - 6.3
     - pass
     - 2.3
   * - align
     - pass
     - 2.8
     - pass
     - 2.2
   * - gate
     - pass
     - 2.8
     - pass
     - 1.6
   * - backpressure
     - pass
     - 1.4
     - pass
     - 1.0
   * - spacing
     - pass
     - 1.7
     - pass
     - 1.1
   * - core_reset
     - pass
     - 2.2
     - pass
     - 1.5
   * - lock
     - pass
     - 0.8
     - pass
     - 1.0
   * - init
     - pass
     - 1.0
     - pass
     - 1.1
   * - wrap
     - pass
     - 2.6
     - pass
     - 1.6
   * - registers
     - pass
     - 0.9
     - pass
     - 1.2
   * - apb_reset
     - pass
     - 1.1
     - pass
     - 1.4
   * - reset_min
     - miss, see below
     - 0.02
     - pass
     - 2.0

The eleven passing runs took 23.6 s together in Verilator, and a passing reset_min takes about 3 s. The sign-off command builds the bench with other options and ran it about 1.6 times slower than ``make sim``: its bench check (``signoff run signoff/pimc_top.toml --only design,bench``) passed the ten runs then in the design file, with 30.0 s of run time. With apb_reset and reset_min added that comes to about 36 s of the 40 s budget, and leaving out the wrap run saves about 4 s. The workload gives 48.00 cycles per beat, the admission of beats 319 to 2,555 taking 107,328 cycles, with every output beat leaving 82 cycles after its admission.

The sign-off coverage check (``signoff run signoff/pimc_top.toml --only coverage``, with the ten runs then in the design file) passed. Of the points that it lists as unreached, most are saturation and range limits in the lane's arithmetic and the ring's position wrap, which no case drives, and the INIT starts that meet a drain or a busy lane, which the APB side refuses.

A seed sweep of every run with seeds 101 to 106 and 201 to 210 found no miss outside reset_min. The bench has not been run on a netlist here. The sign-off's gatesim does that, with cell models of its own.

Misses
------

.. list-table::
   :header-rows: 1

   * - run
     - what fails
     - cause
   * - +test=reset_min +seed=12 +verilator+rand+reset+2 +verilator+seed+12
     - the lane's assertion at rtl/pimc_lane.sv line 173 fails at 17 ns, before the case starts
     - From a random start the core root gate can pass a few edges before lock, as the control section allows, with the core reset asserted. The lane's reset register (reset_n) still holds its random start value at the first of these edges, so the assertion, disabled only by reset_n, judges random state. Every assertion of the design needs to stay disabled until its block has seen a reset.
   * - the same run with seeds 101 to 108 and 201 to 210
     - 8 of 18 seeds fail in the lanes' assertions at rtl/pimc_lane.sv line 173 and rtl/lane/pimc_lane_datapath.sv lines 774, 778 and 783, at 5 to 17 ns
     - as above
   * - the same run with seed 107
     - the assertion of the top's meter power unit at rtl/top/pimc_top_power.sv line 98 fails at 6 ns
     - as above, with the unit's registered reset in place of the lane's
