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
  output logic [6:0]          w_exp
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

  // Weights keep their mantissas and take the exponent change alone, so the working
  // exponent can leave the stored range 0..31 (it spans -15..46).
  for (genvar index = 0; index < 8; index++) begin : g_w
    assign w[index] = {{4{matrix[369 + 2 * index]}}, matrix[368 + 2 * index +: 2], words[3][16 * index +: 16], 4'b0000};
  end

  // exponent change s = g - g_state, none for a fresh state
  assign shift = stored_fresh ? 5'sd0 : $signed({1'b0, g}) - $signed({1'b0, stored_g});
  assign p_exp_wide = $signed({2'b00, stored_p_exp}) - 8'(shift) * 8'sd2;

  always_ff @(posedge clk) begin
    if (p_exp_wide > 8'sd63) begin
      p_exp <= 6'd63;
    end else if (p_exp_wide < 8'sd0) begin
      p_exp <= 6'd0;
    end else begin
      p_exp <= 6'(p_exp_wide);
    end
    w_exp <= 7'($signed({2'b00, stored_w_exp})) - 7'(shift);
  end

endmodule
