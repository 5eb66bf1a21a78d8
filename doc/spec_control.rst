Control, clocks and resets
==========================

The top's control logic sits in the east column in two blocks. pimc_top_clocking holds the three clock roots with their test muxes, the root gate of the core clock, and the reset and lock synchronizers. pimc_top_regs holds the APB slave and its registers, and every crossing out of the APB domain: the configuration into the core clock, PLL_CFG into the reference clock, and the meter snapshot back from the core. The core end of its crossings is pimc_top_regs_core and the reference end is pimc_top_regs_ref.

Every crossing is one of three kinds. Data that is held stable crosses with a toggle (or, for INIT, a level) handshake, single status bits cross through a two-flop synchronizer (pimc_sync), and resets through a reset synchronizer (pimc_reset_sync). No data bit is ever sampled by a foreign clock while it can change.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func mode
     - shift mode
     - drives
   * - core_clk
     - u_pll/clk_out through u_core_clock_mux and the root gate u_core_root_gate
     - test_clk, gate open (scan_en)
     - the datapath, every partition and core_clk_out
   * - apb_clk
     - pclk through u_apb_clock_mux
     - test_clk
     - the APB registers and the APB end of every crossing
   * - ref_domain_clk
     - ref_clk through u_ref_clock_mux
     - test_clk
     - the PLL control registers, which drive u_pll's cfg pins

The test muxes sit beside each root, and test_mode is static in both modes, so a plain mux is enough. u_pll takes the ref_clk port straight on its reference pin, while the cfg flops get ref_clk through the mux and the tree. Their clock therefore arrives later than the PLL's capture edge, which costs setup out of a 10 ns period and helps the 150 ps hold at the PLL's pins. core_clk_out is the gated core clock, so the neighbors see exactly the edges that the core logic sees. In shift mode the PLL is bypassed, the reset synchronizers hold their outputs high, and scan_en makes the root gate transparent.

Lock and the root gate
----------------------

The gate controller runs on the ungated core root. It synchronizes lock (u_core_lock_sync), opens the gate as soon as the synchronized lock is high, and keeps it open for CLOSE_DELAY = 8 root cycles after lock falls. The raw lock also goes straight into the core reset synchronizer, so losing lock asserts the core reset at once, and the logic gets clock edges in reset before the gate closes. On relock a counter holds the core reset for OPEN_DELAY = 16 root cycles after the gate opens, and the release then takes the two edges of the synchronizer.

.. list-table:: Lock sequence, from tests/control/run.sh
   :header-rows: 1

   * - event
     - design value
     - measured
   * - core_rst_n after lock falls
     - asynchronous
     - within 1 ps
   * - gated edges with core_rst_n low before the gate closes
     - at least 10
     - 11
   * - gated edges with core_rst_n low after the gate opens
     - at least 16
     - 18
   * - core_rst_n release after lock rises
     - 21 to 23 root cycles
     - 22

The 10 edges before the gate closes need the PLL's output to run for 10 cycles after lock falls. A PLL that stops sooner, for example when PLL_CFG.enable is cleared, gives fewer edges in reset, and the 16 edges after the gate opens complete the reset.

While the PLL is unlocked no edge reaches the core, so the handshake outputs and the core end's crossing flops, which have an asynchronous reset, already hold their reset values and nothing else moves. The gate controller has no reset of its own, because rst_n must not close the gate. Its lock history refills from the synchronized lock within 8 root cycles from any start state, and its release counter is cleared by rst_n through its own synchronizer (u_gate_reset_sync).

Resets
------

Each reset is asserted asynchronously and released synchronously in its domain. The flops behind handshake outputs (apb_pready here, ul_in_ready, basis_in_ready and ul_out_valid in the datapath) have an asynchronous reset, so they fall with the reset itself, even while the clock is stopped. So do the core end's flops that the APB side samples: config_acknowledge, snapshot_request, cfg_loaded, init_busy and armed. The APB side leaves its reset while the core clock still waits for lock, and these flops must then read their reset values, or the toggles of both ends would not start equal and STATUS would read unknown bits. Every other register has a synchronous reset or none.

Every asynchronous clear or set is blocked in test mode (test_mode = 1), because the reset synchronizers' flops are in the scan chains and their outputs change as the chains shift. pimc_reset_sync blocks its own clear, and every asynchronous-reset flop that is cleared from a synchronizer's output takes that output ORed with test_mode on its pin.

