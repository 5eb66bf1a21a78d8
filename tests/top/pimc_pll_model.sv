// PLL model for the top's smoke test: a 1.0 GHz clock once enabled, lock 2 us later
`timescale 1ps/1ps
module pimc_pll (
  input  logic        ref_clk,
  input  logic [15:0] cfg,
  output logic        clk_out,
  output logic        lock
);

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
    #2_000_000;
    lock = 1'b1;
  end

  always begin
    #500;
    clk_out = ~clk_out;
  end

endmodule
