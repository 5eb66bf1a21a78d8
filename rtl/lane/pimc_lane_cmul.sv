// Complex multiplier, operands registered, product two cycles later
module pimc_lane_cmul (
  input  logic               clk,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  input  logic               conj_a,
  input  logic               conj_b,
  output logic signed [48:0] p_re,
  output logic signed [48:0] p_im
);

  logic signed [23:0] a_re_q;
  logic signed [23:0] a_im_q;
  logic signed [23:0] b_re_q;
  logic signed [23:0] b_im_q;
  logic               conj_a_q;
  logic               conj_b_q;
  logic               conj_a_p;
  logic               conj_b_p;
  logic signed [36:0] rr_high;
  logic signed [36:0] ii_high;
  logic signed [36:0] ri_high;
  logic signed [36:0] ir_high;
  logic signed [36:0] rr_low;
  logic signed [36:0] ii_low;
  logic signed [36:0] ri_low;
  logic signed [36:0] ir_low;
  logic signed [47:0] rr;
  logic signed [47:0] ii;
  logic signed [47:0] ri;
  logic signed [47:0] ir;

  // operands
  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
    conj_a_q <= conj_a;
    conj_b_q <= conj_b;
  end

  // Partial products against the upper and lower 12 bits of b, so that each stage holds
  // half a 24 x 24 multiplication.
  always_ff @(posedge clk) begin
    rr_high <= a_re_q * $signed(b_re_q[23:12]);
    ii_high <= a_im_q * $signed(b_im_q[23:12]);
    ri_high <= a_re_q * $signed(b_im_q[23:12]);
    ir_high <= a_im_q * $signed(b_re_q[23:12]);
    rr_low <= a_re_q * $signed({1'b0, b_re_q[11:0]});
    ii_low <= a_im_q * $signed({1'b0, b_im_q[11:0]});
    ri_low <= a_re_q * $signed({1'b0, b_im_q[11:0]});
    ir_low <= a_im_q * $signed({1'b0, b_re_q[11:0]});
    conj_a_p <= conj_a_q;
    conj_b_p <= conj_b_q;
  end

  assign rr = (48'(rr_high) <<< 12) + 48'(rr_low);
  assign ii = (48'(ii_high) <<< 12) + 48'(ii_low);
  assign ri = (48'(ri_high) <<< 12) + 48'(ri_low);
  assign ir = (48'(ir_high) <<< 12) + 48'(ir_low);

  // Conjugation flips the signs of the partial products here, not of the operands,
  // because -(-2^23) does not fit the 24-bit operand.
  always_ff @(posedge clk) begin
    if (conj_a_p ^ conj_b_p) begin
      p_re <= 49'(rr) + 49'(ii);
    end else begin
      p_re <= 49'(rr) - 49'(ii);
    end
    p_im <= (conj_b_p ? -49'(ri) : 49'(ri)) + (conj_a_p ? -49'(ir) : 49'(ir));
  end

endmodule
