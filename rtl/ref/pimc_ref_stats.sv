// Per-PRB window statistics of the basis, computed as the entries are written
//
// Each written entry adds I^2 + Q^2 of its four terms to the power of its PRB
// window and ORs the magnitudes of its eight components into the window's
// magnitude mask. At the window's last entry the block exponent and the gate
// decision go to the record store. The symbol's entry count moves in the same
// cycle, and a record is read at least 30 cycles after its count has moved.
module pimc_ref_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rearm,

  input  logic         beat_valid,
  input  logic [1:0]   beat_slot,
  input  logic [10:0]  beat_entry,
  input  logic         beat_window,
  input  logic         beat_start,
  input  logic         beat_end,
  input  logic [6:0]   beat_record,
  input  logic [127:0] beat_data,
  input  logic [31:0]  gate_threshold,

  output logic         count_valid,
  output logic [1:0]   count_slot,
  output logic [10:0]  count_value,

  output logic         record_write,
  output logic [6:0]   record_address,
  output logic [3:0]   record_shift,
  output logic         record_adapt
);

  // stage 0: data register
  // The squares start from a register of their own rather than from the port
  // register, which also drives the five memories.
  logic         valid0;
  logic [1:0]   slot0;
  logic [10:0]  entry0;
  logic         window0;
  logic         start0;
  logic         end0;
  logic [6:0]   record0;
  logic [127:0] data0;
  logic         clock0;

  pimc_clock_gate u_gate0 (
    .clk     (clk),
    .enable  (beat_valid & beat_window),
    .scan_en (scan_en),
    .gclk    (clock0)
  );

  always_ff @(posedge clock0) begin
    data0 <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= beat_valid & !rearm;
    end
  end

  always_ff @(posedge clk) begin
    slot0 <= beat_slot;
    entry0 <= beat_entry;
    window0 <= beat_window;
    start0 <= beat_start;
    end0 <= beat_end;
    record0 <= beat_record;
  end

  // squares and magnitudes
  logic signed [15:0] component [8];
  logic [15:0]        component_magnitude [8];
  logic signed [31:0] product [8];
  logic [30:0]        square [8];
  logic [15:0]        magnitude_mask;

  always_comb begin
    magnitude_mask = '0;
    for (int k = 0; k < 8; k++) begin
      component[k] = data0[16*k +: 16];
      component_magnitude[k] = component[k][15] ? (~data0[16*k +: 16] + 16'd1) : data0[16*k +: 16];
      magnitude_mask = magnitude_mask | component_magnitude[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product[k] = component[k] * component[k];
      square[k] = product[k][30:0];
    end
  end

  // stage 1
  logic        valid1;
  logic [1:0]  slot1;
  logic [10:0] entry1;
  logic        window1;
  logic        start1;
  logic        end1;
  logic [6:0]  record1;
  logic [30:0] square1 [8];
  logic [15:0] mask1;
  logic        clock1;

  pimc_clock_gate u_gate1 (
    .clk     (clk),
    .enable  (valid0 & window0),
    .scan_en (scan_en),
    .gclk    (clock1)
  );

  always_ff @(posedge clock1) begin
    for (int k = 0; k < 8; k++) begin
      square1[k] <= square[k];
    end
    mask1 <= magnitude_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0 & !rearm;
    end
  end

  always_ff @(posedge clk) begin
    slot1 <= slot0;
    entry1 <= entry0;
    window1 <= window0;
    start1 <= start0;
    end1 <= end0;
    record1 <= record0;
  end

  // stage 2: entry power
  logic        valid2;
  logic [1:0]  slot2;
  logic [10:0] entry2;
  logic        window2;
  logic        start2;
  logic        end2;
  logic [6:0]  record2;
  logic [33:0] power2;
  logic [15:0] mask2;
  logic [33:0] entry_power;
  logic        clock2;

  always_comb begin
    entry_power = '0;
    for (int k = 0; k < 8; k++) begin
      entry_power = entry_power + {3'b000, square1[k]};
    end
  end

  pimc_clock_gate u_gate2 (
    .clk     (clk),
    .enable  (valid1 & window1),
    .scan_en (scan_en),
    .gclk    (clock2)
  );

  always_ff @(posedge clock2) begin
    power2 <= entry_power;
    mask2 <= mask1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1 & !rearm;
    end
  end

  always_ff @(posedge clk) begin
    slot2 <= slot1;
    entry2 <= entry1;
    window2 <= window1;
    start2 <= start1;
    end2 <= end1;
    record2 <= record1;
  end

  // stage 3: window accumulation
  logic        valid3;
  logic [1:0]  slot3;
  logic [10:0] entry3;
  logic        end3;
  logic [6:0]  record3;
  logic [36:0] power3;
  logic [15:0] mask3;
  logic        clock3;

  pimc_clock_gate u_gate3 (
    .clk     (clk),
    .enable  (valid2 & window2),
    .scan_en (scan_en),
    .gclk    (clock3)
  );

  always_ff @(posedge clock3) begin
    if (start2) begin
      power3 <= {3'b000, power2};
      mask3 <= mask2;
    end else begin
      power3 <= power3 + {3'b000, power2};
      mask3 <= mask3 | mask2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2 & !rearm;
    end
  end

  always_ff @(posedge clk) begin
    slot3 <= slot2;
    entry3 <= entry2;
    end3 <= end2 & window2;
    record3 <= record2;
  end

  // window result
  // The shift is the count of leading zeros of the mask less one, so the
  // largest magnitude m meets m x 2^g <= 32767. An all-zero mask gives 0.
  always_comb begin
    record_shift = 4'd0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (mask3[bit_index]) begin
        record_shift = 4'(14 - bit_index);
      end
    end
    if (mask3[15] | mask3[14]) begin
      record_shift = 4'd0;
    end
  end

  assign record_adapt = (power3 != 37'd0) & (power3[36:5] >= gate_threshold);
  assign record_write = valid3 & end3 & !rearm;
  assign record_address = record3;

  assign count_valid = valid3 & !rearm;
  assign count_slot = slot3;
  assign count_value = entry3 + 11'd1;

endmodule
