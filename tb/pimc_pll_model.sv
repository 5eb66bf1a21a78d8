`timescale 1ns/1ps
// Simulation model of the core PLL (replaces the empty stub of the same name)
module pimc_pll (
  input  logic        ref_clk,
  input  logic [15:0] cfg,
  output logic        clk_out,
  output logic        lock
);

  localparam int LOCK_EDGES = 64;

  // The reference counts as stopped after 1.5 of its periods without an edge.
  localparam realtime REF_TIMEOUT = 15ns;

  // The output runs on for a few cycles after lock falls, as a VCO without
  // its reference would, so the core sees lock drop under a live clock first.
  localparam int COAST_CYCLES = 8;

  // The output is the reference times the feedback divider on cfg[7:1], so
  // the reset value 0x0015 (divider 10) gives 1.0 GHz from 100 MHz. A new
  // divider loses lock, and the loop locks again from the start.
  logic    running = 1'b0;
  logic    stopping = 1'b0;
  int      ref_edges = 0;
  realtime last_ref_edge = 0.0;
  realtime ref_period = 10.0;
  realtime half_period = 0.5;
  logic [6:0] divider = 7'd10;

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
  end

  // reference edges and lock
  always @(posedge ref_clk) begin
    if (last_ref_edge > 0.0 && $realtime - last_ref_edge < REF_TIMEOUT)
      ref_period = $realtime - last_ref_edge;
    last_ref_edge = $realtime;
    if (cfg[0] === 1'b1 && cfg[7:1] !== 7'd0 && !$isunknown(cfg[7:1])) begin
      if (cfg[7:1] !== divider) begin
        divider = cfg[7:1];
        lock = 1'b0;
        ref_edges = 0;
      end
      half_period = ref_period / (2.0 * divider);
      if (!running && !stopping)
        running = 1'b1;
      if (ref_edges < LOCK_EDGES)
        ref_edges = ref_edges + 1;
      if (ref_edges == LOCK_EDGES && !stopping)
        lock = 1'b1;
    end
  end

  // loss of enable
  always @(cfg[0]) begin
    if (cfg[0] !== 1'b1) begin
      lock = 1'b0;
      ref_edges = 0;
    end
  end

  // output clock and loss of reference
  always begin
    if (running) begin
      #(half_period * 1ns) clk_out = 1'b1;
      #(half_period * 1ns) clk_out = 1'b0;
      if (cfg[0] !== 1'b1 || $realtime - last_ref_edge > REF_TIMEOUT) begin
        lock = 1'b0;
        ref_edges = 0;
        stopping = 1'b1;
        repeat (COAST_CYCLES) begin
          #(half_period * 1ns) clk_out = 1'b1;
          #(half_period * 1ns) clk_out = 1'b0;
        end
        running = 1'b0;
        stopping = 1'b0;
      end
    end else begin
      clk_out = 1'b0;
      @(posedge running);
    end
  end

endmodule
