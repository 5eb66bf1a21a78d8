// Symbol table: the basis symbols in the ring, oldest at head
module pimc_ref_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rearm,

  input  logic        alloc,
  input  logic [3:0]  alloc_tag,
  input  logic [10:0] alloc_base,
  input  logic        alloc_wrap,
  input  logic [6:0]  alloc_record,

  input  logic        count_valid,
  input  logic [1:0]  count_slot,
  input  logic [10:0] count_value,

  input  logic [3:0]  free_mask,
  input  logic [2:0]  free_count,

  output logic [1:0]  head,
  output logic [1:0]  tail,
  output logic        full,
  output logic [3:0]  slot_valid,
  output logic [3:0]  slot_tag [4],
  output logic [10:0] slot_base [4],
  output logic        slot_wrap [4],
  output logic [6:0]  slot_record [4],
  output logic [10:0] slot_count [4],
  output logic        newest_valid,
  output logic [1:0]  newest_slot,
  output logic [3:0]  newest_tag
);

  assign full = &slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      slot_valid <= '0;
    end else if (rearm) begin
      head <= tail;
      slot_valid <= '0;
    end else begin
      head <= head + free_count[1:0];
      if (alloc) begin
        tail <= tail + 2'd1;
      end
      for (int k = 0; k < 4; k++) begin
        if (alloc && tail == 2'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (free_mask[k]) begin
          slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (alloc && tail == 2'(k)) begin
        slot_tag[k] <= alloc_tag;
        slot_base[k] <= alloc_base;
        slot_wrap[k] <= alloc_wrap;
        slot_record[k] <= alloc_record;
        slot_count[k] <= '0;
      end else if (count_valid && count_slot == 2'(k) && slot_valid[k] && !free_mask[k]) begin
        slot_count[k] <= count_value;
      end
    end
  end

  // newest visible marker
  // It is kept after its slot is freed, because the uplink waits for symbol
  // n only while the newest basis symbol seen is n - 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
    end else if (rearm) begin
      newest_valid <= 1'b0;
    end else if (count_valid && count_value == 11'd1 && slot_valid[count_slot] && !free_mask[count_slot]) begin
      newest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid && count_value == 11'd1 && slot_valid[count_slot] && !free_mask[count_slot]) begin
      newest_slot <= count_slot;
      newest_tag <= slot_tag[count_slot];
    end
  end

endmodule
