`timescale 1ns/1ps
// Top-level testbench of pimc_top. Each run plays vector cases from the
// reference model through the ports, with the neighbors' timing, resets and
// register traffic that the run's +test selects, and compares every output
// beat, meter snapshot and status word with the case. The port rules are
// checked throughout by pimc_tb_monitor.
module pimc_tb;
  import pimc_pkg::*;
  import pimc_tb_pkg::*;

  // ports
  logic         basis_in_valid = 1'b0;
  logic         basis_in_ready;
  logic         basis_in_first = 1'b0;
  logic [3:0]   basis_in_symbol = '0;
  logic [127:0] basis_in_data = '0;

  logic         ul_in_valid = 1'b0;
  logic         ul_in_ready;
  logic [255:0] ul_in_data = '0;
  logic [3:0]   ul_in_symbol = '0;
  logic [6:0]   ul_in_prb = '0;

  logic         ul_out_valid;
  logic         ul_out_ready = 1'b0;
  logic [255:0] ul_out_data;
  logic [3:0]   ul_out_symbol;
  logic [6:0]   ul_out_prb;
  logic         core_clk_out;

  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         ref_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  pimc_top dut (.*);

  // run state
  string  test_name = "workload";
  int     seed = 1;
  int     bench_errors = 0;
  int     monitor_errors;
  logic   lock_lost = 1'b0;
  bit     pll_seen = 1'b0;
  logic   released = 1'b0;
  logic   apb_released = 1'b0;
  logic   throughput_window = 1'b0;

  pimc_tb_monitor u_monitor (
    .core_clk          (core_clk_out),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .lock_lost         (lock_lost),
    .released          (released),
    .apb_released      (apb_released),
    .throughput_window (throughput_window),
    .basis_in_valid    (basis_in_valid),
    .basis_in_ready    (basis_in_ready),
    .basis_in_first    (basis_in_first),
    .basis_in_symbol   (basis_in_symbol),
    .basis_in_data     (basis_in_data),
    .ul_in_valid       (ul_in_valid),
    .ul_in_ready       (ul_in_ready),
    .ul_in_data        (ul_in_data),
    .ul_in_symbol      (ul_in_symbol),
    .ul_in_prb         (ul_in_prb),
    .ul_out_valid      (ul_out_valid),
    .ul_out_ready      (ul_out_ready),
    .ul_out_data       (ul_out_data),
    .ul_out_symbol     (ul_out_symbol),
    .ul_out_prb        (ul_out_prb),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .errors            (monitor_errors)
  );

  function automatic void fail(string message);
    bench_errors++;
    $display("BENCH FAIL %0t %s: %s", $realtime, test_name, message);
    if (bench_errors + monitor_errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0t %s: %s", $realtime, test_name, message);
  endfunction

  // random draws, one generator for each process
  logic [31:0] rng_test = 32'h1;
  logic [31:0] rng_basis = 32'h2;
  logic [31:0] rng_ul = 32'h3;
  logic [31:0] rng_sink = 32'h4;
  logic [31:0] rng_apb = 32'h5;

  function automatic int draw(inout logic [31:0] state, input int low, input int high);
    logic [31:0] value;
    value = xorshift(state);
    return low + int'(value % (high - low + 1));
  endfunction

  // The drive delay after a core edge, 60 to 340 ps and so within the ports'
  // input budget, is drawn once a cycle and shared by the three core-side
  // processes. Every separate time step costs an evaluation of the design.
  function automatic realtime core_drive_delay();
    logic [31:0] state;
    state = 32'(longint'($realtime * 1000.0)) * 32'h9E3779B1 ^ 32'(seed) * 32'h85EBCA77 ^ 32'hC2B2AE3D;
    state = state == 0 ? 32'h1 : state;
    return draw(state, 60, 340) * 1ps;
  endfunction

  // clocks
  real ref_period_ns = 10.0;
  bit  ref_running = 1'b1;

  initial begin
    forever begin
      #(ref_period_ns / 2.0);
      if (ref_running || ref_clk)
        ref_clk = ~ref_clk;
    end
  end

  // A low phase of pclk can be stretched once by whole nanoseconds, which
  // moves every later pclk edge against the core clock. The meter window
  // sweep uses it, because the 48 ns frame is six pclk periods and an APB
  // access otherwise always ends in the same frame cycles.
  int      pclk_stretch_ns = 0;
  realtime last_pclk_rise = 0.0;

  initial begin
    forever begin
      #4ns pclk = 1'b1;
      last_pclk_rise = $realtime;
      #4ns pclk = 1'b0;
      if (pclk_stretch_ns > 0) begin
        #(pclk_stretch_ns * 1ns);
        pclk_stretch_ns = 0;
      end
    end
  end

  always #5ns test_clk = ~test_clk;

  realtime last_ref_rise = 0.0;
  always @(posedge ref_clk)
    last_ref_rise = $realtime;

  // core cycle count
  longint  core_cycle = 0;
  realtime core_edge_time = 0.0;
  always @(posedge core_clk_out) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  // values at each edge
  logic [1:0] basis_edge;
  logic [1:0] ul_in_edge;
  logic [UL_OUT_BITS:0] ul_out_edge;
  logic [34:0] apb_edge;

  pimc_tb_edge_sample #(.WIDTH(2)) u_basis_sample (
    .clk (core_clk_out),
    .d   ({basis_in_valid, basis_in_ready}),
    .q   (basis_edge)
  );

  pimc_tb_edge_sample #(.WIDTH(2)) u_ul_in_sample (
    .clk (core_clk_out),
    .d   ({ul_in_valid, ul_in_ready}),
    .q   (ul_in_edge)
  );

  pimc_tb_edge_sample #(.WIDTH(UL_OUT_BITS + 1)) u_ul_out_sample (
    .clk (core_clk_out),
    .d   ({ul_out_valid, ul_out_ready, ul_out_symbol, ul_out_prb, ul_out_data}),
    .q   (ul_out_edge)
  );

  pimc_tb_edge_sample #(.WIDTH(35)) u_apb_sample (
    .clk (pclk),
    .d   ({apb_psel & apb_penable, apb_pready, apb_prdata, apb_pslverr}),
    .q   (apb_edge)
  );

  //--------------------------------------------------------------------------
  // vector case
  //--------------------------------------------------------------------------

  string                    case_name = "";
  string                    case_root = "tests/cases";
  logic [31:0]              case_counts [0:4];
  logic [CONFIG_BITS-1:0]   config_mem [0:MAX_CONFIG-1];
  logic [BASIS_BITS-1:0]    basis_mem [0:MAX_BASIS-1];
  logic [UL_IN_BITS-1:0]    ul_mem [0:MAX_UL-1];
  logic [UL_OUT_BITS-1:0]   out_mem [0:MAX_OUT-1];
  logic [SNAPSHOT_BITS-1:0] meter_mem [0:MAX_METERS-1];
  int n_config = 0;
  int n_basis = 0;
  int n_ul = 0;
  int n_out = 0;
  int n_meters = 0;

  // meter snapshots read so far
  bit                       meter_poll_on = 1'b0;
  bit                       meter_abort = 1'b0;
  int                       meter_next = 0;
  logic [SNAPSHOT_BITS-1:0] meter_last;
  bit                       meter_last_valid = 1'b0;
  bit                       meter_cut = 1'b0;
  bit                       meter_polling = 1'b0;

  // A file shorter or longer than counts.hex says leaves a marker that no
  // legal word holds (all ones sets a bit that the format keeps at 0).
  task automatic load_file(string file, int count, int limit, int kind);
    if (count == 0)
      return;
    if (count > limit) begin
      fail($sformatf("%s holds %0d words, the bench takes %0d", file, count, limit));
      return;
    end
    case (kind)
      0: begin
        config_mem[count - 1] = '1;
        if (count < limit) config_mem[count] = '1;
        $readmemh(file, config_mem);
        if (config_mem[count - 1] === '1) fail({file, " is shorter than counts.hex says"});
        if (count < limit && config_mem[count] !== '1) fail({file, " is longer than counts.hex says"});
      end
      1: begin
        basis_mem[count - 1] = '1;
        if (count < limit) basis_mem[count] = '1;
        $readmemh(file, basis_mem);
        if (basis_mem[count - 1] === '1) fail({file, " is shorter than counts.hex says"});
        if (count < limit && basis_mem[count] !== '1) fail({file, " is longer than counts.hex says"});
      end
      2: begin
        ul_mem[count - 1] = '1;
        if (count < limit) ul_mem[count] = '1;
        $readmemh(file, ul_mem);
        if (ul_mem[count - 1] === '1) fail({file, " is shorter than counts.hex says"});
        if (count < limit && ul_mem[count] !== '1) fail({file, " is longer than counts.hex says"});
      end
      3: begin
        out_mem[count - 1] = '1;
        if (count < limit) out_mem[count] = '1;
        $readmemh(file, out_mem);
        if (out_mem[count - 1] === '1) fail({file, " is shorter than counts.hex says"});
        if (count < limit && out_mem[count] !== '1) fail({file, " is longer than counts.hex says"});
      end
      default: begin
        meter_mem[count - 1] = '1;
        if (count < limit) meter_mem[count] = '1;
        $readmemh(file, meter_mem);
        if (meter_mem[count - 1] === '1) fail({file, " is shorter than counts.hex says"});
        if (count < limit && meter_mem[count] !== '1) fail({file, " is longer than counts.hex says"});
      end
    endcase
  endtask

  // +case=NAME puts one case in place of every case of the test, to debug
  string case_override = "";


  task automatic load_case(string name);
    string folder;
    if (case_override != "")
      name = case_override;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    for (int i = 0; i < 5; i++)
      case_counts[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "counts.hex"}, case_counts);
    for (int i = 0; i < 5; i++) begin
      if ($isunknown(case_counts[i]) || case_counts[i] == 32'hFFFF_FFFF) begin
        fail({"case ", name, ": counts.hex is missing or short"});
        $display("BENCH FAIL cannot run without the case");
        $finish;
      end
    end
    n_config = case_counts[0];
    n_basis = case_counts[1];
    n_ul = case_counts[2];
    n_out = case_counts[3];
    n_meters = case_counts[4];
    load_file({folder, "config.hex"}, n_config, MAX_CONFIG, 0);
    load_file({folder, "basis.hex"}, n_basis, MAX_BASIS, 1);
    load_file({folder, "ul_in.hex"}, n_ul, MAX_UL, 2);
    load_file({folder, "ul_out.hex"}, n_out, MAX_OUT, 3);
    load_file({folder, "meters.hex"}, n_meters, MAX_METERS, 4);
    note($sformatf("case %s: %0d writes, %0d basis, %0d uplink, %0d output beats, %0d snapshots",
                   name, n_config, n_basis, n_ul, n_out, n_meters));
  endtask

  function automatic int ul_basis_min(int index);
    return int'(ul_mem[index][299:284]);
  endfunction

  function automatic int ul_basis_max(int index);
    return int'(ul_mem[index][283:268]);
  endfunction

  // the case's last write of a register, else its reset value
  function automatic logic [31:0] case_register_from(logic [11:0] addr, int writes);
    logic [31:0] value;
    value = reg_reset_value(addr, TOP_P0_DEFAULT);
    for (int i = 0; i < writes; i++)
      if (config_mem[i][43:32] == addr && reg_value_legal(addr, config_mem[i][31:0]))
        value = config_mem[i][31:0] & reg_field_mask(addr);
    return value;
  endfunction

  function automatic logic [31:0] case_register(logic [11:0] addr);
    return case_register_from(addr, n_config);
  endfunction

  //--------------------------------------------------------------------------
  // stream sources and sink
  //--------------------------------------------------------------------------

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW_AT_WINDOW = 3;

  bit     streams_on = 1'b0;
  bit     core_held = 1'b1;
  int     ul_hold_at = -1;
  int     ul_spacing = 0;
  int     basis_gap = 0;
  int     ready_mode = READY_HIGH;
  int     ready_low_from = -1;
  int     ready_low_cycles = 0;

  int     basis_next = 0;
  int     ul_next = 0;
  int     out_next = 0;
  int     restarts = 0;
  bit     outputs_checked = 1'b1;
  int     unchecked_beats = 0;
  longint basis_take_cycle [0:MAX_BASIS-1];
  longint ul_take_cycle [0:MAX_UL-1];
  longint ul_offer_cycle = 0;
  longint basis_free_cycle = 0;
  longint ul_free_cycle = 0;
  longint out_cycle [0:MAX_OUT-1];
  logic [255:0] out_seen [0:MAX_OUT-1];
  realtime last_progress_time = 0.0;

  function automatic bit basis_allowed(int index);
    int bound;
    if (index >= n_basis)
      return 0;
    bound = (ul_next < n_ul) ? ul_basis_max(ul_next) : NO_BOUND;
    return bound == NO_BOUND || index < bound;
  endfunction

  function automatic bit ul_allowed(int index);
    int needed;
    if (index >= n_ul || (ul_hold_at >= 0 && index >= ul_hold_at))
      return 0;
    needed = ul_basis_min(index);
    if (needed > n_basis)
      return 0;
    if (needed > 0) begin
      if (basis_next < needed)
        return 0;
      if (core_cycle - basis_take_cycle[needed - 1] < BASIS_SETTLE_CYCLES)
        return 0;
    end
    return core_cycle >= ul_free_cycle;
  endfunction

  task automatic offer_basis(int index);
    basis_in_valid = 1'b1;
    basis_in_first = basis_mem[index][132];
    basis_in_symbol = basis_mem[index][131:128];
    basis_in_data = basis_mem[index][127:0];
  endtask

  task automatic offer_ul(int index);
    ul_in_valid = 1'b1;
    ul_in_symbol = ul_mem[index][266:263];
    ul_in_prb = ul_mem[index][262:256];
    ul_in_data = ul_mem[index][255:0];
    ul_offer_cycle = core_cycle;
  endtask

  function automatic void progress();
    last_progress_time = $realtime;
  endfunction

  // basis source
  initial begin
    forever begin
      @(posedge core_clk_out);
      #(core_drive_delay());
      if (streams_on && !core_held) begin
        if (basis_edge == 2'b11) begin
          basis_take_cycle[basis_next] = core_cycle;
          basis_next++;
          basis_in_valid = 1'b0;
          basis_free_cycle = core_cycle + (basis_gap > 0 ? draw(rng_basis, 0, basis_gap) : 0);
          progress();
        end
        if (!basis_in_valid && core_cycle >= basis_free_cycle && basis_allowed(basis_next))
          offer_basis(basis_next);
      end
    end
  end

  // uplink source
  initial begin
    forever begin
      @(posedge core_clk_out);
      #(core_drive_delay());
      if (streams_on && !core_held) begin
        if (ul_in_edge == 2'b11) begin
          ul_take_cycle[ul_next] = core_cycle;
          ul_next++;
          if (outputs_checked && ul_next - out_next > TOP_OUT_CREDITS)
            fail($sformatf("%0d uplink beats admitted and not delivered, more than the %0d output credits",
                           ul_next - out_next, TOP_OUT_CREDITS));
          ul_in_valid = 1'b0;
          if (ul_spacing > 0)
            ul_free_cycle = ul_offer_cycle + ul_spacing;
          else if (ul_spacing < 0)
            ul_free_cycle = core_cycle + draw(rng_ul, 0, 2 * FRAME_CYCLES);
          else
            ul_free_cycle = core_cycle;
          progress();
        end
        if (!ul_in_valid && ul_allowed(ul_next))
          offer_ul(ul_next);
      end
    end
  end

  // output sink and scoreboard
  initial begin
    forever begin
      @(posedge core_clk_out);
      #(core_drive_delay());
      if (ul_out_edge[UL_OUT_BITS:UL_OUT_BITS - 1] == 2'b11 && !core_held) begin
        if (!streams_on) begin
          fail("output beat delivered outside a case");
        end else if (!outputs_checked) begin
          unchecked_beats++;
          progress();
        end else if (out_next >= n_out) begin
          fail($sformatf("extra output beat (symbol %0d, PRB %0d) after the %0d expected",
                         ul_out_edge[266:263], ul_out_edge[262:256], n_out));
        end else begin
          if (ul_out_edge[UL_OUT_BITS - 2:0] !== out_mem[out_next]) begin
            fail($sformatf("output beat %0d differs: got symbol %0d PRB %0d data %h, expected symbol %0d PRB %0d data %h",
                           out_next, ul_out_edge[266:263], ul_out_edge[262:256], ul_out_edge[255:0],
                           out_mem[out_next][266:263], out_mem[out_next][262:256], out_mem[out_next][255:0]));
          end
          out_cycle[out_next] = core_cycle;
          out_seen[out_next] = ul_out_edge[255:0];
          out_next++;
          progress();
        end
      end
      case (ready_mode)
        READY_HIGH:
          ul_out_ready = 1'b1;
        READY_TOGGLE:
          ul_out_ready = ~ul_out_ready;
        READY_RANDOM:
          ul_out_ready = draw(rng_sink, 0, 3) != 0 ? ~ul_out_ready : ul_out_ready;
        default: begin
          if (ready_low_from >= 0 && ul_next >= ready_low_from && ready_low_cycles > 0) begin
            ul_out_ready = 1'b0;
            ready_low_cycles--;
          end else begin
            ul_out_ready = 1'b1;
          end
        end
      endcase
    end
  end

  // drops the beats in flight and offers the case again from its first beat
  task automatic restart_streams();
    basis_next = 0;
    ul_next = 0;
    out_next = 0;
    basis_free_cycle = 0;
    ul_free_cycle = 0;
    basis_in_valid = 1'b0;
    ul_in_valid = 1'b0;
    if (basis_allowed(0))
      offer_basis(0);
    if (ul_allowed(0))
      offer_ul(0);
    outputs_checked = 1'b1;
    meter_last_valid = 1'b0;
    meter_abort = 1'b0;
    meter_next = 0;
    restarts++;
  endtask

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  bit          apb_busy = 1'b0;
  bit          apb_aborted = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  bit          apb_request_now = 1'b0;
  int          apb_requests = 0;
  int          apb_served = 0;
  realtime     apb_end_edge = 0.0;
  logic [31:0] apb_response_data = '0;
  logic        apb_response_error = 1'b0;

  // a reset at a set time after the edge that ends the next access
  int          timed_reset_kind = 0;
  real         timed_reset_offset = 0.0;
  realtime     timed_reset_at = 0.0;
  int          timed_reset_requests = 0;
  int          timed_reset_done = 0;
  int          timed_apb_reset_ns = APB_RESET_MIN_NS;

  function automatic realtime apb_drive_delay();
    return draw(rng_apb, 300, 2900) * 1ps;
  endfunction

  // pclk edges since presetn last rose, 0 while it is low
  int apb_release_edges = 1000;

  always @(posedge pclk)
    apb_release_edges = !presetn ? 0 : (apb_release_edges < 1000 ? apb_release_edges + 1 : 1000);

  // The pins are driven by one process, and every caller queues on apb_busy.
  // One copy of the protocol keeps the simulator's build small. With now set,
  // the setup phase is driven at once rather than after the next edge, so
  // that it can fall in the first cycle after a reset.
  //
  // apb_rst_n rises at the second pclk edge after presetn, and apb_pready at
  // the edge after that, so an access in or just after an APB reset ends
  // exactly at the fourth edge after presetn rises. Its wait states follow
  // from the edge that ended its setup phase, counted from that rise.
  initial begin
    int waits;
    int waits_expected;
    forever begin
      wait (apb_requests != apb_served);
      if (!apb_request_now) begin
        @(posedge pclk);
        #(apb_drive_delay());
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_addr;
      apb_pwdata = apb_request_write ? apb_request_wdata : 32'(xorshift(rng_apb));
      @(posedge pclk);
      #(apb_drive_delay());
      waits_expected = apb_release_edges < 3 ? 3 - apb_release_edges : 0;
      apb_penable = 1'b1;
      waits = 0;
      apb_aborted = 1'b0;
      forever begin
        @(posedge pclk);
        #20ps;
        if (!presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if (apb_edge[34:33] == 2'b11) begin
          apb_end_edge = $realtime - 0.020;
          if (timed_reset_kind != 0) begin
            timed_reset_at = apb_end_edge + timed_reset_offset;
            timed_reset_requests++;
          end
          break;
        end
        waits++;
        if (waits > 32) begin
          fail($sformatf("APB access to 0x%03h never ended", apb_request_addr));
          break;
        end
      end
      apb_response_data = apb_edge[32:1];
      apb_response_error = apb_edge[0];
      if (!apb_aborted && waits != waits_expected)
        fail($sformatf("APB access to 0x%03h took %0d wait states, expected %0d",
                       apb_request_addr, waits, waits_expected));
      #(apb_drive_delay());
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_served++;
    end
  end

  initial begin
    forever begin
      wait (timed_reset_requests != timed_reset_done);
      #((timed_reset_at - $realtime) * 1ns);
      if (timed_reset_kind == 1) begin
        assert_core_reset();
        #(CORE_RESET_MIN_NS * 1ns);
        release_core_reset();
      end else begin
        presetn = 1'b0;
        #(timed_apb_reset_ns * 1ns);
        release_apb_reset();
      end
      timed_reset_kind = 0;
      timed_reset_done++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit now = 1'b0);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_now = now;
    apb_requests++;
    wait (apb_served == apb_requests);
    rdata = apb_response_data;
    error = apb_response_error;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, addr, data, rdata, error);
    if (!apb_aborted && error !== expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h: pslverr %b, expected %b", data, addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_access(1'b0, addr, 32'h0, data, error);
    if (!apb_aborted && error !== expect_error)
      fail($sformatf("read of 0x%03h: pslverr %b, expected %b", addr, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, expected, mask));
  endtask

  //--------------------------------------------------------------------------
  // meter snapshots
  //--------------------------------------------------------------------------


  task automatic read_snapshot(output logic [SNAPSHOT_BITS-1:0] snapshot, output bit torn);
    logic [31:0] seq_before;
    logic [31:0] seq_after;
    logic [31:0] low;
    logic [31:0] high;
    apb_read(REG_METER_SEQ, seq_before);
    snapshot = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      if (meter_abort) begin
        torn = 1'b1;
        return;
      end
      apb_read(REG_PRE_BASE + 12'(8 * a), low);
      apb_read(REG_PRE_BASE + 12'(8 * a + 4), high);
      if (high[31:15] !== '0)
        fail($sformatf("METER_PRE_HI(%0d) has reserved bits set: 0x%08h", a, high));
      snapshot[METER_BITS * a +: METER_BITS] = {high[14:0], low};
      apb_read(REG_POST_BASE + 12'(8 * a), low);
      apb_read(REG_POST_BASE + 12'(8 * a + 4), high);
      if (high[31:15] !== '0)
        fail($sformatf("METER_POST_HI(%0d) has reserved bits set: 0x%08h", a, high));
      snapshot[METER_BITS * (ANTENNAS + a) +: METER_BITS] = {high[14:0], low};
    end
    apb_read(REG_METER_SEQ, seq_after);
    if (seq_before[31:16] !== '0)
      fail($sformatf("METER_SEQ has reserved bits set: 0x%08h", seq_before));
    snapshot[SNAPSHOT_BITS - 1 -: 16] = seq_after[15:0];
    torn = seq_before !== seq_after;
  endtask

  function automatic string snapshot_text(logic [SNAPSHOT_BITS-1:0] snapshot);
    string text;
    text = $sformatf("seq %0d", snapshot[SNAPSHOT_BITS - 1 -: 16]);
    for (int a = 0; a < ANTENNAS; a++)
      text = {text, $sformatf(" a%0d %0h/%0h", a, snapshot[METER_BITS * a +: METER_BITS],
                              snapshot[METER_BITS * (ANTENNAS + a) +: METER_BITS])};
    return text;
  endfunction

  // A new reading must be the next expected snapshot. The first reading of
  // a case is the baseline. After a restart the first snapshot can equal the
  // last one read before it, and then no change shows, so the next reading
  // may also match the snapshot after it. All zeros is the cleared state.
  // Between full readings only METER_SEQ is polled, unless the next expected
  // snapshot carries the number last read, as it can after a restart.
  task automatic meter_poll_once();
    logic [SNAPSHOT_BITS-1:0] snapshot;
    logic [31:0] seq;
    bit torn;
    if (meter_last_valid) begin
      apb_read(REG_METER_SEQ, seq);
      if (apb_aborted || seq[15:0] === meter_last[SNAPSHOT_BITS - 1 -: 16]
          && !(meter_next < n_meters && meter_mem[meter_next][SNAPSHOT_BITS - 1 -: 16] === seq[15:0]))
        return;
    end
    read_snapshot(snapshot, torn);
    if (torn || apb_aborted)
      return;
    if (meter_last_valid && snapshot === meter_last)
      return;
    if (meter_last_valid && snapshot !== '0) begin
      if (meter_next < n_meters && snapshot === meter_mem[meter_next]) begin
        note($sformatf("meter snapshot %0d matches (%s)", meter_next, snapshot_text(snapshot)));
        meter_next++;
      end else if (meter_next + 1 < n_meters && meter_mem[meter_next] === meter_last
                   && snapshot === meter_mem[meter_next + 1]) begin
        meter_next += 2;
      end else if (meter_next >= n_meters) begin
        fail({"meter snapshot beyond the case's last: ", snapshot_text(snapshot)});
      end else begin
        fail($sformatf("meter snapshot %0d differs:\n  got      %s\n  expected %s", meter_next,
                       snapshot_text(snapshot), snapshot_text(meter_mem[meter_next])));
        meter_next++;
      end
    end
    meter_last = snapshot;
    meter_last_valid = 1'b1;
  endtask

  function automatic int meter_seen();
    if (meter_next == n_meters - 1 && meter_last_valid && meter_mem[meter_next] === meter_last)
      return n_meters;
    return meter_next;
  endfunction

  // every 500 ns, and at once when a restart asks for a new baseline
  initial begin
    realtime last_poll;
    last_poll = 0.0;
    forever begin
      #100ns;
      if (meter_poll_on && presetn && (!meter_last_valid || $realtime - last_poll >= 500.0)) begin
        meter_polling = 1'b1;
        meter_poll_once();
        meter_polling = 1'b0;
        last_poll = $realtime;
      end
    end
  end

  //--------------------------------------------------------------------------
  // resets and bring-up
  //--------------------------------------------------------------------------

  // moves a reset edge clear of the next core and APB edges
  task automatic off_edge_delay();
    #(draw(rng_test, 150, 700) * 1ps);
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
    apb_released = 1'b1;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_held = 1'b1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_held = lock_lost || !pll_seen;
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int timeout_us, input string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1us;
    forever begin
      apb_read(REG_STATUS, status);
      // The core is first out of reset when the PLL has locked, and the port
      // checks start when the core is first ready.
      if (status[STATUS_PLL_LOCK] === 1'b1 && !pll_seen) begin
        pll_seen = 1'b1;
        core_held = !rst_n || lock_lost;
      end
      if (status[STATUS_CORE_READY] === 1'b1)
        released = 1'b1;
      if (status[bit_index] === value)
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS stays 0x%08h", what, status));
        return;
      end
      #200ns;
    end
  endtask

  task automatic wait_core_ready(input string what);
    wait_status(STATUS_PLL_LOCK, 1'b1, 20, {what, ", PLL lock"});
    wait_status(STATUS_CORE_READY, 1'b1, 20, {what, ", core ready"});
    wait_status(STATUS_INIT_BUSY, 1'b0, 20, {what, ", initialization"});
  endtask

  // both resets from power-up or between cases
  task automatic full_reset();
    streams_on = 1'b0;
    meter_poll_on = 1'b0;
    while (apb_busy)
      @(posedge pclk);
    off_edge_delay();
    presetn = 1'b0;
    assert_core_reset();
    basis_in_valid = 1'b0;
    ul_in_valid = 1'b0;
    #100ns;
    off_edge_delay();
    release_apb_reset();
    #(draw(rng_test, 0, 40) * 1ns);
    off_edge_delay();
    release_core_reset();
  endtask

  //--------------------------------------------------------------------------
  // register checks
  //--------------------------------------------------------------------------

  logic [31:0] written [0:63];

  task automatic reset_shadow();
    for (int i = 0; i < 64; i++)
      written[i] = reg_reset_value(12'(4 * i), TOP_P0_DEFAULT);
  endtask

  task automatic check_reset_values(input string what);
    logic [11:0] addr;
    for (int i = 0; i <= REG_PLL_CFG / 4; i++) begin
      addr = 12'(4 * i);
      if (addr == REG_STATUS || !reg_mapped(addr))
        continue;
      apb_expect(addr, reg_reset_value(addr, TOP_P0_DEFAULT), addr == REG_INIT ? 32'h7FFF_FFFF : 32'hFFFF_FFFF,
                 {what, ", reset value"});
    end
  endtask

  task automatic check_written(input string what);
    logic [11:0] addr;
    for (int i = 0; i <= REG_PLL_CFG / 4; i++) begin
      addr = 12'(4 * i);
      if (!reg_writable(addr) || addr == REG_INIT)
        continue;
      apb_expect(addr, written[i] & reg_field_mask(addr), 32'hFFFF_FFFF, {what, ", read back"});
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    bit legal;
    legal = reg_mapped(addr) && reg_writable(addr) && reg_value_legal(addr, data);
    apb_write(addr, data, !legal);
    if (legal && addr != REG_INIT)
      written[addr / 4] = data & reg_field_mask(addr);
  endtask

  // A start of INIT is refused while an initialization is busy, as the one
  // after every core reset is, so the bench waits for it first.
  task automatic apply_config();
    reset_shadow();
    for (int i = 0; i < n_config; i++) begin
      if (config_mem[i][43:32] == REG_INIT && config_mem[i][0])
        wait_status(STATUS_INIT_BUSY, 1'b0, 20, "before INIT in the configuration");
      write_register(config_mem[i][43:32], config_mem[i][31:0]);
    end
    check_written("after the case's configuration");
  endtask

  //--------------------------------------------------------------------------
  // one case
  //--------------------------------------------------------------------------

  typedef struct {
    int ul_spacing;
    int basis_gap;
    int ready_mode;
    int start_delay;
    bit measure;
    bit minimum_resets;
  } case_options_t;

  function automatic case_options_t default_options();
    case_options_t options;
    options.ul_spacing = 0;
    options.basis_gap = 0;
    options.ready_mode = READY_HIGH;
    options.start_delay = -1;
    options.measure = 1'b0;
    options.minimum_resets = 1'b0;
    return options;
  endfunction

  // Both resets together at their minimum lengths, then each reset alone at
  // its minimum length in every cycle of a crossing that it can cut: the
  // configuration and INIT requests into the core, and the PLL configuration
  // into the reference domain. The case's own GATE write is the one that
  // crosses, so the case's outputs show whether the core took its value.
  task automatic minimum_reset_bring_up();
    logic [31:0] gate;
    logic [31:0] status;
    while (apb_busy)
      @(posedge pclk);
    off_edge_delay();
    presetn = 1'b0;
    assert_core_reset();
    basis_in_valid = 1'b0;
    ul_in_valid = 1'b0;
    #(CORE_RESET_MIN_NS * 1ns);
    release_core_reset();
    #((APB_RESET_MIN_NS - CORE_RESET_MIN_NS) * 1ns);
    release_apb_reset();
    wait_status(STATUS_PLL_LOCK, 1'b1, 20, "after both resets at their minimum, PLL lock");
    check_reset_values("after both resets at their minimum");
    apply_config();
    wait_core_ready("after both resets at their minimum");
    gate = case_register(REG_GATE);

    // core reset in each core cycle of a configuration transfer
    for (int k = 0; k < 16; k++) begin
      timed_reset_kind = 1;
      timed_reset_offset = k + draw(rng_test, 100, 900) * 0.001;
      write_register(REG_GATE, gate ^ 32'(k % 2 == 0 ? 32'h10 : 32'h0));
      wait (timed_reset_done == timed_reset_requests);
      wait_core_ready($sformatf("core reset %0d cycles into a configuration transfer", k));
    end
    check_written("after core resets in configuration transfers");

    // core reset in each core cycle of an INIT request
    for (int k = 0; k < 8; k++) begin
      timed_reset_kind = 1;
      timed_reset_offset = k + draw(rng_test, 100, 900) * 0.001;
      write_register(REG_INIT, {16'h0, 8'(1 << k), 8'h01});
      wait (timed_reset_done == timed_reset_requests);
      wait_core_ready($sformatf("core reset %0d cycles into an INIT request", k));
    end

    // APB reset in each pclk cycle of a configuration and a PLL transfer
    for (int k = 0; k < 6; k++) begin
      timed_reset_kind = 2;
      timed_reset_offset = 8 * (k % 3) + draw(rng_test, 100, 7900) * 0.001;
      if (k < 3)
        write_register(REG_GATE, gate ^ 32'h10);
      else
        write_register(REG_PLL_CFG, 32'h0000_0015);
      wait (timed_reset_done == timed_reset_requests);
      reset_shadow();
      apb_read(REG_STATUS, status);
      if (status[STATUS_PLL_LOCK] !== 1'b1)
        fail($sformatf("STATUS 0x%08h: PLL lock lost over an APB reset %0d cycles into a transfer", status, k % 3));
      check_reset_values($sformatf("APB reset %0d cycles into a transfer", k % 3));
      apply_config();
      wait_core_ready($sformatf("APB reset %0d cycles into a transfer", k % 3));
    end

    // the case starts from a core reset, as the model's does
    timed_reset_kind = 1;
    timed_reset_offset = draw(rng_test, 0, 12) + 0.5;
    write_register(REG_GATE, gate);
    wait (timed_reset_done == timed_reset_requests);
    check_written("before the case");
  endtask

  task automatic start_case(input string name, input case_options_t options);
    logic [31:0] status;
    load_case(name);
    if (options.minimum_resets) begin
      minimum_reset_bring_up();
    end else begin
      full_reset();
      wait_status(STATUS_PLL_LOCK, 1'b1, 20, "bring-up, PLL lock");
      apply_config();
    end
    wait_core_ready("after configuration");
    apb_read(REG_STATUS, status);
    if (status[STATUS_ARMED] !== 1'b0)
      fail($sformatf("STATUS 0x%08h shows the stream armed before any traffic", status));
    ul_spacing = options.ul_spacing;
    basis_gap = options.basis_gap;
    ready_mode = options.ready_mode;
    if (ready_mode == READY_LOW_AT_WINDOW) begin
      ready_low_from = int'(case_register(REG_METER)) - 2;
      ready_low_cycles = 10 * FRAME_CYCLES;
    end
    meter_last_valid = 1'b0;
    meter_next = 0;
    if (n_meters > 0)
      meter_poll_once();
    meter_poll_on = n_meters > 0;
    repeat (options.start_delay >= 0 ? options.start_delay : draw(rng_test, 0, 3 * FRAME_CYCLES))
      @(posedge core_clk_out);
    off_edge_delay();
    restarts = 0;
    unchecked_beats = 0;
    basis_next = 0;
    ul_next = 0;
    out_next = 0;
    basis_free_cycle = 0;
    ul_free_cycle = 0;
    progress();
    streams_on = 1'b1;
  endtask

  // waits for the last output beat, then for any beat too many
  task automatic finish_case(input bit measure = 1'b0);
    logic [SNAPSHOT_BITS-1:0] snapshot;
    bit armed;
    bit torn;
    longint cycles;
    int first;
    real per_beat;
    logic [31:0] status;
    wait (out_next >= n_out);
    repeat (4 * FRAME_CYCLES + LANE_OUT_LATENCY)
      @(posedge core_clk_out);
    if (n_meters > 0 && !meter_cut) begin
      #200ns;
      meter_poll_on = 1'b0;
      while (apb_busy)
        @(posedge pclk);
      meter_poll_once();
      if (meter_seen() != n_meters)
        fail($sformatf("%0d of %0d meter snapshots seen", meter_seen(), n_meters));
      read_snapshot(snapshot, torn);
      if (!torn && snapshot !== meter_last)
        fail({"meter words changed after the last snapshot: ", snapshot_text(snapshot)});
    end
    apb_read(REG_STATUS, status);
    if (status[2:0] !== 3'b011)
      fail($sformatf("STATUS 0x%08h at the end of the case, expected lock, core ready and no initialization", status));

    // a case whose last symbol was cancelled ends with the stream armed
    armed = 1'b0;
    for (int i = n_out - SC_PER_PRB; i < n_out; i++)
      if (i >= 0 && out_mem[i][255:0] !== ul_mem[i][255:0])
        armed = 1'b1;
    if (armed && outputs_checked && status[STATUS_ARMED] !== 1'b1)
      fail($sformatf("STATUS 0x%08h at the end of a cancelled symbol, expected ARMED", status));
    if (status[31:4] !== '0)
      fail($sformatf("STATUS has reserved bits set: 0x%08h", status));
    if (measure && ready_mode == READY_HIGH && restarts == 0) begin
      for (int i = 1; i < n_out; i++) begin
        if (out_cycle[i] - ul_take_cycle[i] != out_cycle[0] - ul_take_cycle[0]) begin
          fail($sformatf("output beat %0d left %0d cycles after its admission, beat 0 after %0d",
                         i, out_cycle[i] - ul_take_cycle[i], out_cycle[0] - ul_take_cycle[0]));
          break;
        end
      end
      note($sformatf("every output beat left %0d cycles after its admission", out_cycle[0] - ul_take_cycle[0]));
    end
    if (measure && n_ul > 2) begin
      first = n_ul / 8;
      cycles = ul_take_cycle[n_ul - 1] - ul_take_cycle[first];
      per_beat = real'(cycles) / real'(n_ul - 1 - first);
      $display("FIGURE cycles_per_beat %0.2f", per_beat);
      note($sformatf("uplink beats %0d to %0d taken in %0d cycles", first, n_ul - 1, cycles));
    end
    streams_on = 1'b0;
    note($sformatf("case %s done: %0d output beats compared, %0d restarts, %0d beats not compared after an APB reset",
                   case_name, out_next, restarts, unchecked_beats));
  endtask

  //--------------------------------------------------------------------------
  // mid-case events
  //--------------------------------------------------------------------------

  // waits for a cycle in which an uplink or output transfer is pending
  task automatic wait_pending_transfer(input bit output_side);
    forever begin
      @(posedge core_clk_out);
      #30ps;
      if (output_side && ul_out_valid === 1'b1 && ul_out_ready === 1'b1)
        return;
      if (!output_side && ul_in_valid === 1'b1 && ul_in_ready === 1'b1)
        return;
    end
  endtask

  // Core reset in mid-case: asserted inside a cycle whose edge would end a
  // transfer, or at a random point, then the case restarts from its first beat.
  task automatic core_reset_in_case(input int after_beats, input int kind, input realtime length);
    logic [31:0] data;
    logic        error;
    wait (ul_next >= after_beats || out_next >= n_out);
    if (out_next >= n_out) begin
      fail($sformatf("case ended before the core reset at uplink beat %0d", after_beats));
      return;
    end
    meter_poll_on = 1'b0;
    while (apb_busy)
      @(posedge pclk);
    case (kind)
      0: wait_pending_transfer(1'b0);
      1: wait_pending_transfer(1'b1);
      default: begin
        repeat (draw(rng_test, 0, FRAME_CYCLES - 1))
          @(posedge core_clk_out);
      end
    endcase
    #(draw(rng_test, 150, 700) * 1ps);
    note($sformatf("core reset for %0.1f ns after %0d uplink and %0d output beats", length, ul_next, out_next));
    assert_core_reset();
    #(length);
    release_core_reset();
    restart_streams();

    // an access in the first pclk cycle after the reset, of a value already held
    apb_access(1'b1, REG_GATE, written[REG_GATE / 4], data, error, 1'b1);
    if (error !== 1'b0)
      fail("write in the first pclk cycle after a core reset ended with pslverr");
    meter_poll_on = n_meters > 0;
  endtask

  // Loss of lock in mid-case, by stopping ref_clk or by clearing the PLL's
  // enable pin, then relock and a restart of the case.
  task automatic lock_loss_in_case(input int after_beats, input bit by_enable);
    logic [31:0] status;
    wait (ul_next >= after_beats || out_next >= n_out);
    if (out_next >= n_out) begin
      fail($sformatf("case ended before the loss of lock at uplink beat %0d", after_beats));
      return;
    end
    wait_pending_transfer(1'b1);
    #(draw(rng_test, 150, 700) * 1ps);
    if (by_enable) begin
      note($sformatf("PLL enable cleared after %0d uplink and %0d output beats", ul_next, out_next));
      meter_poll_on = 1'b0;
      apb_write(REG_PLL_CFG, written[REG_PLL_CFG / 4] & ~32'h1);
      written[REG_PLL_CFG / 4] &= ~32'h1;
      #(4 * ref_period_ns + 20.0);
    end else begin
      note($sformatf("ref_clk stopped after %0d uplink and %0d output beats", ul_next, out_next));
      ref_running = 1'b0;
      wait (ref_clk == 1'b0);
      #((last_ref_rise + PLL_REF_TIMEOUT_NS + 1.1 - $realtime) * 1ns);
    end
    lock_lost = 1'b1;
    core_held = 1'b1;

    // lock and cfg_loaded reach STATUS through synchronizers of their own
    #(6 * 8ns);
    apb_read(REG_STATUS, status);
    if (status[STATUS_PLL_LOCK] !== 1'b0 || status[STATUS_CORE_READY] !== 1'b0)
      fail($sformatf("STATUS 0x%08h while the PLL is unlocked", status));
    #(draw(rng_test, 100, 400) * 1ns);
    if (by_enable) begin
      apb_write(REG_PLL_CFG, written[REG_PLL_CFG / 4] | 32'h1);
      written[REG_PLL_CFG / 4] |= 32'h1;
    end else begin
      ref_running = 1'b1;
    end
    lock_lost = 1'b0;
    core_held = !rst_n;
    restart_streams();
    meter_poll_on = n_meters > 0;
  endtask

  // APB reset in mid-case, asserted in the access phase of a meter read and
  // held for the given ns (0 for a random length). The core runs on with its
  // copy while the APB side is in reset, so its outputs are still compared.
  // After release the first access starts in the first pclk cycle, every
  // register must read its reset value, and the reset values then reach the
  // core. So the outputs are not compared until a core reset has restarted
  // the case with the configuration written again.
  //
  // With both set, rst_n falls with presetn and is held for its own minimum.
  // The streams stop at once, and the case restarts only when the written
  // configuration has been loaded, which is the state that the case assumes.
  task automatic apb_reset_in_case(input int after_beats, input int length_ns, input bit both);
    logic [31:0] data;
    logic        error;
    realtime     length;
    wait (ul_next >= after_beats || out_next >= n_out);
    if (out_next >= n_out) begin
      fail($sformatf("case ended before the APB reset at uplink beat %0d", after_beats));
      return;
    end
    length = (length_ns > 0 ? length_ns : draw(rng_test, APB_RESET_MIN_NS, 400)) * 1ns;
    while (!(apb_psel && apb_penable))
      #(draw(rng_test, 100, 900) * 1ps);
    #(draw(rng_test, 100, 3000) * 1ps);
    if (both)
      note($sformatf("APB and core resets for %0.1f and %0d ns after %0d uplink and %0d output beats",
                     length, CORE_RESET_MIN_NS, ul_next, out_next));
    else
      note($sformatf("APB reset for %0.1f ns after %0d uplink and %0d output beats", length, ul_next, out_next));
    meter_poll_on = 1'b0;
    meter_abort = 1'b1;
    presetn = 1'b0;
    if (both) begin
      assert_core_reset();
      streams_on = 1'b0;
      basis_in_valid = 1'b0;
      ul_in_valid = 1'b0;
      #(CORE_RESET_MIN_NS * 1ns);
      release_core_reset();
      #(length - CORE_RESET_MIN_NS * 1ns);
    end else begin
      #(length);
    end
    release_apb_reset();
    apb_access(1'b0, REG_ID, 32'h0, data, error, 1'b1);
    if (data !== ID_VALUE || error !== 1'b0)
      fail($sformatf("first read after the APB reset: ID 0x%08h, pslverr %b", data, error));
    outputs_checked = 1'b0;
    check_reset_values("after the APB reset");
    apb_expect(REG_METER_SEQ, 32'h0, 32'hFFFF_FFFF, "METER_SEQ after the APB reset");
    for (int i = 0; i < 2 * ANTENNAS; i++)
      apb_expect(REG_PRE_BASE + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "meter shadows after the APB reset");
    if (!both)
      write_then_apb_reset();
    apply_config();
    if (both) begin
      wait_core_ready("after both resets");
      restart_streams();
      streams_on = 1'b1;
    end else begin
      off_edge_delay();
      assert_core_reset();
      #(draw(rng_test, CORE_RESET_MIN_NS, 100) * 1ns);
      release_core_reset();
      restart_streams();
    end
    meter_poll_on = n_meters > 0;
  endtask

  // A configuration write followed by presetn in the next pclk cycle, with the
  // last transfer acknowledged. No transfer starts in reset, so the core keeps
  // its copy, as the held words do. A core that took the METER_WINDOW of 1
  // would hold admission after every beat until that beat's window closed, so
  // beats taken exactly one frame apart in the reset show that it did not.
  task automatic write_then_apb_reset();
    longint reset_cycle;
    bit     paced;
    #200ns;
    timed_reset_kind = 2;
    timed_reset_offset = draw(rng_test, 200, 900) * 0.001;
    timed_apb_reset_ns = 480;
    note($sformatf("METER written, then APB reset for %0d ns after %0d uplink beats", timed_apb_reset_ns, ul_next));
    apb_write(REG_METER, 32'h1);
    wait (!presetn);
    reset_cycle = core_cycle;
    wait (timed_reset_done == timed_reset_requests);
    timed_apb_reset_ns = APB_RESET_MIN_NS;

    // pairs from one frame into the reset, after any beat decided before it
    paced = 1'b0;
    for (int i = 1; i < ul_next; i++)
      if (ul_take_cycle[i - 1] >= reset_cycle + FRAME_CYCLES && ul_take_cycle[i] - ul_take_cycle[i - 1] == FRAME_CYCLES)
        paced = 1'b1;
    if (!paced)
      fail("no two uplink beats came a frame apart in an APB reset that followed a METER write");
  endtask

  // In the case's last symbol, after its second PRB, a copy of the symbol's
  // first beat is offered. Its entry lies at or before the last one read, so
  // it passes and the stream disarms, and the rest of the symbol passes
  // through as well, since no symbol start follows to arm it again. Meter
  // windows that hold the copy no longer match the case and are not read.
  task automatic went_back_in_case();
    logic [31:0] status;
    int first;
    int copy_at;
    first = n_ul - 1;
    while (first > 0 && ul_mem[first - 1][266:263] == ul_mem[n_ul - 1][266:263])
      first--;
    copy_at = first;
    while (copy_at < n_ul && ul_mem[copy_at][262:256] == ul_mem[first][262:256])
      copy_at++;
    while (copy_at < n_ul && ul_mem[copy_at][262:256] == ul_mem[first + SC_PER_PRB][262:256])
      copy_at++;
    if (copy_at >= n_ul || n_ul >= MAX_UL || ul_next >= copy_at) begin
      fail($sformatf("case %s has no place for a beat that goes back", case_name));
      return;
    end

    for (int i = n_ul; i > copy_at; i--)
      ul_mem[i] = ul_mem[i - 1];
    ul_mem[copy_at] = {ul_mem[copy_at - 1][UL_IN_BITS-1:267], ul_mem[first][266:0]};
    n_ul++;
    for (int i = copy_at; i < n_ul; i++)
      out_mem[i] = {1'b0, ul_mem[i][266:0]};
    n_out = n_ul;

    wait (ul_next > copy_at);
    note($sformatf("uplink beat %0d repeats beat %0d (symbol %0d, PRB %0d)", copy_at, first,
                   ul_mem[first][266:263], ul_mem[first][262:256]));
    meter_poll_on = 1'b0;
    meter_cut = 1'b1;

    wait (out_next >= n_out);
    apb_read(REG_STATUS, status);
    if (status[STATUS_ARMED] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after an uplink beat went back, expected the stream disarmed", status));
  endtask

  // METER written with 1 so that its access ends 20 to 28 ns before the
  // admission decision of a frame, two cycles ahead of the frame's take. The
  // copy reaches the core within 1 pclk and 4 core cycles, and the window
  // control two cycles later, so the beat of that frame closes a window and
  // the next beat waits for its close. A late copy lets the next beat in one
  // frame later. A trial counts only when beats were taken in both frames
  // after the write or the first was taken and the next one not.
  task automatic meter_latency_in_case(input int after_beats, input int trials);
    longint  decision;
    longint  first_take;
    realtime decision_time;
    realtime commit_edge;
    int      taken;
    int      counted;
    wait (ul_next >= after_beats || out_next >= n_out);
    meter_poll_on = 1'b0;
    meter_cut = 1'b1;
    while (apb_busy)
      @(posedge pclk);
    counted = 0;
    for (int trial = 0; trial < trials && out_next < n_out; trial++) begin
      taken = ul_next;
      wait (ul_next > taken || out_next >= n_out);
      decision = ul_take_cycle[ul_next - 1] + 2 * FRAME_CYCLES - 2;
      decision_time = core_edge_time + (decision - core_cycle) * 1ns;

      // pclk rises at 4 ns and every 8 ns after, and an access ends at the
      // third edge after it is asked for
      commit_edge = 4.0 + 8.0 * $floor((decision_time - 20.0 - 4.0) / 8.0);
      #((commit_edge - 23.5 - $realtime) * 1ns);
      apb_write(REG_METER, 32'h1);
      if (apb_end_edge - commit_edge > 0.01 || commit_edge - apb_end_edge > 0.01) begin
        fail($sformatf("METER write ended at %0.3f ns, the bench planned %0.3f ns", apb_end_edge, commit_edge));
        break;
      end

      taken = ul_next;
      wait (core_cycle > decision + 4 * FRAME_CYCLES || out_next >= n_out);
      first_take = -1;
      for (int i = taken; i < ul_next; i++) begin
        if (first_take < 0 && ul_take_cycle[i] > decision && ul_take_cycle[i] <= decision + 4) begin
          first_take = ul_take_cycle[i];
          counted++;
          if (i + 1 < ul_next && ul_take_cycle[i + 1] - first_take == FRAME_CYCLES)
            fail($sformatf("METER written %0.1f ns before a decision: beats %0d and %0d taken a frame apart",
                           decision_time - commit_edge, i, i + 1));
        end
      end
      apb_write(REG_METER, case_register(REG_METER));
      repeat (4 * FRAME_CYCLES)
        @(posedge core_clk_out);
    end
    note($sformatf("METER written before %0d admission decisions", counted));
    if (counted == 0)
      fail("no METER write met a frame whose beat was taken");
  endtask

  // METER_WINDOW changes around an admission decision. In each trial the
  // uplink is held, METER gets the old length, and old + new + 1 beats are
  // offered back to back. The edge that takes the old length's closing beat
  // is A, and the access that writes the new length ends offset cycles after
  // it, one cycle later in each trial. The next beat (B) is decided in the
  // cycle that starts at A + 45 (frame cycle 11) and taken at A + 48, so the
  // new length counts either from B or from the beat after it, and each
  // reading gives every take and every window. A whole snapshot takes 34
  // reads (about 820 ns) and a window of one beat lasts 144 ns, so windows
  // that close while the beats run are sampled a word at a time, and only
  // the last one is read whole, with the uplink held.
  localparam int WINDOW_OFFSET_FIRST = 26;
  localparam int WINDOW_OFFSETS = 12;
  localparam int WINDOW_SETTLE = 160;
  localparam int MAX_WINDOW_SAMPLES = 32;
  localparam int MAX_WINDOWS = 8;

  int                       trial_first;
  int                       trial_last;
  int                       trial_old;
  int                       trial_new;
  logic [15:0]              trial_base;
  logic [SNAPSHOT_BITS-1:0] trial_final;
  logic [SNAPSHOT_BITS-1:0] held_snapshot;
  bit                       held_valid = 1'b0;
  int                       sample_count;
  int                       sample_next_word = 0;
  logic [15:0]              sample_seq [0:MAX_WINDOW_SAMPLES-1];
  int                       sample_word [0:MAX_WINDOW_SAMPLES-1];
  logic [31:0]              sample_value [0:MAX_WINDOW_SAMPLES-1];

  function automatic longint sample_power(logic [31:0] sample);
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    i_part = sample[31:16];
    q_part = sample[15:0];
    return longint'(i_part) * longint'(i_part) + longint'(q_part) * longint'(q_part);
  endfunction

  // pre powers from the beats driven, post powers from the beats delivered
  function automatic logic [SNAPSHOT_BITS-1:0] window_snapshot(int low, int high, logic [15:0] seq);
    logic [SNAPSHOT_BITS-1:0] snapshot;
    longint pre;
    longint post;
    snapshot = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      pre = 0;
      post = 0;
      for (int i = low; i <= high; i++) begin
        pre += sample_power(ul_mem[i][32 * a +: 32]);
        post += sample_power(out_seen[i][32 * a +: 32]);
      end
      snapshot[METER_BITS * a +: METER_BITS] = pre[METER_BITS-1:0];
      snapshot[METER_BITS * (ANTENNAS + a) +: METER_BITS] = post[METER_BITS-1:0];
    end
    snapshot[SNAPSHOT_BITS - 1 -: 16] = seq;
    return snapshot;
  endfunction

  // word w of the meter block at REG_PRE_BASE + 4w
  function automatic logic [31:0] snapshot_word(logic [SNAPSHOT_BITS-1:0] snapshot, int word);
    logic [METER_BITS-1:0] value;
    value = snapshot[METER_BITS * (word / 2) +: METER_BITS];
    return word % 2 == 0 ? value[31:0] : 32'(value[METER_BITS-1:32]);
  endfunction

  function automatic string from_a(longint cycles);
    return cycles < 0 ? $sformatf("A%0d", cycles) : $sformatf("A+%0d", cycles);
  endfunction

  // The trial as the rule gives it when the new length counts from beat
  // change_at on: the first difference from what was seen, or "" if none.
  // Beats are numbered from the trial's first, and takes counted from A.
  function automatic string window_reading_differs(int change_at);
    int     length;
    int     count;
    int     start;
    int     windows;
    int     window_low [0:MAX_WINDOWS-1];
    int     window_high [0:MAX_WINDOWS-1];
    int     step;
    bit     closes;
    longint origin;
    longint predicted;
    longint last_close;
    logic [15:0] seq;
    logic [SNAPSHOT_BITS-1:0] expected;

    origin = ul_take_cycle[trial_first + trial_old - 1];
    predicted = ul_take_cycle[trial_first];
    length = trial_old;
    count = 0;
    start = trial_first;
    windows = 0;
    last_close = -1;
    for (int i = trial_first; i <= trial_last; i++) begin
      if (i == change_at) begin
        length = trial_new;
        count = 0;
      end
      if (count == 0)
        start = i;
      closes = count + 1 == length;

      // a closing beat waits until the previous window has closed
      if (i > trial_first) begin
        predicted += FRAME_CYCLES;
        if (closes && last_close >= 0 && predicted < last_close + 3 * FRAME_CYCLES)
          predicted = last_close + 3 * FRAME_CYCLES;
        if (ul_take_cycle[i] != predicted && closes)
          return $sformatf("beat %0d taken at %s, the rule gives %s for a beat that closes a window", i - trial_first,
                           from_a(ul_take_cycle[i] - origin), from_a(predicted - origin));
        if (ul_take_cycle[i] != predicted)
          return $sformatf("beat %0d taken at %s, the rule gives %s", i - trial_first,
                           from_a(ul_take_cycle[i] - origin), from_a(predicted - origin));
      end
      if (closes) begin
        window_low[windows] = start;
        window_high[windows] = i;
        windows++;
        last_close = ul_take_cycle[i];
        count = 0;
      end else begin
        count++;
      end
    end

    seq = trial_base + 16'(windows);
    if (trial_final[SNAPSHOT_BITS - 1 -: 16] !== seq)
      return $sformatf("METER_SEQ went from %0d to %0d, the rule closes %0d windows",
                       trial_base, trial_final[SNAPSHOT_BITS - 1 -: 16], windows);
    expected = window_snapshot(window_low[windows - 1], window_high[windows - 1], seq);
    if (trial_final !== expected)
      return $sformatf("last snapshot is not beats %0d to %0d:\n    got      %s\n    expected %s",
                       window_low[windows - 1] - trial_first, window_high[windows - 1] - trial_first,
                       snapshot_text(trial_final), snapshot_text(expected));

    for (int k = 0; k < sample_count; k++) begin
      step = int'(sample_seq[k] - trial_base);
      if (step == 0) begin
        if (!held_valid)
          continue;
        expected = held_snapshot;
      end else if (step > windows) begin
        return $sformatf("METER_SEQ read %0d while the beats ran, the rule closes %0d windows from %0d",
                         sample_seq[k], windows, trial_base);
      end else begin
        expected = window_snapshot(window_low[step - 1], window_high[step - 1], sample_seq[k]);
      end
      if (sample_value[k] !== snapshot_word(expected, sample_word[k]))
        return $sformatf("meter word 0x%03h of snapshot %0d read 0x%08h while the beats ran, the rule gives 0x%08h",
                         REG_PRE_BASE + 12'(4 * sample_word[k]), sample_seq[k], sample_value[k],
                         snapshot_word(expected, sample_word[k]));
    end
    return "";
  endfunction

  // reading: 0 new length from B, 1 from the beat after B, 2 either, -1 neither
  task automatic window_trial(input int old_length, input int new_length, input int offset, output int reading);
    logic [31:0] seq;
    logic [31:0] seq_after;
    logic [31:0] value;
    longint      close_take;
    realtime     close_time;
    realtime     end_edge;
    int          steps;
    bit          torn;
    string       from_b;
    string       after_b;
    string       outcome;
    reading = -1;

    // the uplink is held and the last window has crossed
    wait (ul_next >= ul_hold_at);
    while (core_cycle < ul_take_cycle[ul_next - 1] + WINDOW_SETTLE)
      @(posedge core_clk_out);
    apb_write(REG_METER, 32'(old_length));
    repeat (FRAME_CYCLES)
      @(posedge core_clk_out);
    apb_read(REG_METER_SEQ, seq);
    if (held_valid && seq[15:0] !== held_snapshot[SNAPSHOT_BITS - 1 -: 16])
      fail($sformatf("METER_SEQ moved from %0d to %0d while the uplink was held",
                     held_snapshot[SNAPSHOT_BITS - 1 -: 16], seq[15:0]));
    trial_base = seq[15:0];
    trial_old = old_length;
    trial_new = new_length;
    trial_first = ul_next;
    trial_last = ul_next + old_length + new_length;
    if (trial_last >= n_ul) begin
      fail($sformatf("case %s has too few uplink beats for the window sweep", case_name));
      return;
    end
    ul_hold_at = trial_last + 1;

    // A follows the beat before it by one frame; the pclk stretch puts an
    // edge in the cycle that the access must end in
    wait (ul_next > trial_first + old_length - 2);
    close_take = ul_take_cycle[trial_first + old_length - 2] + FRAME_CYCLES;
    close_time = core_edge_time + (close_take - core_cycle) * 1ns;
    steps = int'($ceil(close_time + offset - last_pclk_rise - 0.001));
    end_edge = last_pclk_rise + steps;
    pclk_stretch_ns = steps % 8;
    wait (pclk_stretch_ns == 0);
    #((end_edge - 23.5 - $realtime) * 1ns);
    apb_write(REG_METER, 32'(new_length));
    if (apb_end_edge - end_edge > 0.01 || end_edge - apb_end_edge > 0.01) begin
      fail($sformatf("METER write ended at %0.3f ns, the bench planned %0.3f ns", apb_end_edge, end_edge));
      return;
    end

    // one word at a time while the beats run
    sample_count = 0;
    forever begin
      if (ul_next > trial_last && core_cycle >= ul_take_cycle[trial_last] + WINDOW_SETTLE)
        break;
      apb_read(REG_METER_SEQ, seq);
      apb_read(REG_PRE_BASE + 12'(4 * sample_next_word), value);
      apb_read(REG_METER_SEQ, seq_after);
      if (seq === seq_after && sample_count < MAX_WINDOW_SAMPLES) begin
        sample_seq[sample_count] = seq[15:0];
        sample_word[sample_count] = sample_next_word;
        sample_value[sample_count] = value;
        sample_count++;
        sample_next_word = (sample_next_word + 1) % (4 * ANTENNAS);
      end
    end

    read_snapshot(trial_final, torn);
    if (torn) begin
      fail("a meter snapshot landed while the uplink was held");
      return;
    end
    if (out_next <= trial_last) begin
      fail($sformatf("%0d of the trial's beats delivered", out_next - trial_first));
      return;
    end

    from_b = window_reading_differs(trial_first + old_length);
    after_b = window_reading_differs(trial_first + old_length + 1);
    outcome = "fits neither reading";
    if (from_b == "" && after_b == "") begin
      reading = 2;
      outcome = "fits both readings";
    end else if (from_b == "") begin
      reading = 0;
      outcome = "new length from B";
    end else if (after_b == "") begin
      reading = 1;
      outcome = "new length after B";
    end
    note($sformatf("METER %0d to %0d ending at A+%0d: B taken at %s, %0d windows closed, %0d words sampled, %s",
                   old_length, new_length, offset,
                   from_a(ul_take_cycle[trial_first + old_length] - ul_take_cycle[trial_first + old_length - 1]),
                   int'(trial_final[SNAPSHOT_BITS - 1 -: 16] - trial_base), sample_count, outcome));
    if (reading < 0)
      fail($sformatf("METER %0d to %0d ending at A+%0d fits neither reading\n  new length from B: %s\n  new length after B: %s",
                     old_length, new_length, offset, from_b, after_b));
    held_snapshot = trial_final;
    held_valid = 1'b1;
  endtask

  // Each sweep must show both readings, and a later access never the
  // earlier one. The new value crosses in the same cycles in both sweeps,
  // because every access ends in the same phase against A. With 2 to 1 the
  // take of B alone shows the length that B was decided with (one frame
  // after A with 2, three with 1), and a 6 to 5 trial must read alike.
  task automatic window_sweep_in_case(input int after_beats);
    int     old_length;
    int     reading;
    int     decided [0:WINDOW_OFFSETS-1];
    longint gap;
    string  counted;
    bit     seen_from;
    bit     seen_after;
    wait (ul_next >= after_beats || out_next >= n_out);
    meter_poll_on = 1'b0;
    meter_cut = 1'b1;
    wait (!meter_polling);
    ul_hold_at = ul_next + 1;
    held_valid = 1'b0;
    for (int sweep = 0; sweep < 2; sweep++) begin
      old_length = sweep == 0 ? 2 : 6;
      seen_from = 1'b0;
      seen_after = 1'b0;
      for (int k = 0; k < WINDOW_OFFSETS; k++) begin
        window_trial(old_length, old_length - 1, WINDOW_OFFSET_FIRST + k, reading);
        if (reading == 0 && seen_after)
          fail($sformatf("METER %0d to %0d ending at A+%0d counts from B, after an earlier access counted after B",
                         old_length, old_length - 1, WINDOW_OFFSET_FIRST + k));
        gap = ul_take_cycle[trial_first + old_length] - ul_take_cycle[trial_first + old_length - 1];
        if (sweep == 0) begin
          decided[k] = gap == FRAME_CYCLES ? 1 : gap == 3 * FRAME_CYCLES ? 0 : -1;
        end else if ((reading == 0 || reading == 1) && decided[k] >= 0 && reading != decided[k]) begin
          if (reading == 0)
            counted = "from B, where B was decided with the old length";
          else
            counted = "after B, where B was decided with the new length";
          fail($sformatf("METER 6 to 5 ending at A+%0d counts the new length %s after METER 2 to 1 ending there",
                         WINDOW_OFFSET_FIRST + k, counted));
        end
        seen_from |= reading == 0;
        seen_after |= reading == 1;
      end
      if (!seen_from || !seen_after)
        fail($sformatf("the sweep of METER %0d to %0d from A+%0d to A+%0d did not show both readings",
                       old_length, old_length - 1, WINDOW_OFFSET_FIRST, WINDOW_OFFSET_FIRST + WINDOW_OFFSETS - 1));
    end
    apb_write(REG_METER, case_register(REG_METER));
    ul_hold_at = -1;
  endtask

  // INIT while the uplink pauses after a given beat, without waiting for the
  // lanes to drain, so the initialization meets the last write-back.
  task automatic init_in_case(input int after_beats, input logic [7:0] mask);
    logic [31:0] value;
    ul_hold_at = after_beats;
    wait (ul_next >= after_beats);
    #(draw(rng_test, 0, 40) * 1ns);
    note($sformatf("INIT of mask 0x%02h after %0d uplink beats", mask, ul_next));
    apb_write(REG_INIT, {16'h0, mask, 8'h01});
    apb_read(REG_INIT, value);
    if (value[15:8] !== mask)
      fail($sformatf("INIT reads 0x%08h after a start with mask 0x%02h", value, mask));
    wait_status(STATUS_INIT_BUSY, 1'b0, 20, "INIT in mid-case");
    apb_expect(REG_INIT, {16'h0, mask, 8'h00}, 32'hFFFF_FFFF, "INIT after the initialization");
    ul_hold_at = -1;
  endtask

  // Extra writes of every configuration register before traffic, so that each
  // has been written an even or an odd number of times in all.
  task automatic rewrite_config(input bit odd);
    logic [11:0] addr;
    logic [31:0] final_value;
    logic [31:0] other;
    int count;
    for (int r = 1; r <= 7; r++) begin
      addr = 12'(4 * r);
      final_value = case_register(addr);
      count = 0;
      for (int i = 0; i < n_config; i++)
        if (config_mem[i][43:32] == addr && reg_value_legal(addr, config_mem[i][31:0]))
          count++;
      case (addr)
        REG_CARRIER: other = final_value == 32'd1 ? 32'd2 : 32'd1;
        REG_LAMBDA:  other = final_value == 32'h10000 ? 32'h10001 : 32'h10000;
        REG_METER:   other = final_value == 32'd1 ? 32'd2 : 32'd1;
        default:     other = final_value ^ 32'h1;
      endcase
      if (count == 0 || (count % 2 == 1) == odd) begin
        write_register(addr, other);
        write_register(addr, final_value);
        count += 2;
      end else begin
        write_register(addr, final_value);
        count += 1;
      end
      if (count == 0 || (count % 2 == 1) != odd) begin
        write_register(addr, other);
        write_register(addr, final_value);
      end
    end
    check_written(odd ? "after odd rewrites" : "after even rewrites");
  endtask

  localparam int EVENT_CORE_RESET = 0;
  localparam int EVENT_LOCK_REF = 1;
  localparam int EVENT_LOCK_ENABLE = 2;
  localparam int EVENT_INIT = 3;
  localparam int EVENT_APB_RESET = 4;
  localparam int EVENT_BOTH_RESETS = 5;
  localparam int EVENT_WENT_BACK = 6;
  localparam int EVENT_METER_LATENCY = 7;
  localparam int EVENT_WINDOW_SWEEP = 8;

  localparam int MAX_EVENTS = 4;
  int event_count = 0;
  int event_kind [0:MAX_EVENTS-1];
  int event_after [0:MAX_EVENTS-1];
  int event_detail [0:MAX_EVENTS-1];
  int event_length [0:MAX_EVENTS-1];

  // an event after the given number of uplink beats; detail is the reset
  // timing (0 uplink transfer pending, 1 output transfer pending, 2 random)
  // or the INIT mask
  function automatic void add_event(int kind, int after_beats, int detail = 0, int length_ns = 0);
    event_kind[event_count] = kind;
    event_after[event_count] = after_beats;
    event_detail[event_count] = detail;
    event_length[event_count] = length_ns;
    event_count++;
  endfunction

  //--------------------------------------------------------------------------
  // case server
  //--------------------------------------------------------------------------

  // A test queues each case here, so that the case's whole sequence is one
  // process and is compiled once.
  string         case_request_name = "";
  case_options_t case_request_options;
  int            case_request_rewrite = -1;
  int            case_requests = 0;
  int            cases_done = 0;

  initial begin
    forever begin
      wait (case_requests != cases_done);
      start_case(case_request_name, case_request_options);
      if (case_request_rewrite >= 0) begin
        streams_on = 1'b0;
        rewrite_config(case_request_rewrite == 1);
        streams_on = 1'b1;
      end
      throughput_window = case_request_options.measure;
      for (int i = 0; i < event_count; i++) begin
        case (event_kind[i])
          EVENT_CORE_RESET:  core_reset_in_case(event_after[i], event_detail[i],
                                                (event_length[i] > 0 ? event_length[i] : draw(rng_test, 20, 200)) * 1ns);
          EVENT_LOCK_REF:    lock_loss_in_case(event_after[i], 1'b0);
          EVENT_LOCK_ENABLE: lock_loss_in_case(event_after[i], 1'b1);
          EVENT_APB_RESET:   apb_reset_in_case(event_after[i], event_length[i], 1'b0);
          EVENT_BOTH_RESETS: apb_reset_in_case(event_after[i], event_length[i], 1'b1);
          EVENT_WENT_BACK:   went_back_in_case();
          EVENT_METER_LATENCY: meter_latency_in_case(event_after[i], event_detail[i]);
          EVENT_WINDOW_SWEEP: window_sweep_in_case(event_after[i]);
          default:           init_in_case(event_after[i], 8'(event_detail[i]));
        endcase
      end
      finish_case(case_request_options.measure);
      throughput_window = 1'b0;
      event_count = 0;
      meter_cut = 1'b0;
      case_request_rewrite = -1;
      cases_done++;
    end
  end

  task automatic run_case(input string name, input case_options_t options, input int rewrite = -1);
    case_request_name = name;
    case_request_options = options;
    case_request_rewrite = rewrite;
    case_requests++;
    wait (cases_done == case_requests);
  endtask

  //--------------------------------------------------------------------------
  // tests
  //--------------------------------------------------------------------------

  task automatic test_workload();
    case_options_t options;
    options = default_options();
    options.measure = 1'b1;
    run_case("tb_workload", options);
  endtask

  task automatic test_align();
    case_options_t options;
    options = default_options();
    options.start_delay = draw(rng_test, 0, 200);
    options.basis_gap = 2;
    run_case("tb_align_minus3", options);
    options.start_delay = draw(rng_test, 0, 200);
    options.basis_gap = 0;
    run_case("tb_align_plus5", options);
    options.start_delay = draw(rng_test, 0, 200);
    options.basis_gap = 8;
    run_case("tb_align_minus5", options);
  endtask

  task automatic test_gate();
    case_options_t options;
    options = default_options();
    options.ready_mode = READY_RANDOM;
    add_event(EVENT_WENT_BACK, 0);
    run_case("tb_gate", options);
    options.ready_mode = READY_HIGH;
    options.basis_gap = 4;
    run_case("tb_levels", options);
  endtask

  task automatic test_backpressure();
    case_options_t options;
    options = default_options();
    options.ready_mode = READY_TOGGLE;
    run_case("tb_wrap_single", options);
    options.ready_mode = READY_LOW_AT_WINDOW;
    run_case("tb_freeze", options);
  endtask

  task automatic test_spacing();
    case_options_t options;
    options = default_options();
    options.ul_spacing = 49;
    run_case("tb_wrap_single", options);
    options.ul_spacing = 56;
    run_case("tb_wrap_single", options);
    options.ul_spacing = -1;
    options.ready_mode = READY_RANDOM;
    run_case("tb_wrap_single", options);
  endtask

  task automatic test_core_reset();
    case_options_t options;
    options = default_options();
    add_event(EVENT_CORE_RESET, 144, 0);
    run_case("tb_freeze", options, 0);
    options.ready_mode = READY_RANDOM;
    add_event(EVENT_CORE_RESET, 48, 1);
    add_event(EVENT_CORE_RESET, 72, 2);
    run_case("tb_wrap_single", options, 1);
  endtask

  task automatic test_lock();
    case_options_t options;
    options = default_options();
    add_event(EVENT_LOCK_REF, 48);
    add_event(EVENT_LOCK_ENABLE, 72);
    run_case("tb_wrap_single", options);
  endtask

  task automatic test_init();
    case_options_t options;
    options = default_options();
    add_event(EVENT_INIT, INIT_ALL_AFTER, 8'hFF);
    run_case("tb_init_all", options);
    add_event(EVENT_INIT, INIT_ONE_AFTER, INIT_ONE_MASK);
    run_case("tb_init_one", options);
  endtask

  task automatic test_apb_reset();
    case_options_t options;
    options = default_options();
    options.ready_mode = READY_RANDOM;
    add_event(EVENT_APB_RESET, 60);
    add_event(EVENT_CORE_RESET, 100, 0);
    run_case("tb_freeze", options);
  endtask

  task automatic test_reset_min();
    case_options_t options;
    options = default_options();
    options.minimum_resets = 1'b1;
    add_event(EVENT_CORE_RESET, 60, 2, CORE_RESET_MIN_NS);
    add_event(EVENT_APB_RESET, 120, 0, APB_RESET_MIN_NS);
    add_event(EVENT_BOTH_RESETS, 180, 0, APB_RESET_MIN_NS);
    run_case("tb_gate", options);
  endtask

  // The workload holds the same wrap between two armed symbols, so this run
  // can leave the list when the time budget needs it.
  task automatic test_wrap();
    case_options_t options;
    options = default_options();
    options.ready_mode = READY_RANDOM;
    run_case("tb_wrap", options);
  endtask

  task automatic test_window();
    case_options_t options;
    options = default_options();
    add_event(EVENT_WINDOW_SWEEP, 4);
    run_case("tb_freeze", options);
  endtask

  // unmapped, read-only and out-of-range accesses, reserved bits
  task automatic test_registers();
    case_options_t options;
    logic [31:0] data;
    logic        error;
    full_reset();
    check_reset_values("after power-up");
    wait_status(STATUS_PLL_LOCK, 1'b1, 20, "bring-up, PLL lock");
    wait_core_ready("after power-up");
    apb_expect(REG_STATUS, 32'h3, 32'hFFFF_FFF7, "STATUS after power-up");
    apb_expect(REG_METER_SEQ, 32'h0, 32'hFFFF_FFFF, "METER_SEQ after power-up");
    for (int i = 0; i < 32; i++)
      apb_expect(REG_PRE_BASE + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "meters after power-up");
    reset_shadow();

    foreach (UNMAPPED[i]) begin
      apb_read(UNMAPPED[i], data, 1'b1);
      apb_write(UNMAPPED[i], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (READ_ONLY[i])
      apb_write(READ_ONLY[i], 32'h0000_0001, 1'b1);
    apb_write(REG_CARRIER, 32'd0, 1'b1);
    apb_write(REG_CARRIER, 32'd129, 1'b1);
    apb_write(REG_CARRIER, 32'hFF, 1'b1);
    apb_write(REG_LAMBDA, 32'h0FFFF, 1'b1);
    apb_write(REG_LAMBDA, 32'h14001, 1'b1);
    apb_write(REG_METER, 32'hFFFF_0000, 1'b1);
    check_written("after refused writes");
    check_reset_values("after refused writes");

    write_register(REG_CTRL, 32'hFFFF_FFFF);
    write_register(REG_CARRIER, 32'hFFFF_FF80);
    write_register(REG_ALIGN, 32'hFFFF_FFFF);
    write_register(REG_LAMBDA, 32'hFFFD_4000);
    write_register(REG_P0, 32'hFFFF_FFFF);
    write_register(REG_GATE, 32'hFFFF_FFFF);
    write_register(REG_METER, 32'hFFFF_FFFF);
    check_written("reserved bits");
    for (int r = 1; r <= 7; r++)
      write_register(12'(4 * r), reg_reset_value(12'(4 * r), TOP_P0_DEFAULT));
    check_reset_values("written back to reset values");

    // back-to-back writes of one register: the last one counts
    for (int k = 0; k < 6; k++)
      write_register(REG_GATE, 32'(xorshift(rng_test)));
    check_written("back-to-back writes");

    // INIT: a start with mask 0, a write without START, a start while busy
    apb_write(REG_INIT, 32'h0000_0001, 1'b1);
    apb_expect(REG_INIT, 32'h0, 32'h0000_FF00, "INIT after a start with mask 0");
    apb_write(REG_INIT, 32'h0000_A500);
    apb_expect(REG_INIT, 32'h0, 32'h0000_FF00, "INIT after a write without START");
    apb_write(REG_INIT, 32'h0000_0C01);
    apb_write(REG_INIT, 32'h0000_3001, 1'b1);
    apb_expect(REG_INIT, 32'h8000_0C00, 32'hFFFF_FFFF, "INIT while its initialization is busy");
    wait_status(STATUS_INIT_BUSY, 1'b0, 20, "INIT of antennas 2 and 3");
    apb_expect(REG_INIT, 32'h0000_0C00, 32'hFFFF_FFFF, "INIT after the initialization");

    // INIT start in a core reset, then an access in the first pclk cycle after it
    off_edge_delay();
    assert_core_reset();
    #(5 * 8ns);
    apb_write(REG_INIT, 32'h0000_FF01, 1'b1);
    apb_expect(REG_INIT, 32'h8000_0C00, 32'hFFFF_FFFF, "INIT start in a core reset");
    #(draw(rng_test, 20, 200) * 1ns);
    release_core_reset();
    apb_access(1'b1, REG_GATE, 32'h0000_5A5A, data, error, 1'b1);
    if (error !== 1'b0)
      fail("write in the first pclk cycle after a core reset ended with pslverr");
    written[REG_GATE / 4] = 32'h0000_5A5A;
    wait_core_ready("after a core reset");
    check_written("after an access in the first cycle after a core reset");

    options = default_options();
    options.ready_mode = READY_RANDOM;
    add_event(EVENT_METER_LATENCY, 48, 8);
    run_case("tb_freeze", options);
  endtask

  //--------------------------------------------------------------------------
  // run control
  //--------------------------------------------------------------------------

  int watchdog_us = 400;

  initial begin
    realtime period;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) begin end
    if ($value$plusargs("case_root=%s", case_root)) begin end
    if ($value$plusargs("case=%s", case_override)) begin end
    // A partition's run passes its own core clock period, which the PLL makes from ten
    // reference periods at the default feedback divider.
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period > 0.0 && period < 5.0)
        ref_period_ns = 10.0 * period;
      else if (period > 0.0)
        ref_period_ns = period;
    end
    rng_test = 32'h9E3779B9 ^ 32'(seed);
    rng_basis = 32'h7F4A7C15 ^ 32'(seed * 3);
    rng_ul = 32'h94D049BB ^ 32'(seed * 5);
    rng_sink = 32'hBF58476D ^ 32'(seed * 7);
    rng_apb = 32'h1CE4E5B9 ^ 32'(seed * 11);
    note($sformatf("seed %0d, reference period %0.2f ns", seed, ref_period_ns));

    // Both resets fall before the first clock edge. Held low from time 0
    // they would give no falling edge, and from a random start a two-state
    // simulator would then never apply the asynchronous resets.
    #100ps;
    presetn = 1'b0;
    assert_core_reset();

    case (test_name)
      "workload":     test_workload();
      "align":        test_align();
      "gate":         test_gate();
      "backpressure": test_backpressure();
      "spacing":      test_spacing();
      "core_reset":   test_core_reset();
      "lock":         test_lock();
      "init":         test_init();
      "wrap":         test_wrap();
      "registers":    test_registers();
      "window":       test_window();
      "apb_reset":    test_apb_reset();
      "reset_min":    test_reset_min();
      default:    fail({"no such test: ", test_name});
    endcase

    #1us;
    if (bench_errors + monitor_errors == 0) begin
      note("done");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", bench_errors + monitor_errors);
    end
    $finish;
  end

  // watchdogs: the whole run, and any stall of a case
  initial begin
    #1us;
    forever begin
      #1us;
      if ($realtime > watchdog_us * 1us) begin
        $display("BENCH FAIL watchdog: run longer than %0d us", watchdog_us);
        $finish;
      end
      if (streams_on && $realtime - last_progress_time > 40us) begin
        $display("BENCH FAIL watchdog: no transfer for 40 us (basis %0d, uplink %0d, output %0d)",
                 basis_next, ul_next, out_next);
        $finish;
      end
    end
  end

endmodule
