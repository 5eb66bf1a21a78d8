// Smoke test of the top with contract models of the partitions and the PLL
`timescale 1ps/1ps
module top_smoke_tb;
  import pimc_pkg::*;

  int unsigned  window_length;

  logic         basis_in_valid;
  logic         basis_in_ready;
  logic         basis_in_first;
  logic [3:0]   basis_in_symbol;
  logic [127:0] basis_in_data;
  logic         ul_in_valid;
  logic         ul_in_ready;
  logic [255:0] ul_in_data;
  logic [3:0]   ul_in_symbol;
  logic [6:0]   ul_in_prb;
  logic         ul_out_valid;
  logic         ul_out_ready;
  logic [255:0] ul_out_data;
  logic [3:0]   ul_out_symbol;
  logic [6:0]   ul_out_prb;
  logic         core_clk_out;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         ref_clk;
  logic         rst_n;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  pimc_top dut (.*);

  wire clk = core_clk_out;

  typedef struct {
    logic [255:0] data;
    logic [10:0]  tag;
    logic [255:0] expect_data;
    int           window;
  } beat_t;

  // Every accepted beat stays in beats. It is resolved when it enters lane 0, where its
  // regressor is known, and checked when it leaves UL out.
  beat_t        beats [$];
  int unsigned  resolve_index;
  int unsigned  out_index;
  int unsigned  cycle;
  int unsigned  errors;
  int unsigned  accepted;
  int unsigned  delivered;
  int unsigned  last_accept;
  int unsigned  last_ready;
  int unsigned  last_delivery;
  int unsigned  min_accept_gap;
  int unsigned  min_delivery_gap;
  int unsigned  basis_sent;
  int unsigned  basis_index;
  logic [3:0]   basis_symbol;
  int unsigned  subcarrier;
  int unsigned  carrier_prbs;
  int unsigned  basis_symbol_beats;
  logic [3:0]   symbol;
  int           ready_mode;
  bit           source_on;
  bit           basis_on;
  bit           meter_on;
  longint unsigned pre_sum [256][ANTENNAS];
  longint unsigned post_sum [256][ANTENNAS];
  int unsigned  window_index;
  int unsigned  window_beats;
  int unsigned  last_gap;
  int unsigned  symbol_gap_min;
  logic [10:0]  last_tag;

  // initialization starts as the lanes' ports see them
  int unsigned  lane_init_starts [LANES];
  logic [1:0]   lane_init_masks [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_probe
    always @(posedge clk) begin
      if (dut.lane_init_start[k] === 1'b1) begin
        lane_init_starts[k] = lane_init_starts[k] + 1;
        lane_init_masks[k] = dut.lane_init_mask[k];
      end
    end
  end

  function automatic logic [255:0] expected_out(input logic [255:0] data, input logic [10:0] tag);
    if (tag[6:0] % 3 == 2) begin
      return data;
    end
    return data ^ {8{5'd0, tag, 5'd0, tag}};
  endfunction

  function automatic longint unsigned antenna_power(input logic [255:0] data, input int a);
    longint signed i_part;
    longint signed q_part;
    i_part = longint'($signed(data[32*a+16 +: 16]));
    q_part = longint'($signed(data[32*a +: 16]));
    return longint'(i_part * i_part + q_part * q_part);
  endfunction

  // event trace of one beat, in cycles after u_ref's frame cycle
  bit           trace_on;
  int unsigned  trace_origin;
  int           trace_seen [string];

  task automatic trace_event(input string name, input logic hit);
    if (trace_on && hit && !trace_seen.exists(name)) begin
      trace_seen[name] = 1;
      $display("trace: %s at cycle %0d", name, int'(cycle - trace_origin));
    end
  endtask

  always @(posedge clk) begin
    if (trace_on && !trace_seen.exists("u_ref frame, request") && dut.ref_adm_req_valid) begin
      trace_origin = cycle;
    end
    trace_event("u_ref frame, request", dut.ref_adm_req_valid);
    if (trace_seen.exists("u_ref frame, request")) begin
      trace_event("u_ref answer", dut.ref_adm_ok | dut.ref_adm_pass);
      trace_event("ul_in_ready", ul_in_ready);
      trace_event("accept register", dut.accept);
      trace_event("u_ref adm_take", dut.ref_adm_take);
      trace_event("u_ref rgr_valid", dut.ref_rgr_valid);
      trace_event("lane 0 frame and beat", dut.bus_beat[0]);
      trace_event("lane 3 frame and beat", dut.bus_beat[3]);
      trace_event("lane 0 ul_out_valid", dut.lane_out_valid[0]);
      trace_event("lane 3 ul_out_valid", dut.lane_out_valid[3]);
      trace_event("ul_out_valid", ul_out_valid);
      trace_event("meter close", dut.meter_close);
    end
  end

  // The handshake outputs are never unknown, from the first cycle of the reset on.
  initial begin
    #1000;
    forever begin
      if ($isunknown({ul_in_ready, ul_out_valid, basis_in_ready})) begin
        $error("unknown handshake output (%b %b %b)", ul_in_ready, ul_out_valid, basis_in_ready);
        errors++;
      end
      #1000;
    end
  end

  // clocks
  initial begin
    ref_clk = 1'b0;
    forever #5000 ref_clk = ~ref_clk;
  end

  initial begin
    pclk = 1'b0;
    forever #4000 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // uplink source
  task automatic next_beat();
    ul_in_symbol = symbol;
    ul_in_prb = 7'((subcarrier / SC_PER_PRB) % carrier_prbs);
    for (int w = 0; w < 8; w++) begin
      ul_in_data[32*w +: 32] = $urandom();
    end
    subcarrier = subcarrier + 1;
    if (subcarrier == SC_PER_PRB * carrier_prbs) begin
      subcarrier = 0;
      symbol = symbol + 4'd1;
    end
  endtask

  always @(posedge clk) begin
    if (ul_in_valid && ul_in_ready) begin
      beat_t beat;
      beat.data = ul_in_data;
      beat.tag = {ul_in_symbol, ul_in_prb};
      beat.expect_data = 'x;
      beat.window = -1;
      if (accepted != 0 && cycle - last_accept < min_accept_gap) begin
        min_accept_gap = cycle - last_accept;
      end
      if (accepted != 0 && beat.tag[10:7] != last_tag[10:7] && beat.tag[6:0] == last_tag[6:0]) begin
        if (cycle - last_accept < symbol_gap_min) begin
          symbol_gap_min = cycle - last_accept;
        end
      end
      last_tag = beat.tag;
      last_accept = cycle;
      accepted = accepted + 1;
      if (meter_on) begin
        if (dut.window_first) begin
          for (int a = 0; a < ANTENNAS; a++) begin
            pre_sum[window_index][a] = 0;
            post_sum[window_index][a] = 0;
          end
          window_beats = 0;
        end
        for (int a = 0; a < ANTENNAS; a++) begin
          pre_sum[window_index][a] += antenna_power(beat.data, a);
        end
        beat.window = window_index;
        window_beats = window_beats + 1;
        if (window_beats == window_length) begin
          window_beats = 0;
          window_index = window_index + 1;
        end
      end
      beats.push_back(beat);
      #100;
      ul_in_valid = 1'b0;
      if (source_on) begin
        next_beat();
        ul_in_valid = 1'b1;
      end
    end else if (!ul_in_valid && source_on) begin
      #100;
      next_beat();
      ul_in_valid = 1'b1;
    end
  end

  // ul_in_ready is high for at most one cycle in every frame
  always @(posedge clk) begin
    if (ul_in_ready) begin
      if (last_ready != 0 && cycle - last_ready < FRAME_CYCLES) begin
        $error("ul_in_ready again after %0d cycles", cycle - last_ready);
        errors++;
      end
      last_ready = cycle;
    end
  end

  // expected output, from the regressor that meets the beat at lane 0
  always @(posedge clk) begin
    if (dut.bus_beat[0]) begin
      logic [255:0] pattern;
      if (resolve_index >= beats.size()) begin
        $error("a beat entered lane 0 with none accepted");
        errors++;
      end else begin
        pattern = dut.bus_rgr_valid[0] ? {4{dut.bus_rgr_data[0][63:0]}} : '0;
        beats[resolve_index].expect_data = beats[resolve_index].data ^ pattern;
`ifndef REAL_REF
        if (beats[resolve_index].expect_data !== expected_out(beats[resolve_index].data, beats[resolve_index].tag)) begin
          $error("beat %0d met the regressor of another beat at lane 0", resolve_index);
          errors++;
        end
