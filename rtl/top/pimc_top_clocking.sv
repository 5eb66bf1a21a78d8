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

endmodule
