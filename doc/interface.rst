Dabchick-PIMC interface
=======================

This page gives what is seen at the ports and registers of pimc_top, and the contract between the top and its partitions. It is written to verify from. Behaviour inside the partitions is in the specification.

Top ports
---------

Every top input is sampled by a flop near its pin, and every output comes from one. A transfer on a valid/ready interface happens at a rising edge of ``core_clk_out`` where both valid and ready are high. Once a source raises valid it must hold valid and its data stable until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - basis_in_valid
     - in
     - 1
     - core
     - basis beat offered
   * - basis_in_ready
     - out
     - 1
     - core
     - basis beat taken when valid is also high
   * - basis_in_first
     - in
     - 1
     - core
     - the beat is entry 0 of a basis symbol
   * - basis_in_symbol
     - in
     - 4
     - core
     - symbol number of the basis beat, modulo 16
   * - basis_in_data
     - in
     - 128
     - core
     - four complex basis terms, term t in bits [32t+31:32t], I in the upper half, signed 16-bit
   * - ul_in_valid
     - in
     - 1
     - core
     - uplink beat offered
   * - ul_in_ready
     - out
     - 1
     - core
     - uplink beat taken; high for at most one cycle in every 48
   * - ul_in_data
     - in
     - 256
     - core
     - one subcarrier of eight antennas, antenna a in bits [32a+31:32a], I in the upper half, signed 16-bit
   * - ul_in_symbol
     - in
     - 4
     - core
     - symbol number, modulo 16
   * - ul_in_prb
     - in
     - 7
     - core
     - PRB number
   * - ul_out_valid
     - out
     - 1
     - core
     - cancelled beat offered
   * - ul_out_ready
     - in
     - 1
     - core
     - cancelled beat taken
   * - ul_out_data
     - out
     - 256
     - core
     - cancelled samples, same layout as ul_in_data
   * - ul_out_symbol
     - out
     - 4
     - core
     - symbol number of the beat
   * - ul_out_prb
     - out
     - 7
     - core
     - PRB number of the beat
   * - core_clk_out
     - out
     - 1
     - core
     - forwarded core clock for the UL neighbor and the basis generator
   * - ref_clk
     - in
     - 1
     - ref
     - PLL reference, 100 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pclk
     - in
     - 1
     - apb
     - APB clock, 125 MHz
   * - presetn
     - in
     - 1
     - async
     - APB and reference-domain reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb
     - APB control
   * - apb_paddr
     - in
     - 12
     - apb
     - byte address
   * - apb_pwdata
     - in
     - 32
     - apb
     - write data
   * - apb_prdata
     - out
     - 32
     - apb
     - read data
   * - apb_pready
     - out
     - 1
     - apb
     - access ends
   * - apb_pslverr
     - out
     - 1
     - apb
     - access failed
   * - test_clk
     - in
     - 1
     - test
     - scan shift clock, 100 MHz
   * - test_mode
     - in
     - 1
     - static
     - selects test_clk at every clock root and blocks the resets
   * - scan_en
     - in
     - 1
     - test
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 23 each
     - test
     - scan chains: bits 4k to 4k + 3 for lane k, 16 to 18 for u_ref, 19 to 22 for the top's own flops

core_clk_out is the core clock taken from the clock tree at the south edge, so its edge lies at the mean clock arrival of the south-edge port flops. The neighbors launch and capture the basis and uplink buses on it, and the port delays of the timing constraints count from it.

Registers
---------