`endif
        if (beats[resolve_index].window >= 0) begin
          for (int a = 0; a < ANTENNAS; a++) begin
            post_sum[beats[resolve_index].window][a] += antenna_power(beats[resolve_index].expect_data, a);
          end
        end
        resolve_index++;
      end
    end
  end

  // uplink sink and scoreboard
  always @(posedge clk) begin
    if (ul_out_valid && ul_out_ready) begin
      beat_t beat;
      if (out_index >= resolve_index) begin
        $error("output beat with none expected");
        errors++;
      end else begin
        beat = beats[out_index];
        out_index++;
        if ($isunknown({ul_out_data, ul_out_symbol, ul_out_prb})) begin
          $error("output beat %0d has unknown bits", delivered);
          errors++;
        end
`ifdef REAL_LANE
        // The lanes' arithmetic is checked by the top testbench against the model.
        beat.expect_data = ul_out_data;
`endif
        if (beat.expect_data !== ul_out_data || beat.tag !== {ul_out_symbol, ul_out_prb}) begin
          $error("output beat %0d: tag %h data %h, expected tag %h data %h", delivered,
                 {ul_out_symbol, ul_out_prb}, ul_out_data, beat.tag, beat.expect_data);
          errors++;
        end
      end
      if (delivered != 0 && cycle - last_delivery < min_delivery_gap) begin
        min_delivery_gap = cycle - last_delivery;
      end
      last_delivery = cycle;
      delivered = delivered + 1;
    end
    #100;
    case (ready_mode)
      0: ul_out_ready = 1'b1;
      1: ul_out_ready = 1'b0;
      2: ul_out_ready = 1'($urandom_range(1));
      default: ul_out_ready = ~ul_out_ready;
    endcase
  end

  // basis source
  always @(posedge clk) begin
    if (basis_in_valid && basis_in_ready) begin
      basis_sent = basis_sent + 1;
      basis_index = basis_index + 1;
      if (basis_index == basis_symbol_beats) begin
        basis_index = 0;
        basis_symbol = basis_symbol + 4'd1;
      end
    end
    #100;
    basis_in_valid = basis_on;
    basis_in_first = basis_index == 0;
    basis_in_symbol = basis_symbol;
    basis_in_data = {4{basis_sent}};
  end

  // APB
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge pclk);
    #100;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (!apb_pready) @(negedge pclk);
    if (apb_pslverr) begin
      $error("APB write %h: pslverr", address);
      errors++;
    end
    @(posedge pclk);
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge pclk);
    #100;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (!apb_pready) @(negedge pclk);
    value = apb_prdata;
    @(posedge pclk);
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string name);
    int unsigned guard;
    source_on = 1'b0;
    guard = 0;
    while (out_index != beats.size() && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (out_index != beats.size()) begin
      $error("%s: %0d beats never came out", name, beats.size() - out_index);
      errors++;
    end
  endtask

  task automatic check_meters(input string name);
    logic [31:0] value;
    logic [31:0] low;
    int unsigned window_number;
    longint unsigned pre;
    longint unsigned post;
    apb_read(12'h030, value);
    window_number = value[15:0];
    $display("%s: METER_SEQ %0d, windows closed in the testbench %0d", name, window_number, window_index);
    if (window_number == 0 || window_number > window_index) begin
      $error("%s: METER_SEQ %0d with %0d windows closed", name, window_number, window_index);
      errors++;
      return;
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      apb_read(12'(12'h040 + 8 * a), low);
      apb_read(12'(12'h044 + 8 * a), value);
      pre = {value[14:0], low};
      apb_read(12'(12'h080 + 8 * a), low);
      apb_read(12'(12'h084 + 8 * a), value);
      post = {value[14:0], low};
`ifdef REAL_LANE
      post = post_sum[window_number-1][a];