u_core_reset_sync is the one source of the core reset. core_rst_n reaches the core through registered stages placed beside the logic that uses them, so that no reset net has to cross the die within a cycle. The stages of one register all enter and leave reset on the edge after core_rst_n, so the regions' release stays in step.

.. list-table:: Core reset stages
   :header-rows: 1

   * - reset
     - taken from
     - registers
     - drives
   * - core_rst_n
     - u_core_reset_sync
     - none
     - the stages below and the core end of the configuration and INIT handshakes
   * - basis_reset_n, admit_reset_n, init_reset_n, window_reset_n, meter_reset_n, out_reset_n, strip_reset_n[k], busy_reset_n[k]
     - core_rst_n
     - 1
     - one block of the datapath, or one lane pitch of the strip, or lane k's busy register
   * - ref_reset_n
     - core_rst_n
     - 1
     - u_ref's rst_n and the status register behind it
   * - u_regs.u_core.region_rst_n
     - core_rst_n
     - 1
     - the configuration copies, the METER_SEQ count and the snapshot control
   * - lane_reset_n[k]
     - core_rst_n & cfg_loaded
     - 3
     - lane k's rst_n, beside its pins
   * - u_admit.u_ready_reset, u_basis.u_ready_reset, u_out.u_valid_reset
     - core_rst_n, on the clear pin
     - 1
     - the clear of ul_in_ready, basis_in_ready or ul_out_valid, blocked in test mode
   * - u_regs.u_core.u_crossing_reset
     - core_rst_n, on the clear pin
     - 1
     - the clear of config_acknowledge, snapshot_request, cfg_loaded and armed and the set of init_busy, blocked in test mode

The last four are local reset stages (pimc_top_reset_stage), asynchronous-reset flops beside the flops they clear. core_rst_n clears them at once and they are released on the next core edge. An assertion therefore passes from rst_n or a loss of lock through the clear pins of u_core_reset_sync and of the local stage without any clock edge, and the release is a short path from the local stage. cfg_loaded is cleared by u_crossing_reset, so it falls at once in every core reset.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized as
     - effect when asserted alone
     - minimum length
   * - rst_n
     - core_rst_n, also asserted while the PLL is unlocked
     - Clears the core copy of the configuration to the reset values of the register table, with cfg_loaded low, and the datapath and partitions. The APB registers, the meter shadows and the PLL control registers are not touched, and APB accesses complete as usual. After release the core asks for a reload and takes every configuration word again, and the lanes initialize every antenna.
     - 4 core cycles (4 ns)
   * - presetn
     - apb_rst_n and ref_rst_n
     - Clears every APB register and the meter shadows to their reset values and the PLL control registers to 0x0015, and apb_pready falls at once. The core keeps running with its copy of the configuration while the APB side is in reset. A window that closes while presetn is low is lost, except one that closes in about the last five pclk cycles before presetn rises, which the shadows may show after the release. After release the APB side sends the reset values, so the core copy again equals what the registers read.
     - 4 cycles of pclk and 4 of ref_clk (40 ns)

Both resets together give the power-up state. Note that presetn alone also returns the PLL to its default configuration. If PLL_CFG held another value, the PLL may lose lock, and that resets the core too.

The core reset is stretched inside the block. After rst_n rises, core_rst_n stays low for 21 more core edges (2 in u_gate_reset_sync, 16 of OPEN_DELAY, one for core_release and 2 in u_core_reset_sync), and the registered stages leave reset one edge later, 22 edges after rst_n rises. So the pin only has to be low long enough to assert the synchronizers, and 4 ns leaves margin for that. A stage needs one edge in reset to pass it on, and the datapath's pipelines a few more, so the 21 edges clear every synchronous register and let the core end of the configuration handshake follow the APB toggle. On a loss of lock the gate passes at least 10 edges with core_rst_n low before it closes (the lock sequence above), at least 9 of them with the stages low, and at least 6 with the lanes' logic in reset, which sits three flops and its own pin register behind core_rst_n. This needs the PLL's output to run for 10 cycles after lock falls. A PLL that stops sooner, for example when PLL_CFG.enable is cleared, gives fewer edges in reset, and the 16 edges after the gate opens complete the reset. While the PLL is unlocked rst_n has no minimum, because the release waits for lock anyway.

