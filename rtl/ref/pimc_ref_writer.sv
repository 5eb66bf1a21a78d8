// Basis writer: marker search, entry and window counters, ring pointer, credit
//
// A marker opens a symbol slot and every following beat is the next entry of
// that symbol, up to 12 x PRBS entries. Each entry is written at the ring
// write pointer in the same cycle, into bank (pointer mod 5), and is tagged
// with the PRB window that it belongs to for the statistics. Record addresses
// are handed out one per window that starts, like ring positions per entry.
module pimc_ref_writer
  import pimc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               basis_valid,
  input  logic               basis_first,
  input  logic [3:0]         basis_symbol,
  output logic               basis_credit,

  input  logic               rearm,
  input  logic               enable,
  input  logic               ready,
  input  logic [7:0]         prbs,
  input  logic [10:0]        entries,
  input  logic [10:0]        last_entry,
  input  logic signed [9:0]  first_prb,
  input  logic [3:0]         first_position,

  input  logic [1:0]         slot_tail,
  input  logic               slot_full,
  input  logic [3:0]         free_mask,
  input  logic [2:0]         free_count,
  input  logic [10:0]        free_pos,
  input  logic               free_wrap,
  output logic               alloc,
  output logic [3:0]         alloc_tag,
  output logic [10:0]        alloc_base,
  output logic               alloc_wrap,
  output logic [6:0]         alloc_record,

  output logic               beat_valid,
  output logic [1:0]         beat_slot,
  output logic [10:0]        beat_entry,
  output logic               beat_window,
  output logic               beat_start,
  output logic               beat_end,
  output logic [6:0]         beat_record,

  output logic               write_enable,
  output logic [2:0]         write_bank,
  output logic [7:0]         write_row,
  output logic [10:0]        write_pos,
  output logic               write_wrap
);

  logic               writing;
  logic [1:0]         slot;
  logic [10:0]        entry;
  logic               entry_full;
  logic [3:0]         position;
  logic signed [9:0]  prb;
  logic [6:0]         record_base;
  logic [6:0]         record_next;
  logic [6:0]         first_window;

  logic               marker;
  logic               open_symbol;
  logic               next_entry;
  logic [3:0]         beat_position;
  logic signed [9:0]  beat_prb;
  logic [6:0]         beat_base;
  logic [10:0]        entry_after;

  // accept
  assign marker = basis_valid & basis_first;
  assign open_symbol = marker & enable & ready & !rearm & (!slot_full | (free_count != 3'd0));
  assign next_entry = basis_valid & !basis_first & writing & !entry_full & !rearm;
  assign beat_valid = open_symbol | next_entry;

  // entry of this beat
  assign beat_slot = open_symbol ? slot_tail : slot;
  assign beat_entry = open_symbol ? 11'd0 : entry;
  assign beat_position = open_symbol ? first_position : position;
  assign beat_prb = open_symbol ? first_prb : prb;
  assign first_window = first_prb[9] ? 7'd0 : first_prb[6:0];
  assign beat_base = open_symbol ? (record_next - first_window) : record_base;
  assign beat_window = !beat_prb[9] & (beat_prb < {2'b00, prbs});
  assign beat_start = beat_window & ((beat_position == 4'd0) | open_symbol);
  assign beat_end = beat_window & ((beat_position == 4'd11) | (beat_entry == last_entry));
  assign beat_record = beat_base + beat_prb[6:0];
  assign entry_after = beat_entry + 11'd1;

  // slot allocation
  assign alloc = open_symbol;
  assign alloc_tag = basis_symbol;
  assign alloc_base = write_pos;
  assign alloc_wrap = write_wrap;
  assign alloc_record = beat_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      slot <= '0;
    end else if (rearm) begin
      writing <= 1'b0;
    end else if (open_symbol) begin
      writing <= 1'b1;
      slot <= slot_tail;
    end else if (marker | free_mask[slot]) begin
      writing <= 1'b0;
    end
  end

  // record addresses
  // The next record goes only to a window that has started, so a short or
  // closed symbol uses no more addresses than it has windows in the ring.
  // The base of a symbol is set so that PRB q still reads base + q.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_next <= '0;
    end else if (beat_valid & beat_start) begin
      record_next <= beat_record + 7'd1;
    end
  end

  // entry and window counters
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry <= entry_after;
      entry_full <= (entry_after == entries);
      record_base <= beat_base;
      if (beat_position == 4'd11) begin
        position <= 4'd0;
        prb <= beat_prb + 10'sd1;
      end else begin
        position <= beat_position + 4'd1;
        prb <= beat_prb;
      end
    end
  end

  // ring write pointer
  // Entry position p lives in bank p mod 5 at row p / 5, so consecutive
  // entries go to different memories and a read waits at most one cycle.
  assign write_enable = beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pos <= '0;
      write_wrap <= 1'b0;
      write_bank <= '0;
      write_row <= '0;
    end else if (beat_valid) begin
      if (write_pos == 11'd1279) begin
        write_pos <= '0;
        write_wrap <= !write_wrap;
      end else begin
        write_pos <= write_pos + 11'd1;
      end
      if (write_bank == 3'd4) begin
        write_bank <= '0;
        write_row <= write_row + 8'd1;
      end else begin
        write_bank <= write_bank + 3'd1;
      end
    end
  end

  // credit
  // Credit counts the beat in the port register as taken, so credit high in
  // cycle t leaves room for REF_BASIS_SKID beats from cycle t - 1 on.
  logic [11:0] occupied;
  logic [11:0] demand;

  assign occupied = (write_wrap == free_wrap)
                  ? ({1'b0, write_pos} - {1'b0, free_pos})
                  : (12'd1280 + {1'b0, write_pos} - {1'b0, free_pos});
  assign demand = occupied + {11'd0, basis_valid} + 12'(REF_BASIS_SKID);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      basis_credit <= 1'b0;
    end else begin
      basis_credit <= (demand <= 12'd1280) & !slot_full;
    end
  end

endmodule
