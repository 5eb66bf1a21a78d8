// RLS datapath of the lane. Two complex multipliers and one reciprocal are shared by both
// antennas on a static schedule of period 24: antenna 0 starts at slot 0 and antenna 1 at
// slot 24, and the slot table below gives every multiplication with its local cycle. The
// working state is read from and written to the antenna's working bank, and each update
// writes its new P and w before the same antenna's next update reads them.
module pimc_lane_datapath (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [5:0]              slot,
  input  logic [4:0]              phase,
  input  logic                    half,
  input  logic [4:0]              phase_ahead,
  input  logic                    half_ahead,

  input  logic                    beat_cancel,
  input  logic [1:0]              beat_adapt,
  input  logic [3:0][15:0]        x_re,
  input  logic [3:0][15:0]        x_im,
  input  logic [1:0][15:0]        d_re,
  input  logic [1:0][15:0]        d_im,

  input  logic [1:0][15:0][21:0]  view_p,
  input  logic [1:0][5:0]         view_p_exp,
  input  logic [1:0][7:0][25:0]   view_w,
  input  logic [1:0][6:0]         view_w_exp,

  output logic [1:0][15:0]        p_we,
  output logic [15:0][21:0]       p_wdata,
  output logic [1:0][7:0]         w_we,
  output logic [7:0][25:0]        w_wdata,
  output logic [1:0]              exp_we,
  output logic [1:0][5:0]         exp_wdata,

  output logic [1:0][15:0]        e_re,
  output logic [1:0][15:0]        e_im
);

  // The checks judge nothing until the block has been held in reset for eight edges,
  // because a random power-up state is not an error. These are read by assertions alone.
  logic [3:0] checks_reset_edges;
  logic       checks_armed;

  initial checks_reset_edges = '0;

  always @(posedge clk) begin
    if (!rst_n && !checks_reset_edges[3]) begin
      checks_reset_edges <= checks_reset_edges + 4'd1;
    end
  end

  assign checks_armed = checks_reset_edges[3];

  localparam logic [2:0] NOP = 3'd0;
  localparam logic [2:0] PI = 3'd1;
  localparam logic [2:0] QUAD = 3'd2;
  localparam logic [2:0] YSUM = 3'd3;
  localparam logic [2:0] GAIN = 3'd4;
  localparam logic [2:0] PUPD = 3'd6;
  localparam logic [2:0] WUPD = 3'd7;

  typedef struct packed {
    logic [2:0] kind;
    logic       late;
    logic [1:0] row;
    logic [1:0] column;
    logic       first;
    logic       last;
  } op_t;

  typedef struct packed {
    logic       antenna;
    logic       run;
    logic       write;
  } stage_t;

  // slot table of multiplier 0: kind, late (local cycle = phase + 24), row, column, first, last
  function automatic op_t table0(input logic [4:0] phase_of);
    case (phase_of)
      5'd0:  return '{PI, 1'b0, 2'd0, 2'd0, 1'b1, 1'b0};
      5'd1:  return '{PI, 1'b0, 2'd0, 2'd1, 1'b0, 1'b0};
      5'd2:  return '{PI, 1'b0, 2'd0, 2'd2, 1'b0, 1'b0};
      5'd3:  return '{PI, 1'b0, 2'd0, 2'd3, 1'b0, 1'b1};
      5'd4:  return '{PI, 1'b0, 2'd1, 2'd1, 1'b1, 1'b0};
      5'd5:  return '{PI, 1'b0, 2'd1, 2'd0, 1'b0, 1'b0};
      5'd6:  return '{PI, 1'b0, 2'd1, 2'd2, 1'b0, 1'b0};
      5'd7:  return '{PI, 1'b0, 2'd1, 2'd3, 1'b0, 1'b1};
      5'd8:  return '{QUAD, 1'b0, 2'd0, 2'd0, 1'b1, 1'b0};
      5'd9:  return '{QUAD, 1'b0, 2'd2, 2'd0, 1'b0, 1'b0};
      5'd10: return '{PUPD, 1'b1, 2'd0, 2'd0, 1'b0, 1'b0};
      5'd11: return '{QUAD, 1'b0, 2'd1, 2'd0, 1'b0, 1'b0};
      5'd12: return '{QUAD, 1'b0, 2'd3, 2'd0, 1'b0, 1'b1};
      5'd13: return '{PUPD, 1'b1, 2'd2, 2'd2, 1'b0, 1'b0};
      5'd14: return '{PUPD, 1'b1, 2'd0, 2'd2, 1'b0, 1'b0};
      5'd15: return '{PUPD, 1'b1, 2'd0, 2'd3, 1'b0, 1'b0};
      5'd16: return '{PUPD, 1'b1, 2'd1, 2'd1, 1'b0, 1'b0};
      5'd17: return '{PUPD, 1'b1, 2'd1, 2'd3, 1'b0, 1'b0};
      5'd18: return '{WUPD, 1'b1, 2'd1, 2'd0, 1'b0, 1'b0};
      5'd22: return '{GAIN, 1'b0, 2'd0, 2'd0, 1'b0, 1'b0};
      5'd23: return '{GAIN, 1'b0, 2'd1, 2'd0, 1'b0, 1'b0};
      default: return '{NOP, 1'b0, 2'd0, 2'd0, 1'b0, 1'b0};
    endcase
  endfunction

  // slot table of multiplier 1
  function automatic op_t table1(input logic [4:0] phase_of);
    case (phase_of)
      5'd0:  return '{PI, 1'b0, 2'd2, 2'd2, 1'b1, 1'b0};
      5'd1:  return '{PI, 1'b0, 2'd2, 2'd0, 1'b0, 1'b0};
      5'd2:  return '{PI, 1'b0, 2'd2, 2'd1, 1'b0, 1'b0};
      5'd3:  return '{PI, 1'b0, 2'd2, 2'd3, 1'b0, 1'b1};
      5'd4:  return '{PI, 1'b0, 2'd3, 2'd3, 1'b1, 1'b0};
      5'd5:  return '{PI, 1'b0, 2'd3, 2'd0, 1'b0, 1'b0};
      5'd6:  return '{PI, 1'b0, 2'd3, 2'd1, 1'b0, 1'b0};
      5'd7:  return '{PI, 1'b0, 2'd3, 2'd2, 1'b0, 1'b1};
      5'd8:  return '{YSUM, 1'b0, 2'd0, 2'd0, 1'b1, 1'b0};
      5'd9:  return '{YSUM, 1'b0, 2'd1, 2'd0, 1'b0, 1'b0};
      5'd10: return '{YSUM, 1'b0, 2'd2, 2'd0, 1'b0, 1'b0};
      5'd11: return '{YSUM, 1'b0, 2'd3, 2'd0, 1'b0, 1'b1};
      5'd12: return '{PUPD, 1'b1, 2'd0, 2'd1, 1'b0, 1'b0};
      5'd13: return '{PUPD, 1'b1, 2'd1, 2'd2, 1'b0, 1'b0};
      5'd14: return '{PUPD, 1'b1, 2'd2, 2'd3, 1'b0, 1'b0};
      5'd15: return '{PUPD, 1'b1, 2'd3, 2'd3, 1'b0, 1'b0};
      5'd16: return '{WUPD, 1'b1, 2'd0, 2'd0, 1'b0, 1'b0};
      5'd17: return '{WUPD, 1'b1, 2'd2, 2'd0, 1'b0, 1'b0};
      5'd18: return '{WUPD, 1'b1, 2'd3, 2'd0, 1'b0, 1'b0};
      5'd22: return '{GAIN, 1'b0, 2'd2, 2'd0, 1'b0, 1'b0};
      5'd23: return '{GAIN, 1'b0, 2'd3, 2'd0, 1'b0, 1'b0};
      default: return '{NOP, 1'b0, 2'd0, 2'd0, 1'b0, 1'b0};
    endcase
  endfunction

  // position of an off-diagonal entry in the mantissa list (re; im is one above)
  function automatic logic [3:0] off_index(input logic [1:0] row, input logic [1:0] column);
    case ({row, column})
      4'b0001: return 4'd4;
      4'b0010: return 4'd6;
      4'b0011: return 4'd8;
      4'b0110: return 4'd10;
      4'b0111: return 4'd12;
      4'b1011: return 4'd14;
      default: return 4'd0;
    endcase
  endfunction

  // saturation
  function automatic logic signed [21:0] sat22(input logic signed [44:0] value);
    if (value > 45'sd2097151) begin
      return 22'sh1FFFFF;
    end
    if (value < -45'sd2097152) begin
      return -22'sh200000;
    end
    return 22'(value);
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [49:0] value);
    if (value > 50'sd8388607) begin
      return 24'sh7FFFFF;
    end
    if (value < -50'sd8388608) begin
      return -24'sh800000;
    end
    return 24'(value);
  endfunction

  function automatic logic signed [25:0] sat26(input logic signed [27:0] value);
    if (value > 28'sd33554431) begin
      return 26'sh1FFFFFF;
    end
    if (value < -28'sd33554432) begin
      return -26'sh2000000;
    end
    return 26'(value);
  endfunction

  function automatic logic signed [26:0] sat27(input logic signed [57:0] value);
    if (value > 58'sd67108863) begin
      return 27'sh3FFFFFF;
    end
    if (value < -58'sd67108864) begin
      return -27'sh4000000;
    end
    return 27'(value);
  endfunction

  function automatic logic signed [33:0] sat34(input logic signed [57:0] value);
    if (value > 58'sd8589934591) begin
      return 34'sh1FFFFFFFF;
    end
    if (value < -58'sd8589934592) begin
      return -34'sh200000000;
    end
    return 34'(value);
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -19'sd32768) begin
      return -16'sh8000;
    end
    return 16'(value);
  endfunction

  // P entry (row, column) of an antenna's working bank; a lower entry is the conjugate
  function automatic logic signed [21:0] entry_re(input logic [15:0][21:0] p, input logic [1:0] row,
                                                  input logic [1:0] column);
    if (row == column) begin
      return p[row];
    end
    if (row < column) begin
      return p[off_index(row, column)];
    end
    return p[off_index(column, row)];
  endfunction

  function automatic logic signed [21:0] entry_im(input logic [15:0][21:0] p, input logic [1:0] row,
                                                  input logic [1:0] column);
    if (row == column) begin
      return '0;
    end
    if (row < column) begin
      return p[off_index(row, column) + 4'd1];
    end
    return p[off_index(column, row) + 4'd1];
  endfunction

  op_t                       issue_op [2];
  logic [1:0]                issue_antenna;
  logic [4:0]                phase_back [6];
  op_t                       op_stage [6][2];

  logic [1:0]                ctx_run;
  logic [1:0]                ctx_adapt;
  logic [1:0][5:0]           ctx_p_exp;
  logic [1:0][6:0]           ctx_w_exp;
  logic [1:0][3:0]           ctx_norm;
  logic [1:0][5:0]           ctx_p_amount;
  logic [1:0][5:0]           ctx_w_amount;

  logic [1:0][3:0][23:0]     pi_re;
  logic [1:0][3:0][23:0]     pi_im;
  logic [3:0][23:0]          k_re;
  logic [3:0][23:0]          k_im;
  logic [16:0]               r_mant;
  logic [4:0]                r_exp;
  logic signed [42:0]        quadratic;
  logic signed [42:0]        y_re;
  logic signed [42:0]        y_im;
  logic signed [17:0]        y_int_re;
  logic signed [17:0]        y_int_im;

  logic signed [23:0]        a_re [2];
  logic signed [23:0]        a_im [2];
  logic signed [23:0]        b_re [2];
  logic signed [23:0]        b_im [2];
  logic signed [48:0]        prod_re [2];
  logic signed [48:0]        prod_im [2];

  stage_t [1:0]              stage1;
  stage_t [1:0]              stage2;
  stage_t [1:0]              stage3;
  stage_t [1:0]              stage4;
  stage_t [1:0]              stage5;

  // The schedule never stalls, so the op in stage k is the table entry of the phase k
  // cycles back, and the phase is carried down in registers for short select paths.
  logic [4:0] phase_delay [6];

  always_ff @(posedge clk) begin
    for (int back = 1; back < 6; back++) begin
      phase_delay[back] <= back == 1 ? phase : phase_delay[back - 1];
    end
  end

  assign phase_back[0] = phase;

  for (genvar back = 1; back < 6; back++) begin : g_delay
    assign phase_back[back] = phase_delay[back];
  end

  for (genvar back = 0; back < 6; back++) begin : g_back
    assign op_stage[back][0] = table0(phase_back[back]);
    assign op_stage[back][1] = table1(phase_back[back]);
  end

  assign issue_op[0] = op_stage[0][0];
  assign issue_op[1] = op_stage[0][1];
  assign issue_antenna[0] = half ^ issue_op[0].late;
  assign issue_antenna[1] = half ^ issue_op[1].late;

  // update contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_run <= '0;
      ctx_adapt <= '0;
    end else begin
      if (slot == 6'd47) begin
        ctx_run[0] <= beat_cancel;
        ctx_adapt[0] <= beat_cancel & beat_adapt[0];
      end
      if (slot == 6'd23) begin
        ctx_run[1] <= beat_cancel;
        ctx_adapt[1] <= beat_cancel & beat_adapt[1];
      end
    end
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_context
    logic signed [21:0] largest;
    logic signed [21:0] largest_q;
    logic [4:0]         length;
    logic [4:0]         zeros;
    logic [3:0]         norm;
    logic signed [7:0]  p_amount;
    logic signed [7:0]  w_amount;

    // largest diagonal entry at the start, its leading zeros one cycle later
    always_comb begin
      largest = $signed(view_p[antenna][0]);
      for (int index = 1; index < 4; index++) begin
        if ($signed(view_p[antenna][index]) > largest) begin
          largest = $signed(view_p[antenna][index]);
        end
      end
      length = '0;
      for (int bit_index = 0; bit_index < 21; bit_index++) begin
        if (largest_q[bit_index]) begin
          length = 5'(bit_index + 1);
        end
      end
      zeros = largest_q > 22'sd0 ? 5'd21 - length : 5'd0;
      norm = zeros > 5'd8 ? 4'd8 : 4'(zeros);
      if (6'(norm) > ctx_p_exp[antenna]) begin
        norm = 4'(ctx_p_exp[antenna]);
      end
    end

    assign p_amount = 8'sd66 + $signed({3'b000, r_exp}) - $signed({2'b00, ctx_p_exp[antenna]});
    assign w_amount = 8'sd44 + $signed({3'b000, r_exp}) + 8'($signed(ctx_w_exp[antenna]))
                      - $signed({2'b00, ctx_p_exp[antenna]});

    always_ff @(posedge clk) begin
      if (slot == 6'(24 * antenna)) begin
        ctx_p_exp[antenna] <= view_p_exp[antenna];
        ctx_w_exp[antenna] <= view_w_exp[antenna];
        largest_q <= largest;
      end
      if (slot == 6'(24 * antenna + 1)) begin
        ctx_norm[antenna] <= norm;
      end
      if (slot == 6'(24 * antenna + 22)) begin
        ctx_p_amount[antenna] <= p_amount > 8'sd63 ? 6'd63 : 6'(p_amount);
        if (w_amount > 8'sd63) begin
          ctx_w_amount[antenna] <= 6'd63;
        end else if (w_amount < 8'sd0) begin
          ctx_w_amount[antenna] <= 6'd0;
        end else begin
          ctx_w_amount[antenna] <= 6'(w_amount);
        end
      end
    end
  end

  // Operand selects are decoded from the next cycle's table entry and registered, one bit
  // for each source, so the selects come straight from registers and the sources that a
  // multiplier never takes drop out.
  for (genvar unit = 0; unit < 2; unit++) begin : g_operands
    op_t                   next_op;
    logic                  next_antenna;
    logic [1:0][15:0]      select_p;
    logic [1:0][3:0]       select_w;
    logic [1:0][3:0]       select_pi_a;
    logic [3:0]            select_k;
    logic [3:0]            select_x;
    logic [1:0][3:0]       select_pi_b;
    logic                  select_r;
    logic [1:0]            select_e;
    logic                  next_conj_a;
    logic                  next_conj_b;
    logic                  issue_conj_a;
    logic                  issue_conj_b;
    logic [1:0][15:0]      decode_p;
    logic [1:0][3:0]       decode_w;
    logic [1:0][3:0]       decode_pi_a;
    logic [3:0]            decode_k;
    logic [3:0]            decode_x;
    logic [1:0][3:0]       decode_pi_b;
    logic                  decode_r;
    logic [1:0]            decode_e;

    assign next_op = unit == 0 ? table0(phase_ahead) : table1(phase_ahead);
    assign next_antenna = half_ahead ^ next_op.late;

    always_comb begin
      decode_p = '0;
      decode_w = '0;
      decode_pi_a = '0;
      decode_k = '0;
      decode_x = '0;
      decode_pi_b = '0;
      decode_r = 1'b0;
      decode_e = '0;
      next_conj_a = 1'b0;
      next_conj_b = 1'b0;
      case (next_op.kind)
        PI: begin
          decode_p[next_antenna][{next_op.row, next_op.column}] = 1'b1;
          decode_x[next_op.column] = 1'b1;
          next_conj_a = next_op.row > next_op.column;
        end
        QUAD: begin
          decode_pi_a[next_antenna][next_op.row] = 1'b1;
          decode_x[next_op.row] = 1'b1;
          next_conj_b = 1'b1;
        end
        YSUM: begin
          decode_w[next_antenna][next_op.row] = 1'b1;
          decode_x[next_op.row] = 1'b1;
          next_conj_a = 1'b1;
        end
        GAIN: begin
          decode_pi_a[next_antenna][next_op.row] = 1'b1;
          decode_r = 1'b1;
        end
        PUPD: begin
          decode_k[next_op.row] = 1'b1;
          decode_pi_b[next_antenna][next_op.column] = 1'b1;
          next_conj_b = 1'b1;
        end
        WUPD: begin
          decode_k[next_op.row] = 1'b1;
          decode_e[next_antenna] = 1'b1;
          next_conj_b = 1'b1;
        end
        default: begin
        end
      endcase
    end

    always_ff @(posedge clk) begin
      select_p <= decode_p;
      select_w <= decode_w;
      select_pi_a <= decode_pi_a;
      select_k <= decode_k;
      select_x <= decode_x;
      select_pi_b <= decode_pi_b;
      select_r <= decode_r;
      select_e <= decode_e;
      issue_conj_a <= next_conj_a;
      issue_conj_b <= next_conj_b;
    end

    always_comb begin
      a_re[unit] = '0;
      a_im[unit] = '0;
      b_re[unit] = '0;
      b_im[unit] = '0;
      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int row = 0; row < 4; row++) begin
          for (int column = 0; column < 4; column++) begin
            if (select_p[antenna][4 * row + column]) begin
              a_re[unit] = a_re[unit] | 24'(entry_re(view_p[antenna], 2'(row), 2'(column)));
              a_im[unit] = a_im[unit] | 24'(entry_im(view_p[antenna], 2'(row), 2'(column)));
            end
          end
          if (select_w[antenna][row]) begin
            a_re[unit] = a_re[unit] | 24'($signed(view_w[antenna][2 * row]) >>> 2);
            a_im[unit] = a_im[unit] | 24'($signed(view_w[antenna][2 * row + 1]) >>> 2);
          end
          if (select_pi_a[antenna][row]) begin
            a_re[unit] = a_re[unit] | pi_re[antenna][row];
            a_im[unit] = a_im[unit] | pi_im[antenna][row];
          end
          if (select_pi_b[antenna][row]) begin
            b_re[unit] = b_re[unit] | pi_re[antenna][row];
            b_im[unit] = b_im[unit] | pi_im[antenna][row];
          end
        end
        if (select_e[antenna]) begin
          b_re[unit] = b_re[unit] | 24'($signed(e_re[antenna]));
          b_im[unit] = b_im[unit] | 24'($signed(e_im[antenna]));
        end
      end
      for (int row = 0; row < 4; row++) begin
        if (select_k[row]) begin
          a_re[unit] = a_re[unit] | k_re[row];
          a_im[unit] = a_im[unit] | k_im[row];
        end
        if (select_x[row]) begin
          b_re[unit] = b_re[unit] | 24'($signed(x_re[row]));
          b_im[unit] = b_im[unit] | 24'($signed(x_im[row]));
        end
      end
      if (select_r) begin
        b_re[unit] = b_re[unit] | 24'(r_mant);
      end
    end

    pimc_lane_cmul u_cmul (
      .clk    (clk),
      .a_re   (a_re[unit]),
      .a_im   (a_im[unit]),
      .b_re   (b_re[unit]),
      .b_im   (b_im[unit]),
      .conj_a (issue_conj_a),
      .conj_b (issue_conj_b),
      .p_re   (prod_re[unit]),
      .p_im   (prod_im[unit])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
    end else begin
      for (int unit = 0; unit < 2; unit++) begin
        stage1[unit].antenna <= issue_antenna[unit];
        stage1[unit].run <= ctx_run[issue_antenna[unit]] && issue_op[unit].kind != NOP;
        stage1[unit].write <= ctx_adapt[issue_antenna[unit]];
      end
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
    end
  end

  // sums of the gain numerator pi = P x, one row at a time on each multiplier
  logic signed [49:0] pi_acc_re [2];
  logic signed [49:0] pi_acc_im [2];
  logic signed [49:0] pi_sum_re [2];
  logic signed [49:0] pi_sum_im [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_pi
    assign pi_sum_re[unit] = (op_stage[3][unit].first ? 50'sd32768 : pi_acc_re[unit]) + 50'(prod_re[unit]);
    assign pi_sum_im[unit] = (op_stage[3][unit].first ? 50'sd32768 : pi_acc_im[unit]) + 50'(prod_im[unit]);
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (op_stage[3][unit].kind == PI) begin
        pi_acc_re[unit] <= pi_sum_re[unit];
        pi_acc_im[unit] <= pi_sum_im[unit];
      end
      if (op_stage[3][unit].kind == PI && op_stage[3][unit].last) begin
        pi_re[stage3[unit].antenna][op_stage[3][unit].row] <= sat24(pi_sum_re[unit] >>> 16);
        pi_im[stage3[unit].antenna][op_stage[3][unit].row] <= sat24(pi_sum_im[unit] >>> 16);
      end
    end
  end

  // x^H pi on multiplier 0, y = w^H x on multiplier 1
  always_ff @(posedge clk) begin
    if (op_stage[3][0].kind == QUAD) begin
      quadratic <= (op_stage[3][0].first ? 43'sd0 : quadratic) + 43'(prod_re[0]);
    end
    if (op_stage[3][1].kind == YSUM) begin
      y_re <= (op_stage[3][1].first ? 43'sd0 : y_re) + 43'(prod_re[1]);
      y_im <= (op_stage[3][1].first ? 43'sd0 : y_im) + 43'(prod_im[1]);
    end
  end

  // gain k = r pi
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (op_stage[3][unit].kind == GAIN) begin
        k_re[op_stage[3][unit].row] <= 24'((prod_re[unit] + 49'sd65536) >>> 17);
        k_im[op_stage[3][unit].row] <= 24'((prod_im[unit] + 49'sd65536) >>> 17);
      end
    end
  end

  // reciprocal, input at local cycle 16 and result held from cycle 22
  logic [5:0] recip_p_exp;

  always_ff @(posedge clk) begin
    recip_p_exp <= ctx_p_exp[half];
  end

  pimc_lane_recip u_recip (
    .clk       (clk),
    .quadratic (quadratic),
    .p_exp     (recip_p_exp),
    .hold      (slot != 6'd21 && slot != 6'd45),
    .r_mant    (r_mant),
    .r_exp     (r_exp)
  );

  // a priori error: y shifted to one bit below the sample's LSB at local cycle 15, then
  // rounded and subtracted from d at cycle 16
  logic signed [48:0] y_half_re;
  logic signed [48:0] y_half_im;
  logic signed [48:0] y_round_re;
  logic signed [48:0] y_round_im;

  always_ff @(posedge clk) begin
    logic [5:0] amount;
    if ($signed(ctx_w_exp[half]) < 7'sd0) begin
      amount = 6'd46;
    end else begin
      amount = 6'd46 - 6'(ctx_w_exp[half]);
    end
    if (slot == 6'd15 || slot == 6'd39) begin
      y_half_re <= (49'(y_re) <<< 3) >>> amount;
      y_half_im <= (49'(y_im) <<< 3) >>> amount;
    end
  end

  assign y_round_re = (y_half_re + 49'sd1) >>> 1;
  assign y_round_im = (y_half_im + 49'sd1) >>> 1;
  assign y_int_re = y_round_re > 49'sd131071 ? 18'sh1FFFF : y_round_re < -49'sd131072 ? -18'sh20000 : 18'(y_round_re);
  assign y_int_im = y_round_im > 49'sd131071 ? 18'sh1FFFF : y_round_im < -49'sd131072 ? -18'sh20000 : 18'(y_round_im);

  always_ff @(posedge clk) begin
    if (slot == 6'd16 || slot == 6'd40) begin
      e_re[half] <= sat16(19'($signed(d_re[half])) - 19'(y_int_re));
      e_im[half] <= sat16(19'($signed(d_im[half])) - 19'(y_int_im));
    end
  end

  // P update: align the correction and take the old entry, subtract and normalize, then
  // round and saturate; weight update: align the step, then add
  logic signed [42:0] scaled_re [2];
  logic signed [42:0] scaled_im [2];
  logic signed [26:0] step_re [2];
  logic signed [26:0] step_im [2];
  logic signed [25:0] w_old_re [2];
  logic signed [25:0] w_old_im [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_update
    logic [5:0]         amount;
    logic signed [57:0] shifted_re;
    logic signed [57:0] shifted_im;
    logic signed [33:0] aligned_re;
    logic signed [33:0] aligned_im;
    logic signed [21:0] old_re;
    logic signed [21:0] old_im;
    logic signed [34:0] diff_re;
    logic signed [34:0] diff_im;

    // One shifter serves both updates: a P correction is shifted by its count plus one
    // from the same twice-scaled product, which leaves the same bits.
    always_ff @(posedge clk) begin
      if (op_stage[2][unit].kind == PUPD) begin
        amount <= ctx_p_amount[stage2[unit].antenna] == 6'd63 ? 6'd63 : ctx_p_amount[stage2[unit].antenna] + 6'd1;
      end else begin
        amount <= ctx_w_amount[stage2[unit].antenna];
      end
    end

    assign shifted_re = (58'(prod_re[unit]) <<< 9) >>> amount;
    assign shifted_im = (58'(prod_im[unit]) <<< 9) >>> amount;

    always_ff @(posedge clk) begin
      aligned_re <= sat34(shifted_re);
      aligned_im <= sat34(shifted_im);
      old_re <= entry_re(view_p[stage3[unit].antenna], op_stage[3][unit].row, op_stage[3][unit].column);
      old_im <= entry_im(view_p[stage3[unit].antenna], op_stage[3][unit].row, op_stage[3][unit].column);
      step_re[unit] <= sat27((shifted_re + 58'sd1) >>> 1);
      step_im[unit] <= sat27((shifted_im + 58'sd1) >>> 1);
      w_old_re[unit] <= $signed(view_w[stage3[unit].antenna][{op_stage[3][unit].row, 1'b0}]);
      w_old_im[unit] <= $signed(view_w[stage3[unit].antenna][{op_stage[3][unit].row, 1'b1}]);
    end

    assign diff_re = (35'(old_re) <<< 8) - 35'(aligned_re);
    assign diff_im = (35'(old_im) <<< 8) - 35'(aligned_im);

    always_ff @(posedge clk) begin
      scaled_re[unit] <= 43'(diff_re) <<< ctx_norm[stage4[unit].antenna];
      scaled_im[unit] <= 43'(diff_im) <<< ctx_norm[stage4[unit].antenna];
    end
  end

  // bank writes
  always_comb begin
    p_we = '0;
    w_we = '0;
    exp_we = '0;
    p_wdata = '0;
    w_wdata = '0;
    exp_wdata = '0;
    for (int unit = 0; unit < 2; unit++) begin
      logic signed [21:0] new_re;
      logic signed [21:0] new_im;
      logic [3:0] index;
      logic [2:0] weight;
      index = '0;
      weight = '0;
      new_re = sat22(45'(scaled_re[unit] + 43'sd128) >>> 8);
      new_im = sat22(45'(scaled_im[unit] + 43'sd128) >>> 8);
      if (op_stage[5][unit].kind == PUPD) begin
        if (op_stage[5][unit].row == op_stage[5][unit].column) begin
          index = 4'(op_stage[5][unit].row);
          p_wdata[index] = new_re;
          p_we[stage5[unit].antenna][index] = stage5[unit].run && stage5[unit].write;
        end else begin
          index = off_index(op_stage[5][unit].row, op_stage[5][unit].column);
          p_wdata[index] = new_re;
          p_wdata[index + 4'd1] = new_im;
          p_we[stage5[unit].antenna][index] = stage5[unit].run && stage5[unit].write;
          p_we[stage5[unit].antenna][index + 4'd1] = stage5[unit].run && stage5[unit].write;
        end
      end

      if (op_stage[4][unit].kind == WUPD) begin
        weight = {op_stage[4][unit].row, 1'b0};
        w_wdata[weight] = sat26(28'(w_old_re[unit]) + 28'(step_re[unit]));
        w_wdata[weight + 3'd1] = sat26(28'(w_old_im[unit]) + 28'(step_im[unit]));
        w_we[stage4[unit].antenna][weight] = stage4[unit].run && stage4[unit].write;
        w_we[stage4[unit].antenna][weight + 3'd1] = stage4[unit].run && stage4[unit].write;
      end
    end

    for (int antenna = 0; antenna < 2; antenna++) begin
      exp_wdata[antenna] = ctx_p_exp[antenna] - 6'(ctx_norm[antenna]);
    end
    exp_we[0] = slot == 6'd46 && ctx_run[0] && ctx_adapt[0];
    exp_we[1] = slot == 6'd22 && ctx_run[1] && ctx_adapt[1];
  end

  // Schedule checks: every update starts on slot 0 or 24, and each P and w entry read by an
  // update was written at least the loop margin earlier (5 cycles for P, 10 for w).
  localparam int P_LOOP_MARGIN = 5;
  localparam int W_LOOP_MARGIN = 10;

  logic [1:0][15:0][3:0] p_age;
  logic [1:0][7:0][3:0]  w_age;
  logic [1:0][15:0]      p_read;
  logic [1:0][7:0]       w_read;

  always_comb begin
    p_read = '0;
    w_read = '0;
    for (int unit = 0; unit < 2; unit++) begin
      logic [3:0] index;
      index = '0;
      if (issue_op[unit].kind == PI && ctx_run[issue_antenna[unit]]) begin
        if (issue_op[unit].row == issue_op[unit].column) begin
          p_read[issue_antenna[unit]][4'(issue_op[unit].row)] = 1'b1;
        end else if (issue_op[unit].row < issue_op[unit].column) begin
          index = off_index(issue_op[unit].row, issue_op[unit].column);
          p_read[issue_antenna[unit]][index] = 1'b1;
          p_read[issue_antenna[unit]][index + 4'd1] = 1'b1;
        end else begin
          index = off_index(issue_op[unit].column, issue_op[unit].row);
          p_read[issue_antenna[unit]][index] = 1'b1;
          p_read[issue_antenna[unit]][index + 4'd1] = 1'b1;
        end
      end
      if (issue_op[unit].kind == YSUM && ctx_run[issue_antenna[unit]]) begin
        w_read[issue_antenna[unit]][{issue_op[unit].row, 1'b0}] = 1'b1;
        w_read[issue_antenna[unit]][{issue_op[unit].row, 1'b1}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_age <= '1;
      w_age <= '1;
    end else begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int index = 0; index < 16; index++) begin
          if (p_we[antenna][index]) begin
            p_age[antenna][index] <= '0;
          end else if (p_age[antenna][index] != 4'hF) begin
            p_age[antenna][index] <= p_age[antenna][index] + 4'd1;
          end
        end
        for (int index = 0; index < 8; index++) begin
          if (w_we[antenna][index]) begin
            w_age[antenna][index] <= '0;
          end else if (w_age[antenna][index] != 4'hF) begin
            w_age[antenna][index] <= w_age[antenna][index] + 4'd1;
          end
        end
      end
    end
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_check
    for (genvar index = 0; index < 16; index++) begin : g_p
      assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                       p_read[antenna][index] |-> p_age[antenna][index] >= 4'(P_LOOP_MARGIN));
    end
    for (genvar index = 0; index < 8; index++) begin : g_w
      assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                       w_read[antenna][index] |-> w_age[antenna][index] >= 4'(W_LOOP_MARGIN));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                   issue_op[0].kind == PI && issue_op[0].first && issue_op[0].row == 2'd0
                   && ctx_run[issue_antenna[0]] |-> slot == 6'd0 || slot == 6'd24);

endmodule