The APB end needs the longer reset because it has to see the handshakes that were in flight when presetn fell. A meter snapshot toggle reaches it within 3 pclk edges, and the INIT acknowledge falls within 3 core cycles and 3 pclk edges of the request being dropped. apb_rst_n stays low for presetn plus 2 pclk edges, so with presetn at 4 pclk cycles both have arrived before release. The shadows then read 0, and INIT.BUSY shows the core's own state. The reference end only needs one edge in reset, because both ends of the PLL handshake start from toggle 0 after presetn. The 40 ns covers 4 cycles of the slower clock.

Registers
---------

The register table is in the interface page. This section gives the behaviour around it.

An access is decided at the rising edge that ends its setup phase, where apb_pready, apb_pslverr and apb_prdata are loaded from flops. A write lands at the edge that ends the access phase, with apb_pwdata still held. If the setup phase started while the APB end was still in reset, apb_pready stays low until the first edge after release and the access then ends normally. That is one or two cycles late for a setup phase that starts after presetn rises, and three when the setup phase ends in reset just before presetn rises, because the release takes the two edges of the reset synchronizer.

.. list-table:: Write checks
   :header-rows: 1

   * - register
     - refused with apb_pslverr
   * - any address
     - not a mapped register, which includes addresses with bits [1:0] not zero
   * - ID, STATUS, METER_SEQ, meters
     - every write
   * - CARRIER
     - PRBS of 0 or above 128
   * - LAMBDA
     - LAMBDA_INV below 0x10000 or above 0x14000
   * - METER
     - METER_WINDOW of 0
   * - INIT
     - START with a MASK of 0, or START while INIT.BUSY is 1

A refused access changes nothing. CTRL, ALIGN, P0, GATE and PLL_CFG take any value. A write of INIT with START low is accepted and does nothing, so MASK always reads the mask of the last start that was accepted. Reads return the APB copy of a register, never the core's.

.. list-table:: STATUS and INIT.BUSY
   :header-rows: 1

   * - bit
     - is 1 when
   * - STATUS.PLL_LOCK
     - u_pll/lock, through a synchronizer
   * - STATUS.CORE_READY
     - the core is out of reset and has loaded its configuration (cfg_loaded)
   * - STATUS.INIT_BUSY and INIT.BUSY
     - a start is on its way to the core, or the datapath's initialization is busy, which also holds through a core reset and the initialization after it
   * - STATUS.ARMED
     - u_ref's stat_armed

Crossings
---------

.. list-table:: Latencies, from the first 13 runs of tests/control/run.sh
   :header-rows: 1

   * - crossing
     - from
     - to
     - design value
     - measured worst
   * - configuration
     - edge that ends the write's access phase
     - core copy changed
     - 1 pclk + 4 core cycles
     - 12.0 ns
   * - INIT START
     - edge that ends the write's access phase
     - cfg_init_start
     - 3 core cycles
     - 4.0 ns
   * - PLL_CFG
     - edge that ends the write's access phase
     - pll_cfg changed
     - 1 pclk + 3 ref_clk cycles
     - 38.0 ns
   * - meter snapshot
     - core edge that takes the sums
     - shadows loaded
     - 3 pclk
     - 23.1 ns
   * - reload after a core reset
     - core_rst_n rises
     - cfg_loaded rises
     - 5 pclk + 4 core cycles
     - 43 ns

A synchronizer that goes metastable adds one cycle of its own clock to any of these.

Configuration. A write of CTRL, CARRIER, ALIGN, LAMBDA, P0, GATE or METER marks the configuration pending. When no transfer is in flight, the next pclk edge copies all eight fields (111 bits) into held registers and toggles config_request. The core end sees the toggle after its two synchronizer flops, takes the held words one cycle later from an enable flop of its own (config_take), and returns the toggle as config_acknowledge. The APB end may start the next transfer once the acknowledge is back, about 3 pclk cycles later. A write during a transfer goes with the next transfer, so the core never sees a mixture of two register states.

The held registers have no reset. They change only when a transfer starts, so a reset of either side can never change them under the core end while it samples. In reset the core end's last-seen toggle follows the request, so a transfer that lands during a core reset is taken as done without loading anything. cfg_loaded then stays low, the APB end sees it through u_core_loaded_sync and starts a transfer whenever none is in flight and the core has not loaded. That is the reload after a core reset, and it works whatever the toggle's state, so writing a register twice still leaves the written value in the core. Because the acknowledge and cfg_loaded cross through separate synchronizers, a second transfer of the same words can follow the reload. It changes nothing.

