// Powers of one lane's two antennas for the meters, before and after the lane. Each side's
// four squares start a fixed number of cycles after the accept or after the lane's output,
// so that the two powers of every slice land in slots of their own on the meter bus. The bus
// runs east with one register in each slice, and a slice puts its power into its own slot,
// which is always empty upstream.
module pimc_top_power
  import pimc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        accept,
  input  logic [63:0] enter_data,
  input  logic        lane_out_valid,
  input  logic [63:0] exit_data,

  input  logic [36:0] entry_in,
  output logic [36:0] entry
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

  // cycles from the trigger to the first square
  localparam int PRE_DELAY = TOP_METER_PRE_CYCLE + 2 * LANE - 20;
  localparam int POST_DELAY = TOP_METER_POST_CYCLE - 47 - LANE_OUT_LATENCY + LANE;

  logic [4:0]  pre_timer;
  logic [4:0]  post_timer;
  logic        start;
  logic        start_side;
  logic        busy;
  logic        side;
  logic [2:0]  step;
  logic [63:0] sample_beat;
  logic [15:0] sample;
  logic [15:0] magnitude;
  logic        valid1;
  logic [15:0] mag_q;
  logic [7:0]  digit_q;
  logic [3:0]  tag1;
  logic        valid2;
  logic [19:0] nibble_high;
  logic [19:0] nibble_low;
  logic [3:0]  tag2;
  logic [23:0] product;
  logic        valid3;
  logic [31:0] addend;
  logic [3:0]  tag3;
  logic [31:0] running;
  logic [31:0] power;
  logic        power_valid;
  logic [36:0] entry_next;

  // start of each side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_timer <= '0;
      post_timer <= '0;
    end else begin
      if (accept) begin
        pre_timer <= 5'(PRE_DELAY);
      end else if (pre_timer != '0) begin
        pre_timer <= pre_timer - 5'd1;
      end
      if (lane_out_valid) begin
        post_timer <= 5'(POST_DELAY);
      end else if (post_timer != '0) begin
        post_timer <= post_timer - 5'd1;
      end
    end
  end

  assign start = (pre_timer == 5'd2) | (post_timer == 5'd2);
  assign start_side = post_timer == 5'd2;

  // eight steps a side: antenna, I or Q, low or high byte of the multiplier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      side <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      side <= start_side;
      step <= '0;
    end else if (busy) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        busy <= 1'b0;
      end
    end
  end

  // The two sides' steps are ten or more cycles apart by the choice of the meter cycles.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(start & busy));
      assert (!((pre_timer == 5'd2) & (post_timer == 5'd2)));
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
      valid3 <= 1'b0;
    end else begin
      valid1 <= busy;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // A square is taken in two halves, x * x[7:0] and x * x[15:8] * 256, both added into the
  // running sum, so no register holds the full square.
  always_ff @(posedge clk) begin
    mag_q <= magnitude;
    digit_q <= step[0] ? magnitude[15:8] : magnitude[7:0];
    tag1 <= {side, step};
  end

  // Each byte product is built from two nibble products a cycle apart, so that neither the
  // multiplier nor an adder fills a cycle at the slow corner.
  always_ff @(posedge clk) begin
    nibble_high <= {4'd0, mag_q} * {16'd0, digit_q[7:4]};
    nibble_low <= {4'd0, mag_q} * {16'd0, digit_q[3:0]};
    tag2 <= tag1;
  end

  assign product = {nibble_high, 4'd0} + {4'd0, nibble_low};

  always_ff @(posedge clk) begin
    addend <= tag2[0] ? {product, 8'd0} : {8'd0, product};
    tag3 <= tag2;
  end

  // I^2 + Q^2 of one antenna over its four steps
  assign power = running + addend;
  assign power_valid = valid3 & (tag3[1:0] == 2'b11);

  always_ff @(posedge clk) begin
    if (valid3) begin
      running <= (tag3[1:0] == 2'b00) ? addend : power;
    end
  end

  // meter bus stage
  assign entry_next = power_valid ? {1'b1, tag3[3], 3'(2 * LANE) + {2'd0, tag3[2]}, power} : entry_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry[36] <= 1'b0;
    end else begin
      entry[36] <= entry_next[36];
    end
  end

  pimc_top_bank #(.WIDTH(36)) u_entry (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (entry_next[36]),
    .d       (entry_next[35:0]),
    .q       (entry[35:0])
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(power_valid & entry_in[36]));
    end
  end

endmodule
