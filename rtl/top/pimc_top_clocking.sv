// Clock roots, root gate of the core clock, reset and lock synchronizers
module pimc_top_clocking (
  input  logic pclk,
  input  logic ref_clk,
  input  logic test_clk,
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  input  logic scan_en,

  output logic core_clk,
  output logic core_clk_out,
  output logic apb_clk,
  output logic ref_domain_clk,

  output logic core_rst_n,
  output logic apb_rst_n,
  output logic ref_rst_n,
  output logic apb_pll_lock
);

  // Core clock edges that pass the gate with the core reset asserted, after lock
  // falls and before the gate closes, and after the gate opens and before release.
  localparam int CLOSE_DELAY = 8;
  localparam int OPEN_DELAY = 16;

  logic core_root_clk;
  logic core_lock;
  logic gate_rst_n;
  logic [CLOSE_DELAY-1:0] lock_history;
  logic gate_enable;
  logic [4:0] open_count;
  logic core_release;
  logic core_arst_n;

  // test muxes at the roots
  pimc_clock_mux u_core_clock_mux (
    .func_clk  (pll_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (core_root_clk)
  );

  pimc_clock_mux u_apb_clock_mux (
    .func_clk  (pclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (apb_clk)
  );

  pimc_clock_mux u_ref_clock_mux (
    .func_clk  (ref_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (ref_domain_clk)
  );

  // lock into the core root
  pimc_sync u_core_lock_sync (
    .clk (core_root_clk),
    .d   (pll_lock),
    .q   (core_lock)
  );

  pimc_reset_sync u_gate_reset_sync (
    .clk       (core_root_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (gate_rst_n)
  );

  // The root gate has no reset of its own, because rst_n must not close it. The
  // history refills from core_lock within CLOSE_DELAY edges from any state.
  always_ff @(posedge core_root_clk) begin
    lock_history <= {lock_history[CLOSE_DELAY-2:0], core_lock};
    gate_enable <= core_lock | (|lock_history);
  end

  pimc_clock_gate u_core_root_gate (
    .clk     (core_root_clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (core_clk)
  );

  assign core_clk_out = core_clk;

  // core reset release after lock
  always_ff @(posedge core_root_clk) begin
    if (!gate_rst_n || !core_lock) begin
      open_count <= '0;
      core_release <= 1'b0;
    end else begin
      if (open_count != OPEN_DELAY[4:0]) begin
        open_count <= open_count + 5'd1;
      end
      core_release <= open_count == OPEN_DELAY[4:0];
    end
  end

  // The raw lock asserts the core reset at once, while core_release holds it
  // until the gate has been open for OPEN_DELAY edges.
  assign core_arst_n = rst_n & pll_lock & core_release;

  pimc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // APB and PLL control resets
  pimc_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  pimc_reset_sync u_ref_reset_sync (
    .clk       (ref_domain_clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (ref_rst_n)
  );

  pimc_sync u_apb_lock_sync (
    .clk (apb_clk),
    .d   (pll_lock),
    .q   (apb_pll_lock)
  );

endmodule
