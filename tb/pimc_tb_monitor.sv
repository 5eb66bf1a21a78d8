`timescale 1ns/1ps
// Port rules of pimc_top, checked in every run
module pimc_tb_monitor
  import pimc_pkg::*;
(
  input  logic         core_clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         lock_lost,
  input  logic         released,
  input  logic         apb_released,
  input  logic         throughput_window,

  input  logic         basis_in_valid,
  input  logic         basis_in_ready,
  input  logic         basis_in_first,
  input  logic [3:0]   basis_in_symbol,
  input  logic [127:0] basis_in_data,

  input  logic         ul_in_valid,
  input  logic         ul_in_ready,
  input  logic [255:0] ul_in_data,
  input  logic [3:0]   ul_in_symbol,
  input  logic [6:0]   ul_in_prb,

  input  logic         ul_out_valid,
  input  logic         ul_out_ready,
  input  logic [255:0] ul_out_data,
  input  logic [3:0]   ul_out_symbol,
  input  logic [6:0]   ul_out_prb,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,

  output int           errors
);

  localparam int BASIS_W = 2 + 1 + 4 + 128;
  localparam int UL_IN_W = 2 + 256 + 4 + 7;
  localparam int UL_OUT_W = 2 + 256 + 4 + 7;
  localparam int APB_W = 4 + 32 + 1;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t monitor: %s", $realtime, message);
  endfunction

  // values at each edge
  logic [BASIS_W-1:0]  basis_edge;
  logic [UL_IN_W-1:0]  ul_in_edge;
  logic [UL_OUT_W-1:0] ul_out_edge;
  logic [APB_W-1:0]    apb_edge;

  pimc_tb_edge_sample #(.WIDTH(BASIS_W)) u_basis_sample (
    .clk (core_clk),
    .d   ({basis_in_valid, basis_in_ready, basis_in_first, basis_in_symbol, basis_in_data}),
    .q   (basis_edge)
  );

  pimc_tb_edge_sample #(.WIDTH(UL_IN_W)) u_ul_in_sample (
    .clk (core_clk),
    .d   ({ul_in_valid, ul_in_ready, ul_in_data, ul_in_symbol, ul_in_prb}),
    .q   (ul_in_edge)
  );

  pimc_tb_edge_sample #(.WIDTH(UL_OUT_W)) u_ul_out_sample (
    .clk (core_clk),
    .d   ({ul_out_valid, ul_out_ready, ul_out_data, ul_out_symbol, ul_out_prb}),
    .q   (ul_out_edge)
  );

  pimc_tb_edge_sample #(.WIDTH(APB_W)) u_apb_sample (
    .clk (pclk),
    .d   ({apb_psel, apb_penable, apb_pwrite, apb_pready, apb_prdata, apb_pslverr}),
    .q   (apb_edge)
  );

  // core held in reset, as the bench drives it
  logic core_held;
  logic held_edge;
  assign core_held = !rst_n || lock_lost;

  pimc_tb_edge_sample #(.WIDTH(1)) u_held_sample (
    .clk (core_clk),
    .d   (core_held),
    .q   (held_edge)
  );

  // core interfaces at each edge
  logic [BASIS_W-1:0]  basis_last;
  logic [UL_IN_W-1:0]  ul_in_last;
  logic [UL_OUT_W-1:0] ul_out_last;
  logic                history_valid = 1'b0;
  int                  ready_gap = 0;
  bit                  ready_seen = 1'b0;
  int                  offered_cycles = 0;
  bit                  offered_back_to_back = 1'b0;
  bit                  primed = 1'b0;
  bit                  ul_in_last_taken = 1'b0;
  bit                  reset_between = 1'b0;

  // The core clock runs at 1.0 GHz whenever it runs. Before the first reset
  // has loaded the PLL's pins they can hold anything.
  realtime last_core_edge = -10.0;
  always @(posedge core_clk) begin
    if (released && $realtime - last_core_edge < 1.5 && ($realtime - last_core_edge < 0.999 || $realtime - last_core_edge > 1.001))
      fail($sformatf("core_clk_out period of %0.3f ns", $realtime - last_core_edge));
    last_core_edge = $realtime;
  end

  // Each edge's sample is judged at the next edge, in that edge's own time
  // step, because the samples load with non-blocking assignments. A time
  // step of its own would cost an evaluation of the design every cycle.
  always @(posedge core_clk) begin

    // the first edge has no sample yet
    if (!primed) begin
      primed = 1'b1;
    end else if (held_edge || reset_between) begin
      if (held_edge && basis_edge[BASIS_W-1] && basis_edge[BASIS_W-2])
        fail("basis beat taken while the core is in reset");
      if (held_edge && ul_in_edge[UL_IN_W-1] && ul_in_edge[UL_IN_W-2])
        fail("uplink beat taken while the core is in reset");
      if (held_edge && ul_out_edge[UL_OUT_W-1] && ul_out_edge[UL_OUT_W-2])
        fail("output beat delivered while the core is in reset");
      history_valid = 1'b0;
      ready_seen = 1'b0;
      offered_cycles = 0;
      ul_in_last_taken = 1'b0;
      reset_between = 1'b0;
    end else begin

      // outputs known after reset
      if (released) begin
        if ($isunknown({basis_edge[BASIS_W-2], ul_in_edge[UL_IN_W-2], ul_out_edge[UL_OUT_W-1]}))
          fail("a handshake output is unknown");
        if (ul_out_edge[UL_OUT_W-1] === 1'b1 && $isunknown(ul_out_edge[UL_OUT_W-3:0]))
          fail("ul_out_data or its tags are unknown while ul_out_valid is high");
      end

      // ul_in_ready on the frame only
      if (ul_in_edge[UL_IN_W-2] === 1'b1) begin
        if (ready_seen && (ready_gap % FRAME_CYCLES) != 0)
          fail($sformatf("ul_in_ready high %0d cycles after the previous time", ready_gap));
        ready_seen = 1'b1;
        ready_gap = 0;
      end
      ready_gap++;

      // valid held until ready
      if (history_valid && released) begin
        if (basis_last[BASIS_W-1] && !basis_last[BASIS_W-2]
            && (!basis_edge[BASIS_W-1] || basis_edge[BASIS_W-3:0] !== basis_last[BASIS_W-3:0]))
          fail("the bench dropped or changed a basis beat before it was taken");
        if (ul_in_last[UL_IN_W-1] && !ul_in_last[UL_IN_W-2]
            && (!ul_in_edge[UL_IN_W-1] || ul_in_edge[UL_IN_W-3:0] !== ul_in_last[UL_IN_W-3:0]))
          fail("the bench dropped or changed an uplink beat before it was taken");
        if (ul_out_last[UL_OUT_W-1] === 1'b1 && ul_out_last[UL_OUT_W-2] === 1'b0) begin
          if (ul_out_edge[UL_OUT_W-1] !== 1'b1)
            fail("ul_out_valid fell before the beat was taken");
          else if (ul_out_edge[UL_OUT_W-3:0] !== ul_out_last[UL_OUT_W-3:0])
            fail("ul_out data or tags changed before the beat was taken");
        end
      end
      basis_last = basis_edge;
      ul_in_last = ul_in_edge;
      ul_out_last = ul_out_edge;
      history_valid = 1'b1;

      // Cycles that an offered uplink beat waits. A beat offered in the cycle
      // after the one before it was taken must be taken 48 cycles after it.
      if (ul_in_edge[UL_IN_W-1] && !ul_in_edge[UL_IN_W-2]) begin
        if (offered_cycles == 0)
          offered_back_to_back = ul_in_last_taken;
        offered_cycles++;
      end else begin
        offered_cycles = 0;
      end
      ul_in_last_taken = ul_in_edge[UL_IN_W-1] && ul_in_edge[UL_IN_W-2];
    end
  end

  // A reset restarts the frame and drops the beats in flight. The next sample
  // judged was taken before the reset, maybe long before if the clock stopped,
  // so it starts no history.
  always @(posedge core_held)
    reset_between = 1'b1;

  // In the workload, beats offered back to back are taken one frame apart.
  property back_to_back_beats_one_frame_apart;
    @(posedge core_clk) disable iff (!throughput_window || held_edge || !offered_back_to_back)
      offered_cycles < FRAME_CYCLES;
  endproperty

  assert_throughput : assert property (back_to_back_beats_one_frame_apart)
    else fail($sformatf("an uplink beat offered back to back waited %0d cycles in the workload", offered_cycles));

  // handshake outputs fall with the asynchronous reset, clock or no clock
  logic core_reset_settled = 1'b0;
  logic apb_reset_settled = 1'b0;

  always @(core_held) begin
    core_reset_settled = 1'b0;
    if (core_held) begin
      #50ps;
      if (core_held)
        core_reset_settled = 1'b1;
    end
  end

  always @(presetn) begin
    apb_reset_settled = 1'b0;
    if (!presetn) begin
      #50ps;
      if (!presetn)
        apb_reset_settled = 1'b1;
    end
  end

  // From a random start the reset net can already be low, and then gives no
  // edge that an RTL flop reacts to, so the level is judged after the first
  // release only.
  always @(core_reset_settled or basis_in_ready or ul_in_ready or ul_out_valid) begin
    if (core_reset_settled && released && (basis_in_ready !== 1'b0 || ul_in_ready !== 1'b0 || ul_out_valid !== 1'b0))
      fail($sformatf("handshake outputs not low in core reset (basis_in_ready %b, ul_in_ready %b, ul_out_valid %b)",
                     basis_in_ready, ul_in_ready, ul_out_valid));
  end

  always @(apb_reset_settled or apb_pready) begin
    if (apb_reset_settled && apb_released && apb_pready !== 1'b0)
      fail("apb_pready not low in APB reset");
  end

  // APB at each edge
  always @(posedge pclk) begin
    #20ps;
    if (!presetn) begin
      if (apb_edge[APB_W-1] && apb_edge[APB_W-2] && apb_edge[APB_W-4])
        fail("APB access completed in APB reset");
    end else if (apb_released) begin
      if ($isunknown({apb_edge[APB_W-4], apb_edge[0]}))
        fail("apb_pready or apb_pslverr is unknown");
      if (apb_edge[APB_W-1] && apb_edge[APB_W-2] && apb_edge[APB_W-4] === 1'b1
          && !apb_edge[APB_W-3] && $isunknown(apb_edge[32:1]))
        fail("apb_prdata is unknown at the end of a read");
    end
  end

endmodule
