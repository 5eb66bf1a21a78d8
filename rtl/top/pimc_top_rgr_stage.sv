// One lane pitch of the regressor bus along the south strip. The register drives its own
// lane and the next stage east. The frame strobe and the beat's valid travel with the bus, so
// each lane sees frame, ul_in_* and rgr_* in the same cycle.
module pimc_top_rgr_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_in,
  input  logic         beat_in,
  input  logic         rgr_valid_in,
  input  logic         rgr_adapt_in,
  input  logic [3:0]   rgr_shift_in,
  input  logic [127:0] rgr_data_in,

  output logic         frame,
  output logic         beat,
  output logic         rgr_valid,
  output logic         rgr_adapt,
  output logic [3:0]   rgr_shift,
  output logic [127:0] rgr_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 1'b0;
      beat <= 1'b0;
      rgr_valid <= 1'b0;
    end else begin
      frame <= frame_in;
      beat <= beat_in;
      rgr_valid <= rgr_valid_in;
    end
  end

  // The payload loads only with a valid regressor, and the lanes read it only then.
  pimc_top_bank #(.WIDTH(133)) u_payload (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rgr_valid_in),
    .d       ({rgr_adapt_in, rgr_shift_in, rgr_data_in}),
    .q       ({rgr_adapt, rgr_shift, rgr_data})
  );

endmodule
