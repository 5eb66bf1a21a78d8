// Power meters of one lane's two antennas, before and after cancellation. One multiplier
// serves both sides: it takes the four squares of the beat entering the lane after the lane's
// frame strobe, and those of the beat leaving it after its output register loads. When a
// window's closing beat enters, the pre sums go to a hold register, and once that beat has
// left, the post sums stay in their accumulators for the close. Shift registers that follow
// the lane's latency frame by frame tell which leaving beat closes or opens a window.
module pimc_top_meter
  import pimc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           frame,
  input  logic                           enter_valid,
  input  logic                           enter_first,
  input  logic                           enter_last,
  input  logic [63:0]                    enter_data,
  input  logic                           exit_valid,
  input  logic [63:0]                    exit_data,

  output logic [1:0][TOP_METER_BITS-1:0] pre_power,
  output logic [1:0][TOP_METER_BITS-1:0] post_power,
  output logic                           post_closed
);

  localparam int EXIT_FRAME = LANE_OUT_LATENCY / FRAME_CYCLES;

  logic [EXIT_FRAME:0]            first_history;
  logic [EXIT_FRAME:0]            last_history;
  logic                           pre_request;
  logic                           pre_first;
  logic                           pre_last;
  logic                           post_request;
  logic                           post_first;
  logic                           post_last;
  logic                           issue;
  logic                           busy;
  logic                           side;
  logic [2:0]                     step;
  logic                           op_first;
  logic                           op_last;
  logic [63:0]                    sample_beat;
  logic [15:0]                    sample;
  logic [15:0]                    magnitude;
  logic                           valid1;
  logic [15:0]                    mag_q;
  logic [7:0]                     digit_q;
  logic [5:0]                     tag1;
  logic                           valid2;
  logic [23:0]                    product;
  logic [4:0]                     tag2;
  logic [1:0]                     target;
  logic [1:0]                     start_target;
  logic                           start_add;
  logic                           final_add;
  logic [TOP_METER_BITS-1:0]      running;
  logic [3:0]                     restart;
  logic [TOP_METER_BITS-1:0]      base;
  logic [TOP_METER_BITS-1:0]      addend;
  logic [TOP_METER_BITS-1:0]      sum;
  logic [3:0][TOP_METER_BITS-1:0] accumulator;

  // window marks in flight through the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_history <= '0;
      last_history <= '0;
    end else if (frame) begin
      first_history <= {first_history[EXIT_FRAME-1:0], enter_valid & enter_first};
      last_history <= {last_history[EXIT_FRAME-1:0], enter_valid & enter_last};
    end
  end

  // requests of the two sides
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_request <= 1'b0;
      pre_first <= 1'b0;
      pre_last <= 1'b0;
    end else if (frame & enter_valid) begin
      pre_request <= 1'b1;
      pre_first <= enter_first;
      pre_last <= enter_last;
    end else if (issue & pre_request) begin
      pre_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_request <= 1'b0;
      post_first <= 1'b0;
      post_last <= 1'b0;
    end else if (exit_valid) begin
      post_request <= 1'b1;
      post_first <= first_history[EXIT_FRAME];
      post_last <= last_history[EXIT_FRAME];
    end else if (issue & ~pre_request) begin
      post_request <= 1'b0;
    end
  end

  // eight steps a side: antenna, I or Q, low or high byte of the multiplier
  assign issue = ~busy & (pre_request | post_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      side <= 1'b0;
      step <= '0;
      op_first <= 1'b0;
      op_last <= 1'b0;
    end else if (issue) begin
      busy <= 1'b1;
      side <= ~pre_request;
      step <= '0;
      op_first <= pre_request ? pre_first : post_first;
      op_last <= pre_request ? pre_last : post_last;
    end else if (busy) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        busy <= 1'b0;
      end
    end
  end

  assign sample_beat = side ? exit_data : enter_data;

  always_comb begin
    case (step[2:1])
      2'd0: sample = sample_beat[31:16];
      2'd1: sample = sample_beat[15:0];
      2'd2: sample = sample_beat[63:48];
      default: sample = sample_beat[47:32];
    endcase
  end

  assign magnitude = sample[15] ? 16'd0 - sample : sample;

  // multiplier pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= busy;
      valid2 <= valid1;
    end
  end

  // A square is taken in two halves, x * x[7:0] and x * x[15:8] * 256, both added into the
  // running sum, so no register holds the full square.
  always_ff @(posedge clk) begin
    mag_q <= magnitude;
    digit_q <= step[0] ? magnitude[15:8] : magnitude[7:0];
    tag1 <= {op_first, side, step, op_last};
  end

  always_ff @(posedge clk) begin
    product <= mag_q * digit_q;
    tag2 <= tag1[4:0];
  end

  // The four adds of one antenna run in a register of their own, so the adder never waits
  // for the choice among the accumulators. The running sum takes its start value one cycle
  // ahead, while the adder finishes the antenna before.
  assign target = {tag2[4], tag2[3]};
  assign final_add = tag2[2:1] == 2'b11;
  assign start_target = {tag1[4], tag1[3]};
  assign start_add = valid1 & (tag1[2:1] == 2'b00);
  assign base = (restart[start_target] | tag1[5]) ? '0 : accumulator[start_target];
  assign addend = tag2[1] ? {15'd0, product, 8'd0} : {23'd0, product};
  assign sum = running + addend;

  always_ff @(posedge clk) begin
    if (start_add) begin
      running <= base;
    end else if (valid2) begin
      running <= sum;
    end
  end

  // accumulators: pre 2k, pre 2k+1, post 2k, post 2k+1
  for (genvar i = 0; i < 4; i++) begin : g_accumulator
    pimc_top_bank #(.WIDTH(TOP_METER_BITS)) u_accumulator (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (valid2 & final_add & (target == 2'(i))),
      .d       (sum),
      .q       (accumulator[i])
    );
  end

  // A closed window starts again from zero at the next beat of its side, and so does a beat
  // that opens a window after a change of its length.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= '1;
    end else if (valid2 & final_add) begin
      restart[target] <= tag2[0];
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_pre_hold
    pimc_top_bank #(.WIDTH(TOP_METER_BITS)) u_pre_hold (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (valid2 & final_add & tag2[0] & (target == 2'(a))),
      .d       (sum),
      .q       (pre_power[a])
    );
  end

  assign post_power[0] = accumulator[2];
  assign post_power[1] = accumulator[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_closed <= 1'b0;
    end else begin
      post_closed <= valid2 & final_add & tag2[0] & (target == 2'd3);
    end
  end

endmodule
