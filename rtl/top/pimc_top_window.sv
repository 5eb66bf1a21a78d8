// Meter window control: counts admitted beats and marks the beat that opens and the beat that
// closes each window. A new METER_WINDOW drops the unfinished window, and the next admitted
// beat opens a new one. A beat's marks are decided with the admission in frame cycle 11 and
// the beat is counted with them at its accept in cycle 14; a new METER_WINDOW that arrives in
// between takes effect after that accept, so a beat is decided, marked and counted with one
// window length.
module pimc_top_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] meter_window,
  input  logic        decide,
  input  logic        resolve,
  input  logic        accept,
  input  logic        meter_close,
  output logic        decide_last,
  output logic        mark_first,
  output logic        mark_last,
  output logic        window_open
);

  logic [15:0] beat_count;
  logic [15:0] window_seen;
  logic        window_change;
  logic        first_pending;
  logic [15:0] count_now;
  logic        in_flight;
  logic        drop_pending;

  always_ff @(posedge clk) begin
    window_seen <= meter_window;
  end

  assign window_change = window_seen != meter_window;

  // In the cycle of a change the window in progress is already dropped, so a decision then
  // opens a new window of the new length.
  assign count_now = window_change ? 16'd0 : beat_count;

  // A window shortened while it runs ends at its next beat.
  assign decide_last = ({1'b0, count_now} + 17'd1) >= {1'b0, meter_window};

  // the marks of the beat decided in this frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_first <= 1'b0;
      mark_last <= 1'b0;
    end else if (decide) begin
      mark_first <= first_pending | window_change;
      mark_last <= decide_last;
    end
  end

  // from the decision to the end of the accept cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (decide) begin
      in_flight <= 1'b1;
    end else if (resolve) begin
      in_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else if (resolve) begin
      drop_pending <= 1'b0;
    end else if (in_flight & window_change) begin
      drop_pending <= 1'b1;
    end
  end

  // A change drops the window at once, or after the accept of a beat already decided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      first_pending <= 1'b0;
    end else if (in_flight) begin
      if (resolve & (drop_pending | window_change)) begin
        beat_count <= '0;
        first_pending <= 1'b1;
      end else if (resolve & accept) begin
        beat_count <= mark_last ? 16'd0 : beat_count + 16'd1;
        first_pending <= 1'b0;
      end
    end else if (window_change) begin
      beat_count <= '0;
      first_pending <= 1'b1;
    end
  end

  // Only one closing beat may be in flight, because the pre side of a window is held until its
  // post side closes. Admission holds the next closing beat back until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (accept & mark_last) begin
      window_open <= 1'b1;
    end else if (meter_close) begin
      window_open <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) accept & mark_last |-> !window_open);

endmodule