Until the reload, the core copy holds the reset values of the register table. Logic that reads a configuration field straight after a core reset must therefore wait for cfg_loaded. This concerns the lanes' own initialization after a reset, which writes INIT_P0 into every state word, and it must not start before cfg_loaded is high, or the first words get the reset value of INIT_P0 rather than the register's.

cfg_rearm is high for one cycle, the second cycle that shows the new values, after a load that changed ENABLE, PRBS or ALIGN_OFFSET and after the first load that follows a core reset. A load that leaves those three fields as they were gives no pulse.

INIT START. The start crosses as a four-phase request rather than a toggle, because an APB reset clears the request and a reset toggle would look like a new start. The APB end raises init_request with the mask held in hold_init_mask. The core end acknowledges and pulses cfg_init_start with the mask, and the APB end then drops the request. The datapath holds a start that comes while lanes still hold beats, and its stat_init_busy keeps INIT.BUSY high until the initialization ends. In a core reset the acknowledge follows the request, so a start that is pending at a core reset is dropped, and the reset initializes every antenna anyway.

PLL_CFG. The same toggle handshake as the configuration, with its own held register, carries PLL_CFG into the reference domain. The reference end loads pll_cfg, which drives the PLL's pins straight from its flops, and pll_cfg only changes just after a ref_clk rising edge. presetn clears both ends, so their toggles start equal.

Meters. When the datapath raises meter_close, the core end loads its snapshot registers with the 16 sums and the window number (METER_SEQ), unless the previous snapshot is still crossing, and toggles snapshot_request. The APB end copies the whole snapshot into its shadow registers in one pclk edge and returns the toggle. The crossing takes about 27 ns, well inside the shortest window of 48 ns, so a window is lost only if pclk is stopped or in reset. A window that closes while presetn is low is lost, except one that closes in about the last five pclk cycles before presetn rises, which the shadows may show after the release. A lost window shows as a step of two in METER_SEQ. The snapshot registers have no reset, so that a core reset never changes them while the APB end copies them. A core reset clears the window count, so METER_SEQ restarts from 1 with the next window, while the shadows keep the last snapshot until then.

The crossings by instance, below pimc_top, are these.

.. list-table::
   :header-rows: 1

   * - source
     - into
     - synchronizer
     - data it qualifies
   * - u_regs.config_request
     - core
     - u_regs.u_core.u_config_request_sync
     - u_regs.hold_* into u_regs.u_core.cfg_*, enabled by u_regs.u_core.config_take
   * - u_regs.u_core.config_acknowledge
     - apb
     - u_regs.u_config_acknowledge_sync
     -
   * - u_regs.u_core.cfg_loaded
     - apb
     - u_regs.u_core_loaded_sync
     -
   * - u_regs.init_request
     - core
     - u_regs.u_core.u_init_request_sync
     - u_regs.hold_init_mask into u_regs.u_core.cfg_init_mask
   * - u_regs.u_core.init_acknowledge
     - apb
     - u_regs.u_init_acknowledge_sync
     -
   * - u_regs.u_core.init_busy
     - apb
     - u_regs.u_core_init_busy_sync
     -
   * - u_regs.u_core.armed
     - apb
     - u_regs.u_core_armed_sync
     -
   * - u_regs.u_core.snapshot_request
     - apb
     - u_regs.u_snapshot_request_sync
     - u_regs.u_core.snapshot_* into u_regs.shadow_*
   * - u_regs.snapshot_seen
     - core
     - u_regs.u_core.u_snapshot_seen_sync
     -
   * - u_regs.pll_request
     - ref
     - u_regs.u_ref_end.u_pll_request_sync
     - u_regs.hold_pll_cfg into u_regs.u_ref_end.pll_cfg
   * - u_regs.u_ref_end.pll_seen
     - apb
     - u_regs.u_pll_seen_sync
     -
   * - u_pll/lock
     - core root, apb
     - u_clocking.u_core_lock_sync, u_clocking.u_apb_lock_sync
     - also asserts u_clocking.u_core_reset_sync directly, as a reset
   * - rst_n
     - core root, core
     - u_clocking.u_gate_reset_sync, u_clocking.u_core_reset_sync
     -
   * - presetn
     - apb, ref
     - u_clocking.u_apb_reset_sync, u_clocking.u_ref_reset_sync
     -

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration write while a transfer is in flight
     - accepted at once, and sent by the next transfer
   * - configuration write in the pclk cycle in which a transfer starts
     - the transfer carries the old value and the next one the new
   * - several writes before the core loads
     - the core may see only the last value of each register
   * - INIT START while INIT.BUSY reads 1
     - refused with apb_pslverr, MASK unchanged
   * - INIT START during a core reset
     - refused, because INIT.BUSY reads 1 from 3 pclk cycles after rst_n falls. A start accepted before that is dropped.
   * - INIT START accepted just before a core reset
     - dropped, the reset initializes every antenna
   * - INIT START accepted just before presetn
     - performed once if the core end saw the request before it was cleared, otherwise dropped, and never twice
   * - read of a meter word while a snapshot lands
     - the word comes from the shadow as it was at the edge ending the setup phase, all 32 bits from one snapshot
   * - meter window closes while the previous snapshot crosses
     - the new snapshot is dropped and METER_SEQ steps by two at the next one
   * - core reset within about one pclk cycle after a window closes
     - the new snapshot can be lost, since the reset clears its toggle, and the shadows keep the previous one whole
   * - core reset during a configuration transfer
     - the transfer is dropped and the reload after release carries the current registers
   * - presetn during a configuration transfer
     - the core may take the held words once more, then gets the reset values after release
   * - access whose setup phase starts in the first pclk cycle after presetn rises
     - one to three wait states (see Registers above), then a normal access; a write lands over the reset values and is sent after them, so the core can hold the reset values for a few pclk cycles and see cfg_rearm twice
   * - access in the first cycle after the core reset ends
     - a normal access; a written value reaches the core with the reload or with the transfer after it
   * - PLL_CFG write while the PLL is unlocked
     - sent as usual, the reference domain does not depend on the PLL

