// Reset synchronizer: asserted at once, released on the second clock edge
module pimc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;
  logic arst_gated_n;

  // Resets are blocked in test mode so that scan shift is not disturbed.
  assign arst_gated_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge arst_gated_n) begin
    if (!arst_gated_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n = sync_stage2;

endmodule
