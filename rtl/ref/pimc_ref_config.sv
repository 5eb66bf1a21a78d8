// Active carrier configuration of the reference partition, and its re-arm
//
// The ENABLE, PRBS and ALIGN_OFFSET values in use are copied from the inputs
// only at a frame, so a change or a cfg_rearm pulse re-arms the stream at one
// defined cycle. The copy takes the inputs of the cycle before the frame, and
// a change in the frame cycle itself re-arms at the next frame. The values
// derived from them settle two cycles later, and the basis writer waits for
// ready before it takes a marker.
module pimc_ref_config (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame,
  input  logic               cfg_enable,
  input  logic [11:0]        cfg_align_offset,
  input  logic [7:0]         cfg_carrier_prbs,
  input  logic               cfg_rearm,
  output logic               rearm,
  output logic               enable,
  output logic [7:0]         prbs,
  output logic signed [12:0] offset,
  output logic [10:0]        entries,
  output logic [10:0]        last_entry,
  output logic signed [9:0]  first_prb,
  output logic [3:0]         first_position,
  output logic               ready
);

  logic [11:0] offset_raw;
  logic        rearm_request;
  logic        changed;
  logic [1:0]  settle;

  // inputs one cycle back
  logic        enable_last;
  logic [11:0] offset_last;
  logic [7:0]  prbs_last;

  always_ff @(posedge clk) begin
    enable_last <= cfg_enable;
    offset_last <= cfg_align_offset;
    prbs_last <= cfg_carrier_prbs;
  end

  // re-arm at the frame
  // In the re-arm cycle the inputs are compared with the values being loaded,
  // so that a change in the frame cycle is kept for the next frame.
  logic        next_enable;
  logic [11:0] next_offset;
  logic [7:0]  next_prbs;

  assign rearm = frame & rearm_request;
  assign next_enable = rearm ? enable_last : enable;
  assign next_offset = rearm ? offset_last : offset_raw;
  assign next_prbs = rearm ? prbs_last : prbs;
  assign changed = (cfg_enable != next_enable)
                 | (cfg_align_offset != next_offset)
                 | (cfg_carrier_prbs != next_prbs);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rearm_request <= 1'b0;
      enable <= 1'b0;
      offset_raw <= '0;
      prbs <= '0;
      settle <= '0;
    end else begin
      rearm_request <= cfg_rearm | changed | (rearm_request & !rearm);
      if (rearm) begin
        enable <= enable_last;
        offset_raw <= offset_last;
        prbs <= prbs_last;
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  assign offset = {offset_raw[11], offset_raw};
  assign ready = (settle == 2'd0);

  // entry 0 of a symbol in uplink terms
  // Entry 0 pairs with subcarrier -ALIGN_OFFSET, so we divide |ALIGN_OFFSET|
  // by 12 as (|ALIGN_OFFSET| / 4) * 683 / 2048, which is exact below 1024.
  logic [11:0] magnitude;
  logic [9:0]  quarter;
  logic [18:0] product;
  logic [11:0] magnitude_d;
  logic        positive_d;
  logic [7:0]  quotient;
  logic [11:0] quotient12;
  logic [3:0]  remainder;
  logic [11:0] remainder_wide;

  assign magnitude = offset_raw[11] ? (~offset_raw + 12'd1) : offset_raw;
  assign quarter = magnitude[11:2];

  always_ff @(posedge clk) begin
    product <= quarter * 10'd683;
    magnitude_d <= magnitude;
    positive_d <= !offset_raw[11] & (offset_raw != 12'd0);
  end

  assign quotient = product[18:11];
  assign quotient12 = {quotient, 3'b000} + {1'b0, quotient, 2'b00};
  assign remainder_wide = magnitude_d - quotient12;
  assign remainder = remainder_wide[3:0];

  always_ff @(posedge clk) begin
    entries <= {prbs, 3'b000} + {1'b0, prbs, 2'b00};
    last_entry <= {prbs, 3'b000} + {1'b0, prbs, 2'b00} - 11'd1;
    if (!positive_d) begin
      first_prb <= {2'b00, quotient};
      first_position <= remainder;
    end else if (remainder == 4'd0) begin
      first_prb <= -{2'b00, quotient};
      first_position <= 4'd0;
    end else begin
      first_prb <= -{2'b00, quotient} - 10'sd1;
      first_position <= 4'd12 - remainder;
    end
  end

endmodule
