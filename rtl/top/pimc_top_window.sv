// Meter window control: counts admitted beats and marks the beat that opens and the beat that
// closes each window. A new METER_WINDOW drops the unfinished window, and the next admitted
// beat opens a new one.
module pimc_top_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] meter_window,
  input  logic        accept,
  input  logic        meter_close,
  output logic        window_first,
  output logic        window_last,
  output logic        window_open
);

  logic [15:0] beat_count;
  logic [15:0] window_seen;
  logic        window_change;
  logic        first_pending;

  always_ff @(posedge clk) begin
    window_seen <= meter_window;
  end

  assign window_change = window_seen != meter_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (window_change) begin
      first_pending <= 1'b1;
    end else if (accept) begin
      first_pending <= 1'b0;
    end
  end

  assign window_first = first_pending;

  // A window shortened while it runs ends at its next beat.
  assign window_last = ({1'b0, beat_count} + 17'd1) >= {1'b0, meter_window};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (window_change) begin
      beat_count <= '0;
    end else if (accept & window_last) begin
      beat_count <= '0;
    end else if (accept) begin
      beat_count <= beat_count + 16'd1;
    end
  end

  // Only one closing beat may be in flight, because the pre side of a window is held until its
  // post side closes. Admission holds the next closing beat back until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (accept & window_last) begin
      window_open <= 1'b1;
    end else if (meter_close) begin
      window_open <= 1'b0;
    end
  end

endmodule
