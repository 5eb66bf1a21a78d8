// State load from the SRAM words, rescaled to the PRB's block exponent g
module pimc_lane_load (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                capture,
  input  logic [3:0][127:0]   rdata,
  input  logic [3:0]          g,

  output logic [15:0][21:0]   p_mant,
  output logic [5:0]          p_exp,
  output logic [7:0][25:0]    w,
  output logic [4:0]          w_exp
);

  logic               gclk;
  logic [3:0][127:0]  words;
  logic [383:0]       matrix;
  logic [5:0]         stored_p_exp;
  logic [3:0]         stored_g;
  logic               stored_fresh;
  logic [4:0]         stored_w_exp;
  logic signed [4:0]  shift;
  logic signed [7:0]  p_exp_wide;
  logic signed [6:0]  w_exp_wide;
  logic [4:0]         w_shift;
  logic [4:0]         w_shift_q;

  // SRAM read data
  pimc_clock_gate u_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    words <= rdata;
  end

  assign matrix = {words[2], words[1], words[0]};
  assign stored_p_exp = matrix[357:352];
  assign stored_g = matrix[361:358];
  assign stored_fresh = matrix[362];
  assign stored_w_exp = matrix[367:363];

  for (genvar index = 0; index < 16; index++) begin : g_p
    assign p_mant[index] = matrix[22 * index +: 22];
  end

  // exponent change s = g - g_state, none for a fresh state
  assign shift = stored_fresh ? 5'sd0 : $signed({1'b0, g}) - $signed({1'b0, stored_g});
  assign p_exp_wide = $signed({2'b00, stored_p_exp}) - 8'(shift) * 8'sd2;
  assign w_exp_wide = $signed({2'b00, stored_w_exp}) - 7'(shift);

  // Weights whose exponent leaves 0..31 are shifted by the excess instead, so the value
  // is M * 2^(19 - w_shift) with w_shift = 15 for an exponent in range.
  always_comb begin
    if (w_exp_wide > 7'sd31) begin
      w_shift = 5'(7'sd46 - w_exp_wide);
    end else if (w_exp_wide < 7'sd0) begin
      w_shift = 5'(7'sd15 - w_exp_wide);
    end else begin
      w_shift = 5'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (p_exp_wide > 8'sd63) begin
      p_exp <= 6'd63;
    end else if (p_exp_wide < 8'sd0) begin
      p_exp <= 6'd0;
    end else begin
      p_exp <= 6'(p_exp_wide);
    end

    if (w_exp_wide > 7'sd31) begin
      w_exp <= 5'd31;
    end else if (w_exp_wide < 7'sd0) begin
      w_exp <= 5'd0;
    end else begin
      w_exp <= 5'(w_exp_wide);
    end

    w_shift_q <= w_shift;
  end

  // working weights, M * 2^(19 - shift) rounded half up and saturated to 26 bits
  for (genvar index = 0; index < 8; index++) begin : g_w
    logic signed [17:0] mantissa;
    logic signed [38:0] wide;
    logic signed [38:0] scaled;

    assign mantissa = $signed({matrix[368 + 2 * index +: 2], words[3][16 * index +: 16]});
    assign wide = (39'(mantissa) <<< 20) + (39'sd1 <<< w_shift_q);
    assign scaled = wide >>> (w_shift_q + 5'd1);

    always_comb begin
      if (scaled > 39'sd33554431) begin
        w[index] = 26'h1FFFFFF;
      end else if (scaled < -39'sd33554432) begin
        w[index] = 26'h2000000;
      end else begin
        w[index] = 26'(scaled);
      end
    end
  end

endmodule
