// Record store: block exponent and gate decision of each PRB window
//
// Records are kept in window order, 128 deep, which covers every window that
// can have an entry in the 1,280-entry ring. Each record has its own clock
// gate, because only one record is written in a cycle.
module pimc_ref_records (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       write_enable,
  input  logic [6:0] write_address,
  input  logic [3:0] write_shift,
  input  logic       write_adapt,

  input  logic       read_enable,
  input  logic [6:0] read_address,
  output logic [3:0] read_shift,
  output logic       read_adapt
);

  logic [4:0] record [128];
  logic [4:0] selected;
  logic       write_held;
  logic [6:0] address_held;
  logic [4:0] value_held;

  // The write is registered once more, because it fans out to every record.
  // Reads come many cycles after a window's entry count moves, so the extra
  // cycle is never seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    address_held <= write_address;
    value_held <= {write_shift, write_adapt};
  end

  for (genvar index = 0; index < 128; index++) begin : g_record
    logic       record_clock;
    logic [4:0] value;

    pimc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_held && address_held == 7'(index)),
      .scan_en (scan_en),
      .gclk    (record_clock)
    );

    always_ff @(posedge record_clock) begin
      value <= value_held;
    end

    assign record[index] = value;
  end

  assign selected = record[read_address];

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_shift <= selected[4:1];
      read_adapt <= selected[0];
    end
  end

endmodule
