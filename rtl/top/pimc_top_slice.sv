// South-strip slice under one lane: the pins of its two antennas, the input hold register, the
// lane's output register, its 64-bit slice of the output buffer, the output data register and
// the power unit of the two antennas' meters. The output control moves a beat from the lanes'
// output registers into one slot of every slice once the last lane has delivered it, and
// reads all slices from one slot into the output data registers.
module pimc_top_slice
  import pimc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [63:0]                    ul_in_data,
  input  logic                           accept,
  input  logic [10:0]                    tag_in,
  input  logic                           tag_load,
  output logic [10:0]                    tag,
  output logic [63:0]                    lane_in_data,

  input  logic                           lane_out_valid,
  input  logic [63:0]                    lane_out_data,
  output logic                           exit_valid,

  input  logic                           slot_write,
  input  logic [TOP_SLOT_BITS-1:0]       write_slot,
  input  logic                           out_load,
  input  logic [TOP_SLOT_BITS-1:0]       read_slot,
  output logic [63:0]                    ul_out_data,

  input  logic [36:0]                    meter_in,
  output logic [36:0]                    meter_out
);

  logic [63:0]                           pin_data;
  logic [63:0]                           exit_data;
  logic [(1 << TOP_SLOT_BITS)-1:0][63:0] slot_data;

  // pin register, sampled every cycle
  always_ff @(posedge clk) begin
    pin_data <= ul_in_data;
  end

  // admitted beat, held for the lane
  pimc_top_bank #(.WIDTH(64)) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (accept),
    .d       (pin_data),
    .q       (lane_in_data)
  );

  // Tags pass west one slice a cycle. They change only a few cycles after an accept, long
  // before the lanes' frame cycle.
  always_ff @(posedge clk) begin
    if (tag_load) begin
      tag <= tag_in;
    end
  end

  // lane output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_valid <= 1'b0;
    end else begin
      exit_valid <= lane_out_valid;
    end
  end

  pimc_top_bank #(.WIDTH(64)) u_exit (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lane_out_valid),
    .d       (lane_out_data),
    .q       (exit_data)
  );

  // output buffer slice, padded with zeros past the last slot, which is never read
  for (genvar s = TOP_OUT_SLOTS; s < (1 << TOP_SLOT_BITS); s++) begin : g_unused
    assign slot_data[s] = '0;
  end

  for (genvar s = 0; s < TOP_OUT_SLOTS; s++) begin : g_slot
    pimc_top_bank #(.WIDTH(64)) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (slot_write & (write_slot == TOP_SLOT_BITS'(s))),
      .d       (exit_data),
      .q       (slot_data[s])
    );
  end

  // output data register
  pimc_top_bank #(.WIDTH(64)) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (out_load),
    .d       (slot_data[read_slot]),
    .q       (ul_out_data)
  );

  // powers for the meters
  pimc_top_power #(.LANE(LANE)) u_power (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accept         (accept),
    .enter_data     (lane_in_data),
    .lane_out_valid (lane_out_valid),
    .exit_data      (exit_data),
    .entry_in       (meter_in),
    .entry          (meter_out)
  );

endmodule
