// Reference partition: basis ring, per-PRB statistics, admission and regressor bus
//
// Basis beats are written into a 1,280-entry ring as they arrive, and the
// statistics of every uplink PRB window are computed on the way in. The top
// asks in each frame whether the waiting uplink beat can be cancelled, must
// pass through or must wait, and 24 cycles after it takes the beat we drive
// the normalized basis entry, its block exponent and the adapt flag.
module pimc_ref
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [REF_SCAN_CHAINS-1:0] scan_in,
  output logic [REF_SCAN_CHAINS-1:0] scan_out,
  input  logic         frame,

  input  logic         basis_valid,
  input  logic         basis_first,
  input  logic [3:0]   basis_symbol,
  input  logic [127:0] basis_data,
  output logic         basis_credit,

  input  logic         adm_req_valid,
  input  logic [3:0]   adm_req_symbol,
  input  logic [6:0]   adm_req_prb,
  output logic         adm_ok,
  output logic         adm_pass,
  input  logic         adm_take,

  output logic         rgr_valid,
  output logic         rgr_adapt,
  output logic [3:0]   rgr_shift,
  output logic [127:0] rgr_data,

  input  logic         cfg_enable,
  input  logic [11:0]  cfg_align_offset,
  input  logic [7:0]   cfg_carrier_prbs,
  input  logic [31:0]  cfg_gate_threshold,
  input  logic         cfg_rearm,
  output logic         stat_armed
);

  // Reset taken into a flop at the pin, so that its tree inside the partition starts
  // from a register and the top's path ends there.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // input registers
  logic         frame_q;
  logic         basis_valid_q;
  logic         basis_first_q;
  logic [3:0]   basis_symbol_q;
  logic [127:0] basis_data_q;
  logic         request_valid_q;
  logic [3:0]   request_symbol_q;
  logic [6:0]   request_prb_q;
  logic         take_q;
  logic         enable_q;
  logic [11:0]  align_offset_q;
  logic [7:0]   carrier_prbs_q;
  logic [31:0]  gate_threshold_q;
  logic         rearm_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_q <= 1'b0;
      basis_valid_q <= 1'b0;
      request_valid_q <= 1'b0;
      take_q <= 1'b0;
      gate_threshold_q <= '0;
      rearm_q <= 1'b0;
    end else begin
      frame_q <= frame;
      basis_valid_q <= basis_valid;
      request_valid_q <= adm_req_valid;
      take_q <= adm_take;
      gate_threshold_q <= cfg_gate_threshold;
      rearm_q <= cfg_rearm;
    end
  end

  // The basis bus is sampled only with its valid, because the top's pin
  // registers sample every cycle and the bus feeds all five memories.
  logic basis_clock;

  pimc_clock_gate u_basis_gate (
    .clk     (clk),
    .enable  (basis_valid),
    .scan_en (scan_en),
    .gclk    (basis_clock)
  );

  always_ff @(posedge basis_clock) begin
    basis_first_q <= basis_first;
    basis_symbol_q <= basis_symbol;
    basis_data_q <= basis_data;
  end

  always_ff @(posedge clk) begin
    request_symbol_q <= adm_req_symbol;
    request_prb_q <= adm_req_prb;
  end

  // The configuration inputs have no reset, so that a frame in the first
  // cycle after a reset still loads the values of the cycle in which rst_n rose.
  always_ff @(posedge clk) begin
    enable_q <= cfg_enable;
    align_offset_q <= cfg_align_offset;
    carrier_prbs_q <= cfg_carrier_prbs;
  end

  // configuration
  logic               rearm;
  logic               enable;
  logic [7:0]         prbs;
  logic signed [12:0] offset;
  logic [10:0]        entries;
  logic [10:0]        last_entry;
  logic signed [9:0]  first_prb;
  logic [3:0]         first_position;
  logic               ready;

  pimc_ref_config u_config (
    .clk              (clk),
    .rst_n              (reset_n),
    .frame            (frame_q),
    .cfg_enable       (enable_q),
    .cfg_align_offset (align_offset_q),
    .cfg_carrier_prbs (carrier_prbs_q),
    .cfg_rearm        (rearm_q),
    .rearm            (rearm),
    .enable           (enable),
    .prbs             (prbs),
    .offset           (offset),
    .entries          (entries),
    .last_entry       (last_entry),
    .first_prb        (first_prb),
    .first_position   (first_position),
    .ready            (ready)
  );

  // symbol table
  logic        alloc;
  logic [3:0]  alloc_tag;
  logic [10:0] alloc_base;
  logic        alloc_wrap;
  logic [6:0]  alloc_record;
  logic        count_valid;
  logic [1:0]  count_slot;
  logic [10:0] count_value;
  logic [3:0]  free_mask;
  logic [2:0]  free_count;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        slot_full;
  logic [3:0]  slot_valid;
  logic [3:0]  slot_tag [4];
  logic [10:0] slot_base [4];
  logic        slot_wrap [4];
  logic [6:0]  slot_record [4];
  logic [10:0] slot_count [4];
  logic        newest_valid;
  logic [1:0]  newest_slot;
  logic [3:0]  newest_tag;

  pimc_ref_table u_table (
    .clk          (clk),
    .rst_n          (reset_n),
    .rearm        (rearm),
    .alloc        (alloc),
    .alloc_tag    (alloc_tag),
    .alloc_base   (alloc_base),
    .alloc_wrap   (alloc_wrap),
    .alloc_record (alloc_record),
    .count_valid  (count_valid),
    .count_slot   (count_slot),
    .count_value  (count_value),
    .free_mask    (free_mask),
    .free_count   (free_count),
    .head         (head),
    .tail         (tail),
    .full         (slot_full),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .slot_base    (slot_base),
    .slot_wrap    (slot_wrap),
    .slot_record  (slot_record),
    .slot_count   (slot_count),
    .newest_valid (newest_valid),
    .newest_slot  (newest_slot),
    .newest_tag   (newest_tag)
  );

  // basis writer
  logic        beat_valid;
  logic [1:0]  beat_slot;
  logic [10:0] beat_entry;
  logic        beat_window;
  logic        beat_start;
  logic        beat_end;
  logic [6:0]  beat_record;
  logic        write_enable;
  logic [2:0]  write_bank;
  logic [7:0]  write_row;
  logic [10:0] write_pos;
  logic        write_wrap;
  logic [10:0] free_pos;
  logic        free_wrap;

  pimc_ref_writer u_writer (
    .clk            (clk),
    .rst_n            (reset_n),
    .basis_valid    (basis_valid_q),
    .basis_first    (basis_first_q),
    .basis_symbol   (basis_symbol_q),
    .basis_credit   (basis_credit),
    .rearm          (rearm),
    .enable         (enable),
    .ready          (ready),
    .prbs           (prbs),
    .entries        (entries),
    .last_entry     (last_entry),
    .first_prb      (first_prb),
    .first_position (first_position),
    .slot_tail      (tail),
    .slot_full      (slot_full),
    .free_mask      (free_mask),
    .free_count     (free_count),
    .free_pos       (free_pos),
    .free_wrap      (free_wrap),
    .alloc          (alloc),
    .alloc_tag      (alloc_tag),
    .alloc_base     (alloc_base),
    .alloc_wrap     (alloc_wrap),
    .alloc_record   (alloc_record),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_entry     (beat_entry),
    .beat_window    (beat_window),
    .beat_start     (beat_start),
    .beat_end       (beat_end),
    .beat_record    (beat_record),
    .write_enable   (write_enable),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_pos      (write_pos),
    .write_wrap     (write_wrap)
  );

  // window statistics and records
  logic       record_write;
  logic [6:0] record_write_address;
  logic [3:0] record_write_shift;
  logic       record_write_adapt;

  pimc_ref_stats u_stats (
    .clk            (clk),
    .rst_n            (reset_n),
    .scan_en        (scan_en),
    .rearm          (rearm),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_entry     (beat_entry),
    .beat_window    (beat_window),
    .beat_start     (beat_start),
    .beat_end       (beat_end),
    .beat_record    (beat_record),
    .beat_data      (basis_data_q),
    .gate_threshold (gate_threshold_q),
    .count_valid    (count_valid),
    .count_slot     (count_slot),
    .count_value    (count_value),
    .record_write   (record_write),
    .record_address (record_write_address),
    .record_shift   (record_write_shift),
    .record_adapt   (record_write_adapt)
  );

  logic       read_request;
  logic [2:0] read_bank;
  logic [7:0] read_row;
  logic [6:0] record_read_address;
  logic [3:0] beat_shift;
  logic       beat_adapt;

  pimc_ref_records u_records (
    .clk           (clk),
    .rst_n           (reset_n),
    .scan_en       (scan_en),
    .write_enable  (record_write),
    .write_address (record_write_address),
    .write_shift   (record_write_shift),
    .write_adapt   (record_write_adapt),
    .read_enable   (read_request),
    .read_address  (record_read_address),
    .read_shift    (beat_shift),
    .read_adapt    (beat_adapt)
  );

  // admission
  logic armed;
  logic out_load;
  logic out_valid;

  pimc_ref_admit u_admit (
    .clk            (clk),
    .rst_n            (reset_n),
    .frame          (frame_q),
    .request_valid  (request_valid_q),
    .request_symbol (request_symbol_q),
    .request_prb    (request_prb_q),
    .take           (take_q),
    .adm_ok         (adm_ok),
    .adm_pass       (adm_pass),
    .armed          (armed),
    .rearm          (rearm),
    .enable         (enable),
    .prbs           (prbs),
    .offset         (offset),
    .entries        (entries),
    .head           (head),
    .tail           (tail),
    .slot_valid     (slot_valid),
    .slot_tag       (slot_tag),
    .slot_base      (slot_base),
    .slot_wrap      (slot_wrap),
    .slot_record    (slot_record),
    .slot_count     (slot_count),
    .newest_valid   (newest_valid),
    .newest_slot    (newest_slot),
    .newest_tag     (newest_tag),
    .free_mask      (free_mask),
    .free_count     (free_count),
    .write_pos      (write_pos),
    .write_wrap     (write_wrap),
    .free_pos       (free_pos),
    .free_wrap      (free_wrap),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .record_address (record_read_address),
    .out_load       (out_load),
    .out_valid      (out_valid)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_armed <= 1'b0;
    end else begin
      stat_armed <= armed;
    end
  end

  // ring and regressor output
  logic [127:0] ring_data;

  pimc_ref_ring u_ring (
    .clk          (clk),
    .rst_n          (reset_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .write_data   (basis_data_q),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_data    (ring_data)
  );

  pimc_ref_normalize u_normalize (
    .clk       (clk),
    .rst_n       (reset_n),
    .scan_en   (scan_en),
    .load      (out_load),
    .valid     (out_valid),
    .data      (ring_data),
    .shift     (beat_shift),
    .adapt     (beat_adapt),
    .rgr_valid (rgr_valid),
    .rgr_adapt (rgr_adapt),
    .rgr_shift (rgr_shift),
    .rgr_data  (rgr_data)
  );

endmodule
