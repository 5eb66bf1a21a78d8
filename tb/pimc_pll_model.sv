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

  logic    running = 1'b0;
  logic    stopping = 1'b0;
  int      ref_edges = 0;
  realtime last_ref_edge = 0.0;

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
  end

  // reference edges and lock
  always @(posedge ref_clk) begin
    last_ref_edge = $realtime;
    if (cfg[0] === 1'b1) begin
      if (!running && !stopping) begin
        running = 1'b1;
      end
      if (ref_edges < LOCK_EDGES) begin
        ref_edges = ref_edges + 1;
      end
      if (ref_edges == LOCK_EDGES && !stopping) begin
        lock = 1'b1;
      end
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
      #0.5ns clk_out = 1'b1;
      #0.5ns clk_out = 1'b0;
      if (cfg[0] !== 1'b1 || $realtime - last_ref_edge > REF_TIMEOUT) begin
        lock = 1'b0;
        ref_edges = 0;
        stopping = 1'b1;
        repeat (COAST_CYCLES) begin
          #0.5ns clk_out = 1'b1;
          #0.5ns clk_out = 1'b0;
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
