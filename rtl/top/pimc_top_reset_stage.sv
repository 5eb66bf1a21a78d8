// Local reset stage for a handshake flop: cleared at once by the core reset, released one edge later
module pimc_top_reset_stage (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic arst_gated_n;
  logic stage_n;

  // The stage's own clear is blocked in test mode as well, because core_rst_n comes from
  // a scan flop in shift and would otherwise clear the stage as the chain moves.
  assign arst_gated_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge arst_gated_n) begin
    if (!arst_gated_n) begin
      stage_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
    end
  end

  // The handshake flop's clear is blocked in test mode, so that shifting through this stage
  // never clears it. The gate is the flop's own, beside it.
  assign rst_n = stage_n | test_mode;

endmodule
