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

  logic signed [23:0] a_re_q [3];
  logic signed [23:0] a_im_q [3];
  logic signed [23:0] b_re_q;
  logic signed [23:0] b_im_q;
  logic               conj_a_q;
  logic               conj_b_q;
  logic               conj_a_p;
  logic               conj_b_p;
  logic signed [32:0] rr_part [3];
  logic signed [32:0] ii_part [3];
  logic signed [32:0] ri_part [3];
  logic signed [32:0] ir_part [3];
  logic signed [48:0] rr;
  logic signed [48:0] ii;
  logic signed [48:0] ri;
  logic signed [48:0] ir;

  // Operands, with a copy of a for each part to keep the fanout of its bits low
  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      a_re_q[part] <= a_re;
      a_im_q[part] <= a_im;
    end
    b_re_q <= b_re;
    b_im_q <= b_im;
    conj_a_q <= conj_a;
    conj_b_q <= conj_b;
  end

  // Partial products against the three bytes of b (the top one signed), so that each
  // stage holds about half of a 24 x 24 multiplication.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      if (part == 2) begin
        rr_part[part] <= a_re_q[part] * $signed(b_re_q[23:16]);
        ii_part[part] <= a_im_q[part] * $signed(b_im_q[23:16]);
        ri_part[part] <= a_re_q[part] * $signed(b_im_q[23:16]);
        ir_part[part] <= a_im_q[part] * $signed(b_re_q[23:16]);
      end else begin
        rr_part[part] <= a_re_q[part] * $signed({1'b0, b_re_q[8 * part +: 8]});
        ii_part[part] <= a_im_q[part] * $signed({1'b0, b_im_q[8 * part +: 8]});
        ri_part[part] <= a_re_q[part] * $signed({1'b0, b_im_q[8 * part +: 8]});
        ir_part[part] <= a_im_q[part] * $signed({1'b0, b_re_q[8 * part +: 8]});
      end
    end
    conj_a_p <= conj_a_q;
    conj_b_p <= conj_b_q;
  end

  assign rr = (49'(rr_part[2]) <<< 16) + (49'(rr_part[1]) <<< 8) + 49'(rr_part[0]);
  assign ii = (49'(ii_part[2]) <<< 16) + (49'(ii_part[1]) <<< 8) + 49'(ii_part[0]);
  assign ri = (49'(ri_part[2]) <<< 16) + (49'(ri_part[1]) <<< 8) + 49'(ri_part[0]);
  assign ir = (49'(ir_part[2]) <<< 16) + (49'(ir_part[1]) <<< 8) + 49'(ir_part[0]);

  // Conjugation flips the signs of the partial products here, not of the operands,
  // because -(-2^23) does not fit the 24-bit operand.
  always_ff @(posedge clk) begin
    if (conj_a_p ^ conj_b_p) begin
      p_re <= rr + ii;
    end else begin
      p_re <= rr - ii;
    end
    p_im <= (conj_b_p ? -ri : ri) + (conj_a_p ? -ir : ir);
  end

endmodule
