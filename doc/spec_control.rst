Control, clocks and resets
==========================

The top's control logic sits in the east column in two blocks. pimc_top_clocking holds the clock roots with their test muxes, the root gate of the core clock, and the reset and lock synchronizers. pimc_top_regs holds the APB registers and every crossing out of the APB domain, into the core clock and into the PLL control registers on the reference clock.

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

u_pll takes the ref_clk port straight on its reference pin. Its cfg pins come from pimc_top_regs (pll_cfg), and its clk_out and lock go to pimc_top_clocking.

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
     - the configuration has been loaded since the last core reset; the datapath admits nothing while it is low
   * - cfg_enable, cfg_adapt_en[7:0], cfg_carrier_prbs[7:0], cfg_align_offset[11:0], cfg_lambda_inv[17:0], cfg_p0[15:0], cfg_gate_threshold[31:0], cfg_meter_window[15:0]
     - out
     - core
     - the core copy of the register fields of the same names (ADAPT_EN bit a for antenna a)
   * - cfg_rearm
     - out
     - core
     - high for one cycle, in the cycle after a load changed ENABLE, PRBS or ALIGN_OFFSET, and after the first load that follows a core reset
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