APB accesses take two cycles (no wait states beyond the access phase's first cycle of ``apb_pready``). Addresses are byte addresses of 32-bit words. A read or write of an unmapped address, a write to a read-only register, and a write of a value outside a field's legal range end with ``apb_pslverr`` high and change nothing. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50494D43
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000FF00
     - [0] ENABLE cancellation; [15:8] ADAPT_EN, one bit for each antenna
   * - 0x008
     - CARRIER
     - RW
     - 0x0000006A
     - [7:0] PRBS, PRBs in the carrier, 1 to 128
   * - 0x00C
     - ALIGN
     - RW
     - 0x00000000
     - [11:0] ALIGN_OFFSET, signed, in basis beats
   * - 0x010
     - LAMBDA
     - RW
     - 0x00010296
     - [17:0] LAMBDA_INV, 1/lambda as an unsigned number with 16 fraction bits (1.0 to 1.25)
   * - 0x014
     - P0
     - RW
     - 0x00000100
     - [15:0] INIT_P0, the initial diagonal of P
   * - 0x018
     - GATE
     - RW
     - 0x00000000
     - [31:0] GATE_THRESHOLD; a PRB adapts only if its regressor power divided by 32 is at least this value
   * - 0x01C
     - METER
     - RW
     - 0x000004F8
     - [15:0] METER_WINDOW, admitted beats in each meter window, 1 to 65535
   * - 0x020
     - INIT
     - RW
     - 0x00000000
     - write [0] START with [15:8] MASK (antennas to initialize); reads [15:8] the last MASK and [31] BUSY
   * - 0x024
     - STATUS
     - RO
     - 0x00000000
     - [0] PLL_LOCK; [1] CORE_READY; [2] INIT_BUSY; [3] ARMED
   * - 0x028
     - PLL_CFG
     - RW
     - 0x00000015
     - [15:0] the 16 PLL configuration pins ([0] enable, [7:1] feedback divider)
   * - 0x030
     - METER_SEQ
     - RO
     - 0x00000000
     - [15:0] window number of the meter snapshot
   * - 0x040 + 8a
     - METER_PRE_LO(a), METER_PRE_HI(a)
     - RO
     - 0
     - power of antenna a before cancellation in the snapshot window, bits [31:0] and [46:32]
   * - 0x080 + 8a
     - METER_POST_LO(a), METER_POST_HI(a)
     - RO
     - 0
     - power of antenna a after cancellation in the snapshot window, bits [31:0] and [46:32]

Partition contract
------------------

The top drives every partition from registers and takes every partition output into a register. All times below are core clock cycles at the partition's own ports, and the constants are in ``pimc_pkg``.

Frame. The top owns a free-running 48-cycle frame. Each partition has a ``frame`` input that is high for one cycle in every 48. A partition counts its own slots from that cycle, and it never admits anything else as a frame start.

Lane (pimc_lane, two antennas). In the cycle when ``frame`` is high the lane also sees the frame's beat, if any, on ``ul_in_*`` (valid, 64 data bits with antenna 2k in [31:0] and 2k+1 in [63:32], symbol and PRB tags) and the matching regressor on ``rgr_*``. ``ul_in_valid`` with ``rgr_valid`` low is a pass-through beat: the lane returns the samples unchanged and updates nothing. The lane presents the result on ``ul_out_*`` exactly ``LANE_OUT_LATENCY`` cycles after that ``frame`` cycle, with ``ul_out_valid`` high for one cycle. It has no back-pressure. ``cfg_adapt_en`` is quasi-static. The lane takes ``cfg_lambda_inv`` with each beat in its frame cycle, and ``cfg_p0`` once as an initialization starts writing, so both may change at any time. ``cfg_init_start`` is a one-cycle pulse that starts the state initialization of the antennas in ``cfg_init_mask``. ``stat_init_busy`` is high from the cycle after that pulse, and after every core reset, until the last state word is written. The top sends ``cfg_init_start`` only when no beat is in the lane.

Reference partition (pimc_ref). The basis stream reaches u_ref as a push on ``basis_valid`` with ``basis_first``, ``basis_symbol`` and ``basis_data``. u_ref keeps ``basis_credit`` high while it can take at least ``REF_BASIS_SKID`` more beats, and the top pushes no beat while it has seen ``basis_credit`` low. In the cycle when ``frame`` is high u_ref sees the admission request ``adm_req_valid`` with the waiting uplink beat's ``adm_req_symbol`` and ``adm_req_prb``. Exactly ``REF_ADM_LATENCY`` cycles later it presents ``adm_ok`` (the beat can be cancelled now) and ``adm_pass`` (the beat is to pass through), held until the next frame; at most one of them is high, and with neither high the beat must wait. ``adm_take`` is high exactly ``REF_TAKE_OFFSET`` cycles after ``frame`` when the top admits the requested beat. Exactly ``REF_RGR_LATENCY`` cycles after ``adm_take`` u_ref drives the regressor bus for that beat: ``rgr_valid`` high for a cancelled beat with ``rgr_data`` (four normalized terms, layout as basis_in_data), ``rgr_shift`` (the PRB's block exponent g) and ``rgr_adapt``; ``rgr_valid`` low for a pass-through beat.

Regressor bus. The top carries the bus east with a register at each lane pitch, and it delays each lane's ``frame`` and ``ul_in_*`` by the same number of cycles as that lane's copy of the bus.
