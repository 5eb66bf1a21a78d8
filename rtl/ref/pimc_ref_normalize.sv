// Regressor output register: the entry shifted left by its PRB's exponent
module pimc_ref_normalize (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         valid,
  input  logic [127:0] data,
  input  logic [3:0]   shift,
  input  logic         adapt,
  output logic         rgr_valid,
  output logic         rgr_adapt,
  output logic [3:0]   rgr_shift,
  output logic [127:0] rgr_data
);

  // The exponent bounds every component of the PRB, so the shift never
  // carries into the sign bit and no saturation is needed.
  logic [127:0] shifted;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shifted[16*k +: 16] = data[16*k +: 16] << shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rgr_valid <= 1'b0;
    end else begin
      rgr_valid <= load & valid;
    end
  end

  logic output_clock;

  pimc_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!valid) begin
      rgr_data <= '0;
    end else begin
      rgr_data <= shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rgr_shift <= '0;
      rgr_adapt <= 1'b0;
    end else if (load) begin
      rgr_shift <= valid ? shift : 4'd0;
      rgr_adapt <= valid & adapt;
    end
  end

endmodule
