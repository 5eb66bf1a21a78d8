// Test clock select beside a clock root
module pimc_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // A plain mux is enough: test_mode is static in both modes.
  assign clk = test_mode ? test_clk : func_clk;

endmodule
