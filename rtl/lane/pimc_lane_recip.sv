// Reciprocal r = 1/(1 + x^H P x): align, normalize, table and one Newton step, six cycles
module pimc_lane_recip (
  input  logic               clk,
  input  logic signed [42:0] quadratic,
  input  logic [5:0]         p_exp,
  input  logic               hold,
  output logic [16:0]        r_mant,
  output logic [4:0]         r_exp
);

  logic [9:0]  table_entry [128];
  logic [41:0] positive;
  logic [47:0] delta;
  logic [47:0] delta_n;
  logic [5:0]  top;
  logic [5:0]  top_n;
  logic [23:0] normalized;
  logic [23:0] normalized_q;
  logic [23:0] normalized_p;
  logic [9:0]  estimate_q;
  logic [9:0]  estimate_p;
  logic [4:0]  exponent_q;
  logic [4:0]  exponent_p;
  logic [4:0]  exponent_r;
  logic [33:0] product;
  logic [18:0] correction;
  logic [28:0] refined;
  logic [17:0] refined_top;

  // 1/D at the midpoint of each interval, 10 fraction bits
  for (genvar index = 0; index < 128; index++) begin : g_table
    assign table_entry[index] = 10'(((1 << 19) + 257 + 2 * index) / (2 * (257 + 2 * index)));
  end

  // align x^H P x to 24 fraction bits and add one
  assign positive = quadratic[42] ? '0 : quadratic[41:0];

  always_ff @(posedge clk) begin
    if (p_exp >= 6'd58) begin
      delta <= (48'd1 << 24) + (48'(positive) << (p_exp - 6'd58));
    end else begin
      delta <= (48'd1 << 24) + (48'(positive) >> (6'd58 - p_exp));
    end
  end

  // leading one
  always_comb begin
    top = 6'd24;
    for (int bit_index = 25; bit_index < 48; bit_index++) begin
      if (delta[bit_index]) begin
        top = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    delta_n <= delta;
    top_n <= top;
  end

  // normalize to [1, 2), then look up the first estimate
  assign normalized = 24'(delta_n >> (top_n - 6'd23));

  always_ff @(posedge clk) begin
    normalized_q <= normalized;
    exponent_q <= 5'(top_n - 6'd24);
  end

  always_ff @(posedge clk) begin
    normalized_p <= normalized_q;
    estimate_q <= table_entry[normalized_q[22:16]];
    exponent_p <= exponent_q;
  end

  // Newton step y1 = y0 (2 - D y0), with 2 - D y0 taken as the complement of D y0
  always_ff @(posedge clk) begin
    product <= normalized_p * estimate_q;
    estimate_p <= estimate_q;
    exponent_r <= exponent_p;
  end

  assign correction = ~product[33:15];
  assign refined = estimate_p * correction;
  assign refined_top = refined[28:11];

  // keep r_m in [2^16, 2^17) and hold it between the antennas' cycles 21
  always_ff @(posedge clk) begin
    if (!hold) begin
      if (refined_top >= 18'h1FFFF) begin
        r_mant <= 17'h1FFFF;
      end else if (refined_top < 18'h10000) begin
        r_mant <= 17'h10000;
      end else begin
        r_mant <= refined_top[16:0];
      end
      r_exp <= exponent_r;
    end
  end

endmodule
