// Local reset stage for a handshake flop: cleared at once by the core reset, released one edge later
module pimc_top_reset_stage (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
    end
  end

  // The handshake flop's clear is blocked in test mode, so that shifting through this stage
  // never clears it. The gate is the flop's own, beside it.
  assign rst_n = stage_n | test_mode;

endmodule
