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

  // partial products
  always_ff @(posedge clk) begin
    rr <= a_re_q * b_re_q;
    ii <= a_im_q * b_im_q;
    ri <= a_re_q * b_im_q;
    ir <= a_im_q * b_re_q;
    conj_a_p <= conj_a_q;
    conj_b_p <= conj_b_q;
  end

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