A consistent view of all 16 meters takes METER_SEQ. Read METER_SEQ, then the 32 meter words, then METER_SEQ again. If both reads of METER_SEQ are equal, every word belongs to that window. Otherwise a snapshot landed during the reads, and the loop reads again. For example, with METER_WINDOW = 1272 a window lasts 61 us and the 34 reads take under 1 us, so fewer than one loop in 60 has to repeat. The loop needs a window longer than its reads (METER_WINDOW of 12 or more under traffic). With shorter windows, read fewer words between the two reads of METER_SEQ.

Block ports
-----------

.. list-table:: pimc_top_clocking
   :header-rows: 1

   * - port
     - dir
     - domain
     - description
   * - pclk, ref_clk, test_clk
     - in
     - clock
     - the top's clock ports
   * - pll_clk
     - in
     - clock
     - u_pll/clk_out
   * - pll_lock
     - in
     - async
     - u_pll/lock
   * - rst_n, presetn
     - in
     - async
     - the top's reset ports
   * - test_mode, scan_en
     - in
     - static, test
     - the top's test ports
   * - core_clk
     - out
     - core
     - gated core clock for the datapath and every partition
   * - core_clk_out
     - out
     - core
     - the forwarded clock, taken from the gated core clock
   * - apb_clk
     - out
     - apb
     - pclk, or test_clk in shift mode
   * - ref_domain_clk
     - out
     - ref
     - ref_clk, or test_clk in shift mode, for the PLL control registers
   * - core_rst_n
     - out
     - core
     - core reset, asserted by rst_n and while the PLL is unlocked
   * - apb_rst_n
     - out
     - apb
     - presetn synchronized to apb_clk
   * - ref_rst_n
     - out
     - ref
     - presetn synchronized to ref_domain_clk
   * - apb_pll_lock
     - out
     - apb
     - lock synchronized to apb_clk

