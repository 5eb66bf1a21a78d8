// Core PLL, a black box of the clocking team: ports only
module pimc_pll (
  input  logic        ref_clk,
  input  logic [15:0] cfg,
  output logic        clk_out,
  output logic        lock
);

endmodule
