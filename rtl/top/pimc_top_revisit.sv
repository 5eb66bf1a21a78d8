// PRB revisit rule: a beat that starts a new visit of a PRB waits while that PRB had a beat in
// the last LANE_RELOAD_FRAMES - 1 frames, because the lane's write-back of the old visit may
// still be in flight. A visit starts where the symbol or the PRB differs from the last beat's,
// or after twelve beats of one tag, since a symbol visits a PRB in twelve consecutive
// subcarriers; the lanes end a visit at the same beats.
module pimc_top_revisit
  import pimc_pkg::*;
#(
  parameter int FRAMES = LANE_RELOAD_FRAMES
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_tick,
  input  logic       accept,
  input  logic [3:0] symbol,
  input  logic [6:0] prb,
  output logic       reload_ok
);

  localparam int DEPTH = FRAMES - 1;

  logic       last_valid;
  logic [3:0] last_symbol;
  logic [6:0] last_prb;
  logic [3:0] last_count;
  logic       visit_start;

  // last admitted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (accept) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_symbol <= symbol;
      last_prb <= prb;
      last_count <= (~last_valid | visit_start) ? 4'd1 : last_count + 4'd1;
    end
  end

  assign visit_start = last_valid & ((symbol != last_symbol) | (prb != last_prb)
                                     | (last_count == 4'd12));

  // one entry per frame, newest first
  if (DEPTH > 0) begin : g_history
    logic [DEPTH-1:0]      seen_valid;
    logic [DEPTH-1:0][6:0] seen_prb;
    logic [DEPTH-1:0]      seen_match;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen_valid <= '0;
      end else if (frame_tick) begin
        seen_valid[0] <= accept;
        for (int i = 1; i < DEPTH; i++) begin
          seen_valid[i] <= seen_valid[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (frame_tick) begin
        seen_prb[0] <= prb;
        for (int i = 1; i < DEPTH; i++) begin
          seen_prb[i] <= seen_prb[i-1];
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_match
      assign seen_match[i] = seen_valid[i] & (seen_prb[i] == prb);
    end

    assign reload_ok = ~(visit_start & (|seen_match));
  end else begin : g_no_history
    assign reload_ok = 1'b1;
  end

endmodule
