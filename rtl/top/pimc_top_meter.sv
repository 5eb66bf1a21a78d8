// Meter accumulators at the east end of the south strip, beside the registers. The slices
// send every beat's power of each antenna over the meter bus, before the lanes and after
// them, and one adder adds each power into its antenna's sum. The admission control marks
// the beats that open and close a window. A closing beat's pre sums are copied into hold
// registers once its last pre power is in, and its post sums close the window, with all 16
// sums handed to the registers together.
module pimc_top_meter
  import pimc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [5:0]                             phase,
  input  logic                                   accept,
  input  logic                                   window_first,
  input  logic                                   window_last,
  input  logic [36:0]                            entry,

  output logic                                   meter_close,
  output logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] pre_power,
  output logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] post_power
);

  localparam int DEPTH = TOP_METER_POST_FRAMES + 1;

  logic                                      entry_valid;
  logic [3:0]                                entry_target;
  logic [31:0]                               entry_power;
  logic                                      tick;
  logic                                      close_cycle;
  logic                                      pre_beat;
  logic                                      pre_first;
  logic                                      pre_last;
  logic                                      pre_fresh;
  logic [DEPTH-1:0][2:0]                     marks;
  logic                                      post_beat;
  logic                                      post_first;
  logic                                      post_last;
  logic                                      post_fresh;
  logic                                      fresh;
  logic                                      add_valid;
  logic [3:0]                                add_target;
  logic [TOP_METER_BITS-1:0]                 add_base;
  logic [31:0]                               add_power;
  logic [TOP_METER_BITS-1:0]                 sum;
  logic [2*ANTENNAS-1:0][TOP_METER_BITS-1:0] accumulator;

  // end of the meter bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry[36];
    end
  end

  always_ff @(posedge clk) begin
    if (entry[36]) begin
      entry_target <= entry[35:32];
      entry_power <= entry[31:0];
    end
  end

  // window marks of the beat admitted in this frame
  assign tick = phase == 6'(TOP_METER_TICK);
  assign close_cycle = phase == 6'(TOP_METER_CLOSE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_beat <= 1'b0;
      pre_first <= 1'b0;
      pre_last <= 1'b0;
    end else if (accept) begin
      pre_beat <= 1'b1;
      pre_first <= window_first;
      pre_last <= window_last;
    end else if (tick) begin
      pre_beat <= 1'b0;
    end
  end

  // The marks follow the beat through the lanes frame by frame, so that they are at hand
  // when its post powers arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks <= '0;
    end else if (tick) begin
      marks[0] <= {pre_beat, pre_first, pre_last};
      for (int i = 1; i < DEPTH; i++) begin
        marks[i] <= marks[i-1];
      end
    end
  end

  assign {post_beat, post_first, post_last} = marks[DEPTH-1];

  // A closed window and a window that opens after a change of its length start from zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_fresh <= 1'b1;
    end else if (tick & pre_beat) begin
      pre_fresh <= pre_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_fresh <= 1'b1;
    end else if (close_cycle & post_beat) begin
      post_fresh <= post_last;
    end
  end

  // read the sum, then add
  assign fresh = entry_target[3] ? (post_fresh | post_first) : (pre_fresh | pre_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      add_target <= entry_target;
      add_base <= fresh ? '0 : accumulator[entry_target];
      add_power <= entry_power;
    end
  end

  assign sum = add_base + TOP_METER_BITS'(add_power);

  // accumulators: pre of antennas 0 to 7, then post of antennas 0 to 7
  for (genvar i = 0; i < 2 * ANTENNAS; i++) begin : g_accumulator
    pimc_top_bank #(.WIDTH(TOP_METER_BITS)) u_accumulator (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (add_valid & (add_target == 4'(i))),
      .d       (sum),
      .q       (accumulator[i])
    );
  end

  // the pre sums of a closing beat, held until its window closes
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_pre_hold
    pimc_top_bank #(.WIDTH(TOP_METER_BITS)) u_pre_hold (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (tick & pre_beat & pre_last),
      .d       (accumulator[a]),
      .q       (pre_power[a])
    );

    assign post_power[a] = accumulator[ANTENNAS + a];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meter_close <= 1'b0;
    end else begin
      meter_close <= close_cycle & post_beat & post_last;
    end
  end

endmodule
