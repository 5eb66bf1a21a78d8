// PLL control registers on the reference clock
module pimc_top_regs_ref (
  input  logic        ref_domain_clk,
  input  logic        ref_rst_n,
  input  logic        pll_request,
  output logic        pll_seen,
  input  logic [15:0] hold_pll_cfg,
  output logic [15:0] pll_cfg
);

  logic pll_request_sync;

  pimc_sync u_pll_request_sync (
    .clk (ref_domain_clk),
    .d   (pll_request),
    .q   (pll_request_sync)
  );

  // Both ends of this handshake are cleared by presetn, so the toggles start equal.
  always_ff @(posedge ref_domain_clk) begin
    if (!ref_rst_n) begin
      pll_seen <= 1'b0;
      pll_cfg <= 16'h0015;
    end else if (pll_request_sync != pll_seen) begin
      pll_seen <= pll_request_sync;
      pll_cfg <= hold_pll_cfg;
    end
  end

endmodule
