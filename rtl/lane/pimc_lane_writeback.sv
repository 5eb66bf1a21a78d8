// Write-back of one state. The working bank is copied when its update ends, and the copy
// is processed in place: P is scaled by 1/lambda in a serial scaler as its 16 mantissas,
// led by the largest diagonal entry, rotate once through the multiplier, and w is
// normalized as its 8 mantissas rotate once. The matrix is shifted right by one more bit
// when the largest diagonal entry would overflow, and at the highest exponent the
// forgetting step is skipped instead. lambda_inv is taken with the copy, so that one value
// scales the whole matrix. The four SRAM words are valid 18 cycles after the copy and stay
// so until the next copy.
module pimc_lane_writeback (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                capture,
  input  logic [17:0]         lambda_inv,

  input  logic [15:0][21:0]   p_mant,
  input  logic [5:0]          p_exp,
  input  logic [7:0][25:0]    w,
  input  logic [6:0]          w_exp,
  input  logic [3:0]          g,

  output logic [3:0][127:0]   wdata
);

  logic                      active;
  logic [4:0]                step;
  logic                      gclk;
  logic [16:0][21:0]         p_ring;
  logic [7:0][25:0]          w_ring;
  logic [5:0]                p_exp_q;
  logic signed [6:0]         w_exp_q;
  logic [3:0]                g_q;
  logic [17:0]               lambda_q;
  logic signed [21:0]        largest;
  logic signed [40:0]        product;
  logic signed [31:0]        product_high;
  logic signed [31:0]        product_low;
  logic signed [21:0]        operand_d;
  logic signed [40:0]        rounded;
  logic                      over;
  logic                      cap;
  logic signed [21:0]        p_new;
  logic [5:0]                p_exp_new;
  logic [25:0]               magnitude;
  logic [4:0]                length;
  logic signed [7:0]         norm;
  logic [5:0]                w_round;
  logic [5:0]                w_round_q;
  logic [4:0]                w_exp_new;
  logic signed [44:0]        w_wide;
  logic signed [44:0]        w_scaled;
  logic signed [17:0]        w_mant;
  logic [383:0]              matrix;
  logic [127:0]              weights;

  // sequence: steps 1 to 18 rotate P, step 1 multiplies the largest diagonal entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (capture) begin
      active <= 1'b1;
      step <= 5'd1;
    end else if (active) begin
      active <= step != 5'd18;
      step <= step + 5'd1;
    end
  end

  pimc_clock_gate u_gate (
    .clk     (clk),
    .enable  (capture | active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // largest diagonal entry of the bank being copied
  always_comb begin
    largest = $signed(p_mant[0]);
    for (int index = 1; index < 4; index++) begin
      if ($signed(p_mant[index]) > largest) begin
        largest = $signed(p_mant[index]);
      end
    end
  end

  // serial scaler, the product taken in two halves of lambda_inv
  always_ff @(posedge gclk) begin
    product_high <= $signed(p_ring[0]) * $signed({1'b0, lambda_q[17:9]});
    product_low <= $signed(p_ring[0]) * $signed({1'b0, lambda_q[8:0]});
    operand_d <= $signed(p_ring[0]);
    if (active && step == 5'd2) begin
      over <= ((product + 41'sd32768) >>> 16) >= 41'sd2097152;
    end
  end

  assign product = (41'(product_high) <<< 9) + 41'(product_low);
  assign cap = over && p_exp_q == 6'd63;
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

  // The ring takes the rounded product of the entry that left it two steps before, so
  // after 18 steps every mantissa is back in its own place (1 to 16), scaled once.
  always_ff @(posedge gclk) begin
    if (capture) begin
      p_ring <= {p_mant, largest};
      p_exp_q <= p_exp;
      w_exp_q <= w_exp;
      g_q <= g;
      lambda_q <= lambda_inv;
    end else if (active) begin
      p_ring <= {p_new, p_ring[16:1]};
    end
    if (active && step == 5'd3) begin
      p_exp_new <= (over && !cap) ? p_exp_q + 6'd1 : p_exp_q;
    end
  end

  // weight normalization: the shift that puts the largest magnitude in 17 bits
  always_comb begin
    magnitude = '0;
    for (int index = 0; index < 8; index++) begin
      magnitude = magnitude | (w_ring[index] ^ {26{w_ring[index][25]}});
    end
    length = '0;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (magnitude[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    norm = 8'sd21 - $signed({3'b000, length});
    if (norm > 8'(w_exp_q)) begin
      norm = 8'(w_exp_q);
    end
    if (norm < 8'(w_exp_q) - 8'sd31) begin
      norm = 8'(w_exp_q) - 8'sd31;
    end
    w_round = 6'(8'sd21 - norm);
  end

  always_ff @(posedge gclk) begin
    if (active && step == 5'd1) begin
      w_round_q <= w_round;
      w_exp_new <= 5'(8'(w_exp_q) - norm);
    end
  end

  // mantissa W * 2^(norm - 4) = W * 2^(17 - w_round), rounded half up
  assign w_wide = (45'($signed(w_ring[0])) <<< 18) + (45'sd1 <<< w_round_q);
  assign w_scaled = w_wide >>> (w_round_q + 6'd1);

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
    if (capture) begin
      w_ring <= w;
    end else if (active && step >= 5'd2 && step <= 5'd9) begin
      w_ring <= {26'(w_mant), w_ring[7:1]};
    end
  end

  // SRAM words
  always_comb begin
    matrix = '0;
    weights = '0;
    for (int index = 0; index < 16; index++) begin
      matrix[22 * index +: 22] = p_ring[index + 1];
    end
    matrix[357:352] = p_exp_new;
    matrix[361:358] = g_q;
    matrix[362] = 1'b0;
    matrix[367:363] = w_exp_new;
    for (int index = 0; index < 8; index++) begin
      matrix[368 + 2 * index +: 2] = w_ring[index][17:16];
      weights[16 * index +: 16] = w_ring[index][15:0];
    end
  end

  assign wdata[0] = matrix[127:0];
  assign wdata[1] = matrix[255:128];
  assign wdata[2] = matrix[383:256];
  assign wdata[3] = weights;

endmodule