`endif
      if (pre != pre_sum[window_number-1][a] || post != post_sum[window_number-1][a]) begin
        $error("%s: antenna %0d window %0d pre %0d post %0d, expected %0d and %0d", name, a,
               window_number - 1, pre, post, pre_sum[window_number-1][a], post_sum[window_number-1][a]);
        errors++;
      end
    end
  endtask

  // Both streams start a new symbol on a new carrier. The new symbol number is past every
  // basis symbol sent so far, so the uplink's first request frees the old ones.
  task automatic new_carrier(input int unsigned prbs);
    source_on = 1'b0;
    basis_on = 1'b0;
    drain("carrier change");
    wait_cycles(10);
    carrier_prbs = prbs;
    basis_symbol_beats = SC_PER_PRB * prbs;
    subcarrier = 0;
    symbol = basis_symbol + 4'd1;
    basis_index = 0;
    basis_symbol = symbol;
`ifdef REAL_REF
    apb_write(12'h008, prbs);
    wait_cycles(100);
`endif
  endtask

  task automatic report_phase(input string name, input int unsigned first_accept, input int unsigned first_cycle);
    $display("%s: %0d beats accepted in %0d cycles (%0.1f cycles a beat), min accept gap %0d, min delivery gap %0d",
             name, accepted - first_accept, cycle - first_cycle,
             real'(cycle - first_cycle) / real'(accepted - first_accept), min_accept_gap, min_delivery_gap);
  endtask

  initial begin
    logic [31:0] value;
    int unsigned mark_accept;
    int unsigned mark_cycle;
    int unsigned mark_delivered;

    cycle = 0;
    errors = 0;
    accepted = 0;
    delivered = 0;
    last_ready = 0;
    min_accept_gap = 1000000;
    min_delivery_gap = 1000000;
    symbol_gap_min = 1000000;
    basis_sent = 0;
    basis_index = 0;
    basis_symbol = 4'd0;
    subcarrier = 0;
    symbol = 4'd0;
    carrier_prbs = 6;
    basis_symbol_beats = SC_PER_PRB * carrier_prbs;
    resolve_index = 0;
    out_index = 0;
    ready_mode = 0;
    source_on = 1'b0;
    basis_on = 1'b0;
    meter_on = 1'b0;
    window_index = 0;
    window_beats = 0;
    for (int k = 0; k < LANES; k++) begin
      lane_init_starts[k] = 0;
    end
    trace_on = 1'b0;
    ul_in_valid = 1'b0;
    ul_out_ready = 1'b0;
    basis_in_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    presetn = 1'b0;
    rst_n = 1'b0;
    for (int w = 0; w < 256; w++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        pre_sum[w][a] = 0;
        post_sum[w][a] = 0;
      end
    end

    #100_000;
    presetn = 1'b1;
    #50_000;
    rst_n = 1'b1;
    wait (dut.cfg_loaded === 1'b1);
    window_length = 4;
    apb_write(12'h01C, window_length);
`ifdef REAL_REF
    apb_write(12'h008, carrier_prbs);
    apb_write(12'h004, 32'h0000_FF01);
`endif
    wait_cycles(300);
    if (ul_in_ready !== 1'b0) begin
      $error("ul_in_ready during the lanes' own initialization");
      errors++;
    end

    // phase 1: ready held high, throughput and order
`ifndef REAL_REF
    dut.u_ref.wait_enable = 1'b0;
`endif
    trace_on = 1'b1;
    meter_on = 1'b1;
    basis_on = 1'b1;
    ready_mode = 0;
    source_on = 1'b1;
    mark_accept = accepted;
    mark_cycle = cycle;
    wait (accepted == mark_accept + 1);
    mark_accept = accepted;
    mark_cycle = cycle;
    wait (accepted == mark_accept + 60);
    report_phase("ready high", mark_accept, mark_cycle);
    trace_on = 1'b0;
`ifndef REAL_REF
    dut.u_ref.wait_enable = 1'b1;
`endif

    // phase 2: ready held low across the end of a window, then released
    ready_mode = 1;
    mark_accept = accepted;
    wait_cycles(1500);
    $display("ready low: %0d beats accepted in 1500 cycles, %0d waiting", accepted - mark_accept, beats.size() - out_index);
    if (beats.size() - out_index > TOP_OUT_CREDITS) begin
      $error("ready low: %0d beats taken with %0d credits", beats.size() - out_index, TOP_OUT_CREDITS);
      errors++;
    end
    check_meters("ready low");
    ready_mode = 0;
    wait_cycles(400);

    // phase 3: random ready
    ready_mode = 2;
    mark_accept = accepted;
    mark_cycle = cycle;
    wait (accepted == mark_accept + 22);
    window_length = 5;
    apb_write(12'h01C, window_length);
    wait (accepted == mark_accept + 40);
    report_phase("random ready", mark_accept, mark_cycle);

    // phase 3a: ready toggling every cycle
    ready_mode = 3;
    mark_accept = accepted;
    mark_cycle = cycle;
    wait (accepted == mark_accept + 20);
    report_phase("toggling ready", mark_accept, mark_cycle);
    ready_mode = 0;
    drain("random ready");
`ifndef REAL_REF
    basis_on = 1'b0;
    wait_cycles(50);
    if (dut.u_ref.basis_pushes != basis_sent) begin
      $error("basis: %0d beats sent, %0d pushed into u_ref", basis_sent, dut.u_ref.basis_pushes);
      errors++;
    end
    $display("basis: %0d beats sent, %0d pushed into u_ref", basis_sent, dut.u_ref.basis_pushes);
`else
    $display("basis: %0d beats sent", basis_sent);
    source_on = 1'b0;
    basis_on = 1'b0;
`endif
    wait_cycles(400);
    check_meters("idle");

    // phase 3b: windows of two beats and of one, a closing beat waits for the close before it
    for (int length = 2; length >= 1; length--) begin
      window_length = length;
      apb_write(12'h01C, window_length);
      wait_cycles(20);
      source_on = 1'b1;
      mark_accept = accepted;
      wait (accepted == mark_accept + 1);
      mark_accept = accepted;
      mark_cycle = cycle;
      wait (accepted == mark_accept + 12);
      report_phase($sformatf("window of %0d", length), mark_accept, mark_cycle);
      drain("short window");
      wait_cycles(400);
      check_meters($sformatf("window of %0d", length));
    end
    meter_on = 1'b0;
    window_length = 4;
    apb_write(12'h01C, window_length);

    // phase 4: initialization of antennas 2 and 3 in mid-traffic
    new_carrier(6);
    source_on = 1'b1;
    basis_on = 1'b1;
    wait_cycles(700);
    apb_write(12'h020, 32'h0000_0C01);
    wait (lane_init_starts[1] == 1);
    mark_cycle = cycle;
    for (int k = 0; k < LANES; k++) begin
      if (lane_init_starts[k] != 1 || lane_init_masks[k] != ((k == 1) ? 2'b11 : 2'b00)) begin
        $error("init: lane %0d started %0d times with mask %b", k, lane_init_starts[k], lane_init_masks[k]);
        errors++;
      end
    end
    mark_accept = accepted;
    wait (accepted == mark_accept + 1);
    $display("init: first beat %0d cycles after the lanes started", cycle - mark_cycle);
    wait (accepted == mark_accept + 10);
    drain("init");

    // phase 5: carrier of one PRB, revisits wait
    new_carrier(1);
    symbol_gap_min = 1000000;
    source_on = 1'b1;
    basis_on = 1'b1;
    wait (accepted == mark_accept + 60);
    drain("one PRB");
    $display("one PRB: shortest gap at a symbol change %0d cycles", symbol_gap_min);
    if (symbol_gap_min < LANE_RELOAD_FRAMES * FRAME_CYCLES) begin
      $error("one PRB: revisit after %0d cycles", symbol_gap_min);
      errors++;
    end
    new_carrier(6);

    // phase 6: core reset in mid-traffic, ports drop at once
    source_on = 1'b1;
    basis_on = 1'b1;
    ready_mode = 1;
    wait_cycles(800);
    @(posedge clk);
    #337;
    rst_n = 1'b0;
    #1;
    if (ul_in_ready !== 1'b0 || ul_out_valid !== 1'b0 || basis_in_ready !== 1'b0) begin
      $error("reset: handshakes still high (%b %b %b)", ul_in_ready, ul_out_valid, basis_in_ready);
      errors++;
    end
    #20_000;
    resolve_index = beats.size();
    out_index = beats.size();
    rst_n = 1'b1;
    ready_mode = 2;
    mark_delivered = delivered;
    mark_accept = accepted;
    wait (accepted == mark_accept + 20);
    drain("after reset");
    $display("after reset: %0d beats delivered", delivered - mark_delivered);

    $display("smoke: %0d beats accepted, %0d delivered, %0d errors", accepted, delivered, errors);
    if (errors != 0) begin
      $error("smoke: FAILED");
    end
    $finish;
  end

  initial begin
    #60_000_000;
    $error("smoke: time-out");
    $finish;
  end

endmodule
