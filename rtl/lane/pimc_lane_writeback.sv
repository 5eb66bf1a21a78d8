// Write-back of one state: P scaled by 1/lambda in a serial scaler, w normalized, both packed
// into the four SRAM words. The sequence takes 20 cycles from start, and the words stay valid
// until the next start. The matrix is shifted right by one more bit when the largest diagonal
// entry would overflow, and at the highest exponent the forgetting step is skipped instead.
module pimc_lane_writeback (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [17:0]         lambda_inv,

  input  logic [15:0][21:0]   p_mant,
  input  logic [5:0]          p_exp,
  input  logic [7:0][25:0]    w,
  input  logic [4:0]          w_exp,
  input  logic [3:0]          g,

  output logic [3:0][127:0]   wdata
);

  logic                      active;
  logic [4:0]                step;
  logic                      gclk;
  logic signed [21:0]        largest;
  logic signed [21:0]        operand;
  logic signed [21:0]        operand_d;
  logic signed [40:0]        product;
  logic signed [40:0]        rounded;
  logic                      over;
  logic                      cap;
  logic [15:0][21:0]         p_buffer;
  logic [7:0][17:0]          w_buffer;
  logic [5:0]                p_exp_new;
  logic [4:0]                w_exp_new;
  logic [3:0]                g_q;
  logic [25:0]               magnitude;
  logic [4:0]                length;
  logic signed [6:0]         norm;
  logic [4:0]                w_round;
  logic [4:0]                w_round_q;
  logic signed [25:0]        w_entry;
  logic signed [44:0]        w_wide;
  logic signed [44:0]        w_scaled;
  logic signed [17:0]        w_mant;
  logic signed [21:0]        p_new;
  logic [383:0]              matrix;
  logic [127:0]              weights;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= 5'd1;
    end else if (active) begin
      active <= step != 5'd19;
      step <= step + 5'd1;
    end
  end

  pimc_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // largest diagonal entry
  always_comb begin
    largest = $signed(p_mant[0]);
    for (int index = 1; index < 4; index++) begin
      if ($signed(p_mant[index]) > largest) begin
        largest = $signed(p_mant[index]);
      end
    end
  end

  // serial scaler: the largest diagonal entry first, then the 16 mantissas
  always_ff @(posedge gclk) begin
    if (start) begin
      operand <= largest;
    end else begin
      operand <= $signed(p_mant[4'(step - 5'd1)]);
    end
    operand_d <= operand;
    product <= operand * $signed({1'b0, lambda_inv});
  end

  always_ff @(posedge gclk) begin
    if (step == 5'd2) begin
      over <= ((product + 41'sd32768) >>> 16) >= 41'sd2097152;
    end
  end

  assign cap = over && p_exp == 6'd63;
  assign rounded = over ? (product + 41'sd65536) >>> 17 : (product + 41'sd32768) >>> 16;

  always_comb begin
    if (cap) begin
      p_new = operand_d;
    end else if (rounded > 41'sd2097151) begin
      p_new = 22'sh1FFFFF;
    end else if (rounded < -41'sd2097152) begin
      p_new = -22'sh200000;
    end else begin
      p_new = 22'(rounded);
    end
  end

  always_ff @(posedge gclk) begin
    if (step >= 5'd3 && step <= 5'd18) begin
      p_buffer <= {p_new, p_buffer[15:1]};
    end
    if (step == 5'd3) begin
      p_exp_new <= (over && !cap) ? p_exp + 6'd1 : p_exp;
    end
  end

  // weight normalization: the shift that puts the largest magnitude in 17 bits
  always_comb begin
    magnitude = '0;
    for (int index = 0; index < 8; index++) begin
      magnitude = magnitude | (w[index] ^ {26{w[index][25]}});
    end
    length = '0;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (magnitude[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    norm = 7'sd21 - $signed({2'b00, length});
    if (norm > $signed({2'b00, w_exp})) begin
      norm = $signed({2'b00, w_exp});
    end
    if (norm < $signed({2'b00, w_exp}) - 7'sd31) begin
      norm = $signed({2'b00, w_exp}) - 7'sd31;
    end
    w_round = 5'(7'sd21 - norm);
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      w_round_q <= w_round;
      w_exp_new <= 5'($signed({2'b00, w_exp}) - norm);
      g_q <= g;
    end
  end

  // mantissa W * 2^(norm - 4) = W * 2^(17 - w_round), rounded half up
  assign w_entry = $signed(w[3'(step - 5'd2)]);
  assign w_wide = (45'(w_entry) <<< 18) + (45'sd1 <<< w_round_q);
  assign w_scaled = w_wide >>> (w_round_q + 5'd1);

  always_comb begin
    if (w_scaled > 45'sd131071) begin
      w_mant = 18'sh1FFFF;
    end else if (w_scaled < -45'sd131072) begin
      w_mant = -18'sh20000;
    end else begin
      w_mant = 18'(w_scaled);
    end
  end

  always_ff @(posedge gclk) begin
    if (step >= 5'd2 && step <= 5'd9) begin
      w_buffer <= {w_mant, w_buffer[7:1]};
    end
  end

  // SRAM words
  always_comb begin
    matrix = '0;
    weights = '0;
    for (int index = 0; index < 16; index++) begin
      matrix[22 * index +: 22] = p_buffer[index];
    end
    matrix[357:352] = p_exp_new;
    matrix[361:358] = g_q;
    matrix[362] = 1'b0;
    matrix[367:363] = w_exp_new;
    for (int index = 0; index < 8; index++) begin
      matrix[368 + 2 * index +: 2] = w_buffer[index][17:16];
      weights[16 * index +: 16] = w_buffer[index][15:0];
    end
  end

  assign wdata[0] = matrix[127:0];
  assign wdata[1] = matrix[255:128];
  assign wdata[2] = matrix[383:256];
  assign wdata[3] = weights;

endmodule
