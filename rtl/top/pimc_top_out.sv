// Output control beside the UL out pins. The lanes' output registers serve as the buffer's
// input stage: once the last lane has delivered a beat it moves into a free slot of every
// slice, and from there into the output data registers. ul_out_ready reaches only the valid
// flop and the taken flop, and the output data registers load the next beat in the cycle
// after a transfer, so a ready held high takes every beat exactly once.
module pimc_top_out
  import pimc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     arst_n,
  input  logic                     test_mode,

  input  logic                     lane_out_valid,
  input  logic [3:0]               lane_out_symbol,
  input  logic [6:0]               lane_out_prb,
  input  logic                     exit_valid,

  output logic                     slot_write,
  output logic [TOP_SLOT_BITS-1:0] write_slot,
  output logic                     out_load,
  output logic [TOP_SLOT_BITS-1:0] read_slot,
  output logic                     out_taken,

  output logic                     ul_out_valid,
  input  logic                     ul_out_ready,
  output logic [3:0]               ul_out_symbol,
  output logic [6:0]               ul_out_prb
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

  localparam int FILL_BITS = TOP_SLOT_BITS + 1;

  logic [10:0]                           exit_tag;
  logic                                  exit_held;
  logic                                  exit_waiting;
  logic [(1 << TOP_SLOT_BITS)-1:0][10:0] slot_tag;
  logic [FILL_BITS-1:0]                  filled;
  logic                                  valid_rst_n;

  // tags of the last lane's output
  always_ff @(posedge clk) begin
    if (lane_out_valid) begin
      exit_tag <= {lane_out_symbol, lane_out_prb};
    end
  end

  // move from the lanes' output registers into a slot
  assign exit_waiting = exit_valid | exit_held;
  assign slot_write = exit_waiting & (filled != FILL_BITS'(TOP_OUT_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_held <= 1'b0;
    end else begin
      exit_held <= exit_waiting & ~slot_write;
    end
  end

  // The credits leave no beat in a lane output register when the next one arrives.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(exit_valid & exit_held));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (slot_write) begin
      write_slot <= (write_slot == TOP_SLOT_BITS'(TOP_OUT_SLOTS - 1)) ? '0 : write_slot + 1'b1;
    end
  end

  // tag slots, padded with zeros past the last slot, which is never read
  for (genvar s = TOP_OUT_SLOTS; s < (1 << TOP_SLOT_BITS); s++) begin : g_unused
    assign slot_tag[s] = '0;
  end

  for (genvar s = 0; s < TOP_OUT_SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (slot_write & (write_slot == TOP_SLOT_BITS'(s))) begin
        slot_tag[s] <= exit_tag;
      end
    end
  end

  // from a slot into the output registers
  assign out_load = ~ul_out_valid & (filled != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (slot_write & ~out_load) begin
      filled <= filled + 1'b1;
    end else if (out_load & ~slot_write) begin
      filled <= filled - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (out_load) begin
      read_slot <= (read_slot == TOP_SLOT_BITS'(TOP_OUT_SLOTS - 1)) ? '0 : read_slot + 1'b1;
    end
  end

  // Valid drops with the reset itself, so a stopped clock never leaves a beat offered. arst_n
  // is the core reset straight from its synchronizer, and the reset stage beside the pin
  // leaves reset on the same edge as rst_n.
  pimc_top_reset_stage u_valid_reset (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (valid_rst_n)
  );

  always_ff @(posedge clk or negedge valid_rst_n) begin
    if (!valid_rst_n) begin
      ul_out_valid <= 1'b0;
    end else begin
      ul_out_valid <= (ul_out_valid & ~ul_out_ready) | out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_taken <= 1'b0;
    end else begin
      out_taken <= ul_out_valid & ul_out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      ul_out_symbol <= slot_tag[read_slot][10:7];
      ul_out_prb <= slot_tag[read_slot][6:0];
    end
  end

endmodule
