// Admission of uplink beats, arm state and the ring's free pointer
//
// The request of a frame runs through four pipeline stages: the subcarrier
// count and symbol lookup, the entry and its window limit, the comparisons,
// and the decision, which is held until the next frame and also frees the
// basis symbols that the request shows as passed and the entries of its own
// symbol before its PRB. A take commits the decision: it moves the
// previous-beat state and the arm state and starts the ring read.
module pimc_ref_admit (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               frame,
  input  logic               request_valid,
  input  logic [3:0]         request_symbol,
  input  logic [6:0]         request_prb,
  input  logic               take,
  output logic               adm_ok,
  output logic               adm_pass,
  output logic               armed,

  input  logic               rearm,
  input  logic               enable,
  input  logic [7:0]         prbs,
  input  logic signed [12:0] offset,
  input  logic [10:0]        entries,

  input  logic [1:0]         head,
  input  logic [1:0]         tail,
  input  logic [3:0]         slot_valid,
  input  logic [3:0]         slot_tag [4],
  input  logic [10:0]        slot_base [4],
  input  logic               slot_wrap [4],
  input  logic [6:0]         slot_record [4],
  input  logic [10:0]        slot_count [4],
  input  logic               newest_valid,
  input  logic [1:0]         newest_slot,
  input  logic [3:0]         newest_tag,
  output logic [3:0]         free_mask,
  output logic [2:0]         free_count,

  input  logic [10:0]        write_pos,
  input  logic               write_wrap,
  output logic [10:0]        free_pos,
  output logic               free_wrap,

  output logic               read_request,
  output logic [2:0]         read_bank,
  output logic [7:0]         read_row,
  output logic [6:0]         record_address,
  output logic               out_load,
  output logic               out_valid
);

  localparam logic [3:0] MAX_COUNT = 4'd12;

  // previous admitted beat
  logic        previous_valid;
  logic [3:0]  previous_symbol;
  logic [6:0]  previous_prb;
  logic [3:0]  previous_next_count;
  logic        used_valid;
  logic [1:0]  used_slot;
  logic [10:0] used_count;

  // request hold and stage markers
  logic       held_valid;
  logic [3:0] held_symbol;
  logic [6:0] held_prb;
  logic [5:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      stage <= '0;
    end else begin
      if (frame) begin
        held_valid <= request_valid;
      end
      stage <= {stage[4:0], frame};
    end
  end

  always_ff @(posedge clk) begin
    if (frame) begin
      held_symbol <= request_symbol;
      held_prb <= request_prb;
    end
  end

  // stage 1: count in PRB and symbol lookup
  logic        same_prb;
  logic [3:0]  count;
  logic        start;
  logic        back;
  logic [1:0]  slot_index [4];
  logic [3:0]  visible;
  logic [3:0]  match;
  logic        hit_found;
  logic [1:0]  hit_slot;
  logic        hit_newest;

  assign same_prb = previous_valid & (held_symbol == previous_symbol) & (held_prb == previous_prb);
  assign count = same_prb ? previous_next_count : 4'd0;
  assign start = previous_valid & (held_prb == 7'd0) & (held_symbol != previous_symbol);
  assign back = previous_valid & (held_symbol == previous_symbol) & (held_prb < previous_prb);

  always_comb begin
    hit_found = 1'b0;
    hit_slot = '0;
    for (int k = 0; k < 4; k++) begin
      slot_index[k] = tail - 2'(k + 1);
      visible[k] = slot_valid[slot_index[k]] & (slot_count[slot_index[k]] != 11'd0);
      match[k] = visible[k] & (slot_tag[slot_index[k]] == held_symbol);
    end
    for (int k = 3; k >= 0; k--) begin
      if (match[k]) begin
        hit_found = 1'b1;
        hit_slot = slot_index[k];
      end
    end
    hit_newest = hit_found & newest_valid & (hit_slot == newest_slot);
  end

  logic [3:0]  s2_symbol;
  logic [6:0]  s2_prb;
  logic [3:0]  s2_count;
  logic        s2_start;
  logic        s2_back;
  logic        s2_hit_found;
  logic [1:0]  s2_hit_slot;
  logic [10:0] s2_hit_count;
  logic        s2_hit_newest;
  logic        s2_newest_previous;
  logic        s2_prb_ok;
  logic [10:0] s2_prb12;

  always_ff @(posedge clk) begin
    s2_symbol <= held_symbol;
    s2_prb <= held_prb;
    s2_count <= count;
    s2_start <= start;
    s2_back <= back;
    s2_hit_found <= hit_found;
    s2_hit_slot <= hit_slot;
    s2_hit_count <= slot_count[hit_slot];
    s2_hit_newest <= hit_newest;
    s2_newest_previous <= newest_valid & (newest_tag == held_symbol - 4'd1);
    s2_prb_ok <= ({1'b0, held_prb} < prbs);
    s2_prb12 <= {1'b0, held_prb, 3'b000} + {2'b00, held_prb, 2'b00};
  end

  // stage 2: entry and window limit
  logic signed [12:0] entry;
  logic signed [12:0] limit;
  logic signed [12:0] first;

  assign entry = signed'({2'b00, s2_prb12}) + signed'({9'd0, s2_count}) + offset;
  assign limit = signed'({2'b00, s2_prb12}) + 13'sd12 + offset;
  assign first = signed'({2'b00, s2_prb12}) + offset;

  // free pointer as a distance from entry 0 of the symbol, modulo 2,560
  // The free pointer is not moved again before the decision, because the
  // read freeing of the previous take comes at f - 10.
  logic [10:0]        hit_base;
  logic               hit_wrap;
  logic signed [12:0] free_lead;
  logic [11:0]        free_distance;

  assign hit_base = slot_base[s2_hit_slot];
  assign hit_wrap = slot_wrap[s2_hit_slot];
  assign free_lead = signed'({2'b00, free_pos}) - signed'({2'b00, hit_base})
                   + ((free_wrap != hit_wrap) ? 13'sd1280 : 13'sd0);
  assign free_distance = free_lead[12] ? 12'(free_lead + 13'sd2560) : free_lead[11:0];

  logic [3:0]         s3_symbol;
  logic [6:0]         s3_prb;
  logic [3:0]         s3_count;
  logic               s3_start;
  logic               s3_back;
  logic               s3_hit_found;
  logic [1:0]         s3_hit_slot;
  logic [10:0]        s3_hit_count;
  logic               s3_hit_newest;
  logic               s3_newest_previous;
  logic               s3_prb_ok;
  logic signed [12:0] s3_entry;
  logic signed [12:0] s3_limit;
  logic [6:0]         s3_record;
  logic [10:0]        s3_base;
  logic               s3_wrap;
  logic               s3_used_match;
  logic signed [12:0] s3_first;
  logic [11:0]        s3_free_distance;

  always_ff @(posedge clk) begin
    s3_symbol <= s2_symbol;
    s3_prb <= s2_prb;
    s3_count <= s2_count;
    s3_start <= s2_start;
    s3_back <= s2_back;
    s3_hit_found <= s2_hit_found;
    s3_hit_slot <= s2_hit_slot;
    s3_hit_count <= s2_hit_count;
    s3_hit_newest <= s2_hit_newest;
    s3_newest_previous <= s2_newest_previous;
    s3_prb_ok <= s2_prb_ok;
    s3_entry <= entry;
    s3_limit <= limit;
    s3_record <= slot_record[s2_hit_slot] + s2_prb;
    s3_base <= slot_base[s2_hit_slot];
    s3_wrap <= slot_wrap[s2_hit_slot];
    s3_used_match <= used_valid & (used_slot == s2_hit_slot);
    s3_first <= first;
    s3_free_distance <= free_distance;
  end

  // stage 3: comparisons
  logic        entry_bad;
  logic        used_bad;
  logic        count_ok;
  logic [11:0] position;

  assign entry_bad = s3_entry[12]
                   | (s3_entry[11:0] >= {1'b0, entries})
                   | (s3_count >= MAX_COUNT)
                   | !s3_prb_ok;
  assign used_bad = s3_used_match & (s3_entry[11:0] < {1'b0, used_count});
  assign count_ok = s3_limit[12]
                  | ({1'b0, s3_hit_count} >= s3_limit[11:0])
                  | (s3_hit_count == entries);
  assign position = {1'b0, s3_base} + {1'b0, s3_entry[10:0]};

  // first entry of the PRB, within 0 to the count that the lookup saw
  // A distance above 1,536 means the free pointer is short of entry 0. That
  // happens when the ring empties in the cycle in which a closed symbol writes
  // its last beat, which leaves the free pointer one entry behind.
  logic        first_low;
  logic        first_high;
  logic [10:0] keep_entry;
  logic        free_behind;
  logic        free_ahead;
  logic [11:0] keep_position;

  assign first_low = s3_first[12];
  assign first_high = s3_first[11:0] > {1'b0, s3_hit_count};
  assign keep_entry = first_low ? 11'd0 : first_high ? s3_hit_count : s3_first[10:0];
  assign free_behind = s3_free_distance > 12'd1536;
  assign free_ahead = free_behind
                    | (!first_low & first_high & ({1'b0, s3_hit_count} > s3_free_distance))
                    | (!first_low & !first_high & (s3_first[11:0] > s3_free_distance));
  assign keep_position = {1'b0, s3_base} + {1'b0, keep_entry};

  logic [3:0]  s4_symbol;
  logic [6:0]  s4_prb;
  logic [3:0]  s4_count;
  logic        s4_start;
  logic        s4_back;
  logic        s4_hit_found;
  logic [1:0]  s4_hit_slot;
  logic        s4_hit_newest;
  logic        s4_newest_previous;
  logic        s4_entry_bad;
  logic        s4_used_bad;
  logic        s4_count_ok;
  logic [10:0] s4_entry;
  logic [6:0]  s4_record;
  logic [11:0] s4_position;
  logic        s4_wrap;
  logic        s4_prb_ok;
  logic        s4_free_ahead;
  logic [11:0] s4_keep_position;

  always_ff @(posedge clk) begin
    s4_symbol <= s3_symbol;
    s4_prb <= s3_prb;
    s4_count <= s3_count;
    s4_start <= s3_start;
    s4_back <= s3_back;
    s4_hit_found <= s3_hit_found;
    s4_hit_slot <= s3_hit_slot;
    s4_hit_newest <= s3_hit_newest;
    s4_newest_previous <= s3_newest_previous;
    s4_entry_bad <= entry_bad;
    s4_used_bad <= used_bad;
    s4_count_ok <= count_ok;
    s4_entry <= s3_entry[10:0];
    s4_record <= s3_record;
    s4_position <= position;
    s4_wrap <= s3_wrap;
    s4_prb_ok <= s3_prb_ok;
    s4_free_ahead <= free_ahead;
    s4_keep_position <= keep_position;
  end

  // stage 4: decision
  logic        decide_ok;
  logic        decide_pass;
  logic        decide_armed;
  logic        candidate;
  logic        hold;
  logic [11:0] position_after;
  logic [10:0] ring_pos;
  logic [10:0] after_pos;
  logic        after_wrap;
  logic [10:0] keep_pos;
  logic        keep_wrap;

  always_comb begin
    decide_ok = 1'b0;
    decide_pass = 1'b0;
    decide_armed = 1'b0;
    hold = 1'b0;
    candidate = armed & s4_hit_found;
    if (s4_start) begin
      candidate = s4_hit_found;
      hold = !s4_hit_found & armed & s4_newest_previous;
    end
    if (!held_valid) begin
      decide_pass = 1'b0;
    end else if (!enable) begin
      decide_pass = 1'b1;
    end else if (hold) begin
      decide_pass = 1'b0;
    end else if (!candidate) begin
      decide_pass = 1'b1;
    end else if (s4_entry_bad) begin
      decide_pass = 1'b1;
      decide_armed = 1'b1;
    end else if (s4_back | s4_used_bad) begin
      decide_pass = 1'b1;
    end else if (s4_count_ok) begin
      decide_ok = 1'b1;
      decide_armed = 1'b1;
    end else if (!s4_hit_newest) begin
      decide_pass = 1'b1;
    end
  end

  // ring position of the entry, and the free pointer just past it
  assign position_after = s4_position + 12'd1;

  always_comb begin
    if (s4_position >= 12'd2560) begin
      ring_pos = 11'(s4_position - 12'd2560);
    end else if (s4_position >= 12'd1280) begin
      ring_pos = 11'(s4_position - 12'd1280);
    end else begin
      ring_pos = s4_position[10:0];
    end
    if (position_after >= 12'd2560) begin
      after_pos = 11'(position_after - 12'd2560);
      after_wrap = s4_wrap;
    end else if (position_after >= 12'd1280) begin
      after_pos = 11'(position_after - 12'd1280);
      after_wrap = !s4_wrap;
    end else begin
      after_pos = position_after[10:0];
      after_wrap = s4_wrap;
    end
    if (s4_keep_position >= 12'd2560) begin
      keep_pos = 11'(s4_keep_position - 12'd2560);
      keep_wrap = s4_wrap;
    end else if (s4_keep_position >= 12'd1280) begin
      keep_pos = 11'(s4_keep_position - 12'd1280);
      keep_wrap = !s4_wrap;
    end else begin
      keep_pos = s4_keep_position[10:0];
      keep_wrap = s4_wrap;
    end
  end

  logic        decided_ok;
  logic        decided_pass;
  logic        decided_armed;
  logic [3:0]  decided_symbol;
  logic [6:0]  decided_prb;
  logic [3:0]  decided_count;
  logic [1:0]  decided_slot;
  logic [10:0] decided_entry;
  logic [10:0] decided_ring_pos;
  logic [10:0] decided_after_pos;
  logic        decided_after_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_ok <= 1'b0;
      decided_pass <= 1'b0;
    end else if (stage[3]) begin
      decided_ok <= decide_ok;
      decided_pass <= decide_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      decided_armed <= decide_armed;
      decided_symbol <= s4_symbol;
      decided_prb <= s4_prb;
      decided_count <= s4_count;
      decided_slot <= s4_hit_slot;
      decided_entry <= s4_entry;
      decided_ring_pos <= ring_pos;
      decided_after_pos <= after_pos;
      decided_after_wrap <= after_wrap;
      record_address <= s4_record;
    end
  end

  // answer to the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_ok <= 1'b0;
      adm_pass <= 1'b0;
    end else if (stage[5]) begin
      adm_ok <= decided_ok;
      adm_pass <= decided_pass;
    end
  end

  // bank and row of the entry
  // row = position / 5 as (position x 3277) / 16384, exact below 1280
  logic [21:0] row_product;
  logic [10:0] row_times_five;
  logic [10:0] bank_wide;

  assign row_times_five = {1'b0, row_product[21:14], 2'b00} + {3'b000, row_product[21:14]};
  assign bank_wide = decided_ring_pos - row_times_five;

  always_ff @(posedge clk) begin
    row_product <= decided_ring_pos * 12'd3277;
    read_row <= row_product[21:14];
    read_bank <= bank_wide[2:0];
  end

  // free the basis symbols that the uplink has passed
  // This runs for every request, waiting or not, because the uplink never
  // returns to an older symbol. A request that finds its symbol frees every
  // symbol that came before it. One that does not frees each head symbol
  // whose tag is not the requested one or one of the next two, so a basis
  // whose tags jump cannot hold the ring for good.
  logic       free_now;
  logic [3:0] passed;
  logic [1:0] head_index [4];
  logic       remaining;
  logic [1:0] remaining_slot;
  logic [3:0] symbol_distance [4];
  logic [1:0] hit_distance;

  assign free_now = stage[3] & held_valid;
  assign hit_distance = s4_hit_slot - head;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_index[k] = head + 2'(k);
      symbol_distance[k] = slot_tag[head_index[k]] - s4_symbol;
      passed[k] = slot_valid[head_index[k]] & (symbol_distance[k] > 4'd2);
    end
    if (!free_now) begin
      free_count = 3'd0;
    end else if (s4_hit_found) begin
      free_count = {1'b0, hit_distance};
    end else if (!passed[0]) begin
      free_count = 3'd0;
    end else if (!passed[1]) begin
      free_count = 3'd1;
    end else if (!passed[2]) begin
      free_count = 3'd2;
    end else if (!passed[3]) begin
      free_count = 3'd3;
    end else begin
      free_count = 3'd4;
    end
    free_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < free_count) begin
        free_mask[head_index[k]] = 1'b1;
      end
    end
  end

  assign remaining_slot = head + free_count[1:0];
  assign remaining = (free_count != 3'd4) & slot_valid[remaining_slot];

  // free the entries of the found symbol before the requested PRB
  // When older symbols go, the free pointer would land on entry 0 of the found
  // one, so the move applies at any distance. The target never passes the
  // write pointer, because every entry that the count includes is written.
  logic skip_ahead;

  assign skip_ahead = free_now & s4_hit_found & s4_prb_ok & ((free_count != 3'd0) | s4_free_ahead);

  // take
  logic accept;

  assign accept = take & (decided_ok | decided_pass);

  logic       taken_ok;
  logic [5:0] take_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      armed <= 1'b0;
      used_valid <= 1'b0;
      free_pos <= '0;
      free_wrap <= 1'b0;
    end else if (rearm) begin
      previous_valid <= 1'b0;
      armed <= 1'b0;
      used_valid <= 1'b0;
      free_pos <= write_pos;
      free_wrap <= write_wrap;
    end else begin
      if (accept) begin
        previous_valid <= 1'b1;
        armed <= decided_armed;
      end

      if (accept & decided_ok) begin
        used_valid <= 1'b1;
      end else if (free_mask[used_slot]) begin
        used_valid <= 1'b0;
      end

      if (skip_ahead) begin
        free_pos <= keep_pos;
        free_wrap <= keep_wrap;
      end else if (free_count != 3'd0) begin
        if (remaining) begin
          free_pos <= slot_base[remaining_slot];
          free_wrap <= slot_wrap[remaining_slot];
        end else begin
          free_pos <= write_pos;
          free_wrap <= write_wrap;
        end
      end else if (take_phase == 6'd22 && taken_ok) begin
        free_pos <= decided_after_pos;
        free_wrap <= decided_after_wrap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_phase <= '1;
      taken_ok <= 1'b0;
    end else if (accept) begin
      take_phase <= 6'd2;
      taken_ok <= decided_ok;
    end else if (take_phase != 6'd63) begin
      take_phase <= take_phase + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      previous_symbol <= decided_symbol;
      previous_prb <= decided_prb;
      previous_next_count <= (decided_count >= MAX_COUNT) ? MAX_COUNT : decided_count + 4'd1;
    end
    if (accept & decided_ok) begin
      used_slot <= decided_slot;
      used_count <= decided_entry + 11'd1;
    end
  end

  // read and output slots after the take
  assign read_request = (take_phase == 6'd20) & taken_ok;
  assign out_load = (take_phase == 6'd23);
  assign out_valid = taken_ok;

endmodule