.. list-table:: pimc_top_regs
   :header-rows: 1

   * - port
     - dir
     - domain
     - description
   * - apb_clk, apb_rst_n
     - in
     - apb
     - from pimc_top_clocking
   * - test_mode
     - in
     - static, test
     - blocks the asynchronous clears in shift
   * - apb_pll_lock
     - in
     - apb
     - read as STATUS.PLL_LOCK
   * - apb_psel ... apb_pslverr
     - in, out
     - apb
     - the top's APB ports, connected straight
   * - core_clk, core_rst_n
     - in
     - core
     - from pimc_top_clocking
   * - cfg_loaded
     - out
     - core
     - the configuration has been loaded since the last core reset, and the datapath admits nothing while it is low
   * - cfg_enable, cfg_adapt_en[7:0], cfg_carrier_prbs[7:0], cfg_align_offset[11:0], cfg_lambda_inv[17:0], cfg_p0[15:0], cfg_gate_threshold[31:0], cfg_meter_window[15:0]
     - out
     - core
     - the core copy of the register fields of the same names (ADAPT_EN bit a for antenna a)
   * - cfg_rearm
     - out
     - core
     - one-cycle re-arm pulse for u_ref, as described under Crossings
   * - cfg_init_start
     - out
     - core
     - high for one cycle to start the initialization of the antennas in cfg_init_mask
   * - cfg_init_mask[7:0]
     - out
     - core
     - antennas to initialize, valid with cfg_init_start and held until the next one
   * - stat_init_busy
     - in
     - core
     - the datapath is busy with an initialization. It must be high from the cycle after cfg_init_start, and after every core reset, until the last state word is written
   * - stat_armed
     - in
     - core
     - u_ref's stat_armed, read as STATUS.ARMED
   * - meter_close
     - in
     - core
     - high for one cycle when a meter window closes
   * - meter_pre_power[a], meter_post_power[a]
     - in
     - core
     - the 47-bit sums of the closing window for antenna a, valid with meter_close
   * - ref_domain_clk, ref_rst_n
     - in
     - ref
     - from pimc_top_clocking
   * - pll_cfg[15:0]
     - out
     - ref
     - u_pll's cfg pins, each straight from a flop on ref_domain_clk

Every output of both blocks comes from a flop, except the clocks and the asynchronously asserted resets.

Size
----

.. list-table:: Synthesis of each block alone at the slow corner, before layout repair
   :header-rows: 1

   * - block
     - cells
     - flops
   * - pimc_top_regs
     - 6,910
     - 2,059
   * - pimc_top_clocking
     - 76
     - 27

The meter snapshot and its shadows are 1,536 of the flops. Each of them needs an inverter beside it (the kit's flop has only an inverted output) and a mux for its load enable.

Unit test
---------

tests/control/run.sh builds the unit test (tests/control/control_tb.sv) in Verilator and runs it 17 times. One run starts at power-up with both resets and every register at 0. Twelve start from random register contents (four seeds) and apply rst_n alone, presetn alone or both first, at their minimum lengths, and then check that the core copy equals the APB registers. Each of these runs then covers reset values and refused accesses, configuration writes with their re-arm pulses, the reload after a core reset with a register written one to four times, a meter snapshot landing during a read of all meters, windows of one beat, PLL_CFG at the PLL pins, INIT starts, a reset in each nanosecond of a configuration transfer, of a meter snapshot crossing and at each phase of an APB access, accesses in the first cycle after each reset, loss of lock and shift mode. It also checks throughout that apb_pready is never high in an APB reset and falls with presetn, that cfg_loaded and cfg_init_start stay low in a core reset, and that pll_cfg changes only at a ref_clk edge. The last four runs add 400 random steps each (writes of legal and illegal values, reads, INIT starts, each reset alone and both at random lengths, lock loss with writes in flight, and meter windows of random length) with clock periods drawn within 5% of nominal, and check the core copy, pll_cfg and every register after every fourth step.

.. list-table:: tests/control/run.sh
   :header-rows: 1

   * - start
     - runs
     - checks each
     - result
   * - power-up
     - 1
     - 2,228
     - pass
   * - random, rst_n first
     - 4
     - 2,244
     - pass
   * - random, presetn first
     - 4
     - 2,257
     - pass
   * - random, both first
     - 4
     - 2,253
     - pass
   * - random soak, both first
     - 4
     - 5,128 to 5,142
     - pass

The latency figures under Crossings come from the first 13 runs, at nominal clock periods.

Verilator takes an unknown value as 0 or 1, so it cannot show a flop that leaves reset unknown. tests/control/run_fourstate.sh therefore runs a second bench (tests/control/bringup_tb.sv) in a four-state simulator. It starts from X with the PLL stopped, releases both resets, and requires ID, STATUS (0x4), INIT and every meter register to read their reset values and the configuration and snapshot toggles of both ends to be known. It then starts the PLL and requires STATUS to read 0x3 within 40 reads. The simulator's command is taken from FOURSTATE_SIM.
