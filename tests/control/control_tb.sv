// Unit test of the top's register and clocking blocks
`timescale 1ps/1ps

module control_tb;
  import pimc_pkg::*;

  // minimum reset lengths of the specification
  localparam int RST_N_MIN_PS = 4000;
  localparam int PRESETN_MIN_PS = 40000;

  // register addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_CARRIER = 12'h008;
  localparam logic [11:0] A_ALIGN = 12'h00C;
  localparam logic [11:0] A_LAMBDA = 12'h010;
  localparam logic [11:0] A_P0 = 12'h014;
  localparam logic [11:0] A_GATE = 12'h018;
  localparam logic [11:0] A_METER = 12'h01C;
  localparam logic [11:0] A_INIT = 12'h020;
  localparam logic [11:0] A_STATUS = 12'h024;
  localparam logic [11:0] A_PLL_CFG = 12'h028;
  localparam logic [11:0] A_METER_SEQ = 12'h030;
  localparam logic [11:0] A_METER_PRE = 12'h040;
  localparam logic [11:0] A_METER_POST = 12'h080;

  localparam int INIT_CYCLES = 300;

  // clocks with drifting phases
  logic pclk;
  logic ref_clk;
  logic test_clk;
  logic pll_clk;
  int pclk_half;
  int ref_half;
  int pll_half;

  initial begin
    pclk = 1'b0;
    pclk_half = $test$plusargs("vary") ? 3800 + $urandom_range(0, 400) : 4001;
    #(1237 + $urandom_range(0, 3000));
    forever #(pclk_half) pclk = ~pclk;
  end

  initial begin
    ref_clk = 1'b0;
    ref_half = $test$plusargs("vary") ? 4800 + $urandom_range(0, 400) : 5003;
    #(3111 + $urandom_range(0, 3000));
    forever #(ref_half) ref_clk = ~ref_clk;
  end

  initial begin
    test_clk = 1'b0;
    #(777);
    forever #(5000) test_clk = ~test_clk;
  end

  initial begin
    pll_clk = 1'b0;
    pll_half = $test$plusargs("vary") ? 480 + $urandom_range(0, 40) : 500;
    #(71 + $urandom_range(0, 400));
    forever #(pll_half) pll_clk = ~pll_clk;
  end

  // ports
  logic rst_n;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic pll_lock;
  logic core_clk;
  logic core_clk_out;
  logic apb_clk;
  logic ref_domain_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic ref_rst_n;
  logic apb_pll_lock;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        cfg_loaded;
  logic        cfg_enable;
  logic [7:0]  cfg_adapt_en;
  logic [7:0]  cfg_carrier_prbs;
  logic [11:0] cfg_align_offset;
  logic [17:0] cfg_lambda_inv;
  logic [15:0] cfg_p0;
  logic [31:0] cfg_gate_threshold;
  logic [15:0] cfg_meter_window;
  logic        cfg_rearm;
  logic        cfg_init_start;
  logic [7:0]  cfg_init_mask;
  logic        stat_init_busy;
  logic        stat_armed;
  logic        meter_close;
  logic [ANTENNAS-1:0][46:0] meter_pre_power;
  logic [ANTENNAS-1:0][46:0] meter_post_power;
  logic [15:0] pll_cfg;

  pimc_top_clocking u_clocking (
    .pclk           (pclk),
    .ref_clk        (ref_clk),
    .test_clk       (test_clk),
    .pll_clk        (pll_clk),
    .pll_lock       (pll_lock),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_clk       (core_clk),
    .core_clk_out   (core_clk_out),
    .apb_clk        (apb_clk),
    .ref_domain_clk (ref_domain_clk),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .ref_rst_n      (ref_rst_n),
    .apb_pll_lock   (apb_pll_lock)
  );

  pimc_top_regs u_regs (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .test_mode          (test_mode),
    .apb_pll_lock       (apb_pll_lock),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cfg_loaded         (cfg_loaded),
    .cfg_enable         (cfg_enable),
    .cfg_adapt_en       (cfg_adapt_en),
    .cfg_carrier_prbs   (cfg_carrier_prbs),
    .cfg_align_offset   (cfg_align_offset),
    .cfg_lambda_inv     (cfg_lambda_inv),
    .cfg_p0             (cfg_p0),
    .cfg_gate_threshold (cfg_gate_threshold),
    .cfg_meter_window   (cfg_meter_window),
    .cfg_rearm          (cfg_rearm),
    .cfg_init_start     (cfg_init_start),
    .cfg_init_mask      (cfg_init_mask),
    .stat_init_busy     (stat_init_busy),
    .stat_armed         (stat_armed),
    .meter_close        (meter_close),
    .meter_pre_power    (meter_pre_power),
    .meter_post_power   (meter_post_power),
    .ref_domain_clk     (ref_domain_clk),
    .ref_rst_n          (ref_rst_n),
    .pll_cfg            (pll_cfg)
  );

  // latency figures
  int worst_config_ps;
  int worst_pll_ps;
  int worst_meter_ps;
  int worst_core_release_cycles;

  // end of the last APB access
  time last_completion;

  // error count
  logic reset_checks;
  int errors;
  int checks;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
    end
  endtask

  // datapath stand-in: initialization
  int init_count;
  int init_starts = 0;
  logic [7:0] last_init_mask;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_count <= 256;
    end else if (cfg_init_start) begin
      init_count <= INIT_CYCLES;
      init_starts <= init_starts + 1;
      last_init_mask <= cfg_init_mask;
    end else if (init_count != 0) begin
      init_count <= init_count - 1;
    end
  end

  assign stat_init_busy = init_count != 0;

  // datapath stand-in: meters
  int meter_period;
  logic close_trigger;
  int meter_timer;
  int window_number;

  function automatic logic [46:0] pre_value(input int window, input int antenna);
    pre_value = {window[14:0], window[15:0], antenna[7:0], 8'h5A};
  endfunction

  function automatic logic [46:0] post_value(input int window, input int antenna);
    post_value = {~window[14:0], window[15:0], 8'(antenna + 8), 8'hA5};
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_number <= 0;
      meter_timer <= 0;
      meter_close <= 1'b0;
    end else begin
      meter_close <= 1'b0;
      if (close_trigger) begin
        meter_close <= 1'b1;
        window_number <= window_number + 1;
      end else if (meter_period != 0) begin
        if (meter_timer + 1 >= meter_period) begin
          meter_timer <= 0;
          meter_close <= 1'b1;
          window_number <= window_number + 1;
        end else begin
          meter_timer <= meter_timer + 1;
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      meter_pre_power[a] = pre_value(window_number, a);
      meter_post_power[a] = post_value(window_number, a);
    end
  end

  // snapshot latency, from the core edge that loads it to the shadow load
  time close_time;
  int worst_meter_count;

  always @(posedge core_clk) begin
    if (meter_close) begin
      close_time = $time;
    end
  end

`ifndef NETLIST
  always @(u_regs.shadow_sequence) begin
    if (reset_checks && apb_rst_n && $time - close_time > worst_meter_ps && $time - close_time < 100000) begin
      worst_meter_ps = int'($time - close_time);
    end
  end
`endif

  // reload latency, from the core reset release to cfg_loaded
  time core_release_time;
  int worst_reload_ps = 0;

  always @(posedge core_rst_n) begin
    core_release_time = $time;
  end

  always @(posedge cfg_loaded) begin
    if (reset_checks && int'($time - core_release_time) > worst_reload_ps && $time - core_release_time < 1000000) begin
      worst_reload_ps = int'($time - core_release_time);
    end
  end

  // INIT latency, from the end of the write to cfg_init_start
  int worst_init_ps;
  logic measure_init = 1'b0;

  always @(posedge core_clk) begin
    if (cfg_init_start && measure_init && int'($time - last_completion) > worst_init_ps) begin
      worst_init_ps = int'($time - last_completion);
    end
  end

  // re-arm pulses
  int rearms = 0;

  always_ff @(posedge core_clk) begin
    if (cfg_rearm) begin
      rearms <= rearms + 1;
    end
  end

  // no port accepts a transfer in reset
  logic core_rst_seen;

  // Sampled at the falling edge, so that a zero-delay netlist shows settled values.
  always @(negedge core_clk) begin
    if (reset_checks && core_rst_seen && !core_rst_n && cfg_loaded) begin
      fail("cfg_loaded high in core reset");
    end
    if (reset_checks && core_rst_seen && !core_rst_n && cfg_init_start) begin
      fail("cfg_init_start in core reset");
    end
    core_rst_seen <= !core_rst_n;
  end

  always @(posedge apb_clk) begin
    if (reset_checks && !apb_rst_n && apb_pready && !test_mode) begin
      fail("apb_pready high in APB reset");
    end
  end

  always @(negedge presetn) begin
    #1;
    if (reset_checks && apb_pready && !test_mode) begin
      fail("apb_pready did not fall with presetn");
    end
  end

  // pll_cfg changes only just after a ref_clk rising edge
  logic [15:0] pll_cfg_sampled;
  time ref_edge_time;

  always @(posedge ref_domain_clk) begin
    ref_edge_time = $time;
  end

  always @(pll_cfg) begin
    if (reset_checks && $time - ref_edge_time > 100) begin
      fail("pll_cfg changed away from a ref_clk edge");
    end
  end

  // APB master
  logic [31:0] read_data;
  logic read_error;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    #1;
    while (!apb_pready) begin
      @(negedge pclk);
      waits++;
      if (waits > 20) begin
        fail($sformatf("no pready at 0x%03h", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    last_completion = $time;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic want_error);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    checks++;
    if (error !== want_error) begin
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0b, expected %0b", data, address, error, want_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    checks++;
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    apb_read(address, data);
    expect_equal($sformatf("read of 0x%03h", address), {32'd0, data}, {32'd0, want});
  endtask

  task automatic expect_read_error(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    expect_equal($sformatf("pslverr of read at 0x%03h", address), {63'd0, error}, 64'd1);
  endtask

  task automatic wait_ns(input int ns);
    #(ns * 1000);
  endtask

  // model of what the registers hold
  logic [31:0] model_ctrl;
  logic [31:0] model_carrier;
  logic [31:0] model_align;
  logic [31:0] model_lambda;
  logic [31:0] model_p0;
  logic [31:0] model_gate;
  logic [31:0] model_meter;
  logic [31:0] model_pll;

  task automatic model_defaults();
    model_ctrl = 32'h0000FF00;
    model_carrier = 32'h0000006A;
    model_align = 32'h00000000;
    model_lambda = 32'h00010296;
    model_p0 = {16'd0, TOP_P0_DEFAULT};
    model_gate = 32'h00000000;
    model_meter = 32'h000004F8;
    model_pll = 32'h00000015;
  endtask

  task automatic model_from_apb();
    apb_read(A_CTRL, model_ctrl);
    apb_read(A_CARRIER, model_carrier);
    apb_read(A_ALIGN, model_align);
    apb_read(A_LAMBDA, model_lambda);
    apb_read(A_P0, model_p0);
    apb_read(A_GATE, model_gate);
    apb_read(A_METER, model_meter);
    apb_read(A_PLL_CFG, model_pll);
  endtask

  task automatic check_registers(input string label);
    expect_read(A_CTRL, model_ctrl);
    expect_read(A_CARRIER, model_carrier);
    expect_read(A_ALIGN, model_align);
    expect_read(A_LAMBDA, model_lambda);
    expect_read(A_P0, model_p0);
    expect_read(A_GATE, model_gate);
    expect_read(A_METER, model_meter);
    expect_read(A_PLL_CFG, model_pll);
  endtask

  task automatic check_core_copy(input string label);
    expect_equal({label, ": cfg_loaded"}, {63'd0, cfg_loaded}, 64'd1);
    expect_equal({label, ": cfg_enable"}, {63'd0, cfg_enable}, {63'd0, model_ctrl[0]});
    expect_equal({label, ": cfg_adapt_en"}, {56'd0, cfg_adapt_en}, {56'd0, model_ctrl[15:8]});
    expect_equal({label, ": cfg_carrier_prbs"}, {56'd0, cfg_carrier_prbs}, {56'd0, model_carrier[7:0]});
    expect_equal({label, ": cfg_align_offset"}, {52'd0, cfg_align_offset}, {52'd0, model_align[11:0]});
    expect_equal({label, ": cfg_lambda_inv"}, {46'd0, cfg_lambda_inv}, {46'd0, model_lambda[17:0]});
    expect_equal({label, ": cfg_p0"}, {48'd0, cfg_p0}, {48'd0, model_p0[15:0]});
    expect_equal({label, ": cfg_gate_threshold"}, {32'd0, cfg_gate_threshold}, {32'd0, model_gate});
    expect_equal({label, ": cfg_meter_window"}, {48'd0, cfg_meter_window}, {48'd0, model_meter[15:0]});
  endtask

  task automatic check_pll(input string label);
    expect_equal({label, ": pll_cfg"}, {48'd0, pll_cfg}, {48'd0, model_pll[15:0]});
  endtask

  // resets
  task automatic pulse_rst_n(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input int length_ps);
    presetn = 1'b0;
    #(length_ps);
    presetn = 1'b1;
  endtask

  task automatic pulse_both(input int length_ps);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RST_N_MIN_PS);
    rst_n = 1'b1;
    #(length_ps - RST_N_MIN_PS);
    presetn = 1'b1;
  endtask

  task automatic wait_core_ready(input string label);
    int cycles;
    cycles = 0;
    while (!(core_rst_n && cfg_loaded) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 2000) begin
      fail({label, ": core did not load its configuration"});
    end
    wait_ns(100);
  endtask


  // measure from the end of the write's access phase until the core copy shows the value
  task automatic timed_lambda_write(input logic [17:0] value);
    time start;
    apb_write(A_LAMBDA, {14'd0, value}, 1'b0);
    start = last_completion;
    model_lambda = {14'd0, value};
    while (cfg_lambda_inv !== value && $time - start < 200000) begin
      #100;
    end
    if (cfg_lambda_inv !== value) begin
      fail("LAMBDA did not reach the core");
    end else if (int'($time - start) > worst_config_ps) begin
      worst_config_ps = int'($time - start);
    end
  endtask

  // tests
  task automatic test_reset_values();
    logic [31:0] data;
    model_defaults();
    expect_read(A_ID, 32'h50494D43);
    check_registers("reset values");
    apb_read(A_INIT, data);
    expect_equal("INIT mask after reset", {56'd0, data[15:8]}, 64'd0);
    expect_read(A_METER_SEQ, 32'd0);
    for (int a = 0; a < ANTENNAS; a++) begin
      expect_read(A_METER_PRE + 12'(8 * a), 32'd0);
      expect_read(A_METER_PRE + 12'(8 * a + 4), 32'd0);
      expect_read(A_METER_POST + 12'(8 * a), 32'd0);
      expect_read(A_METER_POST + 12'(8 * a + 4), 32'd0);
    end
    apb_read(A_STATUS, data);
    expect_equal("STATUS.PLL_LOCK", {63'd0, data[0]}, 64'd1);
    expect_equal("STATUS.CORE_READY", {63'd0, data[1]}, 64'd1);
    expect_equal("STATUS.ARMED", {63'd0, data[3]}, {63'd0, stat_armed});
    expect_equal("STATUS reserved", {32'd0, data[31:4]}, 64'd0);
    check_core_copy("reset values");
    check_pll("reset values");
  endtask

  task automatic test_access_errors();
    logic [31:0] data;
    expect_read_error(12'h02C);
    expect_read_error(12'h034);
    expect_read_error(12'h038);
    expect_read_error(12'h03C);
    expect_read_error(12'h0C0);
    expect_read_error(12'hFFC);
    expect_read_error(12'h005);
    expect_read_error(12'h402);

    apb_write(12'h02C, 32'h1, 1'b1);
    apb_write(12'h0C4, 32'h1, 1'b1);
    apb_write(12'h006, 32'h1, 1'b1);
    apb_write(A_ID, 32'h0, 1'b1);
    apb_write(A_STATUS, 32'hF, 1'b1);
    apb_write(A_METER_SEQ, 32'h5, 1'b1);
    apb_write(A_METER_PRE + 12'h4, 32'h5, 1'b1);
    apb_write(A_METER_POST + 12'h38, 32'h5, 1'b1);
    expect_read(A_ID, 32'h50494D43);
    expect_read(A_METER_SEQ, 32'd0);

    apb_write(A_CARRIER, 32'd0, 1'b1);
    apb_write(A_CARRIER, 32'd129, 1'b1);
    apb_write(A_CARRIER, 32'd255, 1'b1);
    apb_write(A_LAMBDA, 32'h0FFFF, 1'b1);
    apb_write(A_LAMBDA, 32'h14001, 1'b1);
    apb_write(A_LAMBDA, 32'h3FFFF, 1'b1);
    apb_write(A_METER, 32'h0, 1'b1);
    apb_write(A_METER, 32'hFFFF0000, 1'b1);
    apb_write(A_INIT, 32'h00000001, 1'b1);
    check_registers("after refused writes");
    apb_read(A_INIT, data);
    expect_equal("INIT mask after refused start", {56'd0, data[15:8]}, 64'd0);

    // edges of the legal ranges and reserved bits
    apb_write(A_CARRIER, 32'hFFFFFF01, 1'b0);
    model_carrier = 32'd1;
    apb_write(A_CARRIER, 32'd128, 1'b0);
    model_carrier = 32'd128;
    apb_write(A_LAMBDA, 32'hFFF10000, 1'b0);
    model_lambda = 32'h10000;
    apb_write(A_LAMBDA, 32'h14000, 1'b0);
    model_lambda = 32'h14000;
    apb_write(A_METER, 32'hABCD0001, 1'b0);
    model_meter = 32'd1;
    apb_write(A_CTRL, 32'hFFFFFFFF, 1'b0);
    model_ctrl = 32'h0000FF01;
    apb_write(A_ALIGN, 32'hFFFFFFFF, 1'b0);
    model_align = 32'h00000FFF;
    apb_write(A_P0, 32'hFFFF1234, 1'b0);
    model_p0 = 32'h1234;
    apb_write(A_GATE, 32'hDEADBEEF, 1'b0);
    model_gate = 32'hDEADBEEF;
    check_registers("after range edges");
    wait_ns(200);
    check_core_copy("after range edges");
  endtask

  task automatic test_config_crossing();
    int count_before;
    timed_lambda_write(18'h10123);
    timed_lambda_write(18'h10124);
    timed_lambda_write(18'h13FFF);
    wait_ns(100);
    check_core_copy("lambda writes");

    // re-arm only for the stream fields
    count_before = rearms;
    apb_write(A_LAMBDA, 32'h10296, 1'b0);
    model_lambda = 32'h10296;
    wait_ns(150);
    expect_equal("re-arms after LAMBDA", 64'(rearms - count_before), 64'd0);
    apb_write(A_CTRL, 32'h0000FF00, 1'b0);
    model_ctrl = 32'h0000FF00;
    wait_ns(150);
    expect_equal("re-arms after ENABLE", 64'(rearms - count_before), 64'd1);
    apb_write(A_CARRIER, 32'd106, 1'b0);
    model_carrier = 32'd106;
    wait_ns(150);
    expect_equal("re-arms after PRBS", 64'(rearms - count_before), 64'd2);
    apb_write(A_CARRIER, 32'd106, 1'b0);
    wait_ns(150);
    expect_equal("re-arms after equal PRBS", 64'(rearms - count_before), 64'd2);
    apb_write(A_ALIGN, 32'hFFD, 1'b0);
    model_align = 32'hFFD;
    wait_ns(150);
    expect_equal("re-arms after ALIGN_OFFSET", 64'(rearms - count_before), 64'd3);
    apb_write(A_CTRL, 32'h0000A501, 1'b0);
    model_ctrl = 32'h0000A501;
    wait_ns(150);
    expect_equal("re-arms after ENABLE on", 64'(rearms - count_before), 64'd4);
    apb_write(A_CTRL, 32'h00005A01, 1'b0);
    model_ctrl = 32'h00005A01;
    wait_ns(150);
    expect_equal("re-arms after ADAPT_EN", 64'(rearms - count_before), 64'd4);

    // writes back to back, the later ones while a transfer is in flight
    apb_write(A_GATE, 32'h1, 1'b0);
    apb_write(A_GATE, 32'h2, 1'b0);
    apb_write(A_P0, 32'h0077, 1'b0);
    apb_write(A_GATE, 32'h3, 1'b0);
    model_gate = 32'h3;
    model_p0 = 32'h0077;
    wait_ns(150);
    check_core_copy("writes in flight");
  endtask

  task automatic test_reload(input int writes);
    logic [17:0] value;
    int rearms_before;

    // stream fields at their reset values, so the re-arm comes from the first load alone
    if (writes == 1) begin
      apb_write(A_CTRL, 32'h0000FF00, 1'b0);
      apb_write(A_CARRIER, 32'h6A, 1'b0);
      apb_write(A_ALIGN, 32'h0, 1'b0);
      model_ctrl = 32'h0000FF00;
      model_carrier = 32'h6A;
      model_align = 32'h0;
    end
    for (int i = 0; i < writes; i++) begin
      value = 18'h10100 + 18'(i * 16 + writes);
      apb_write(A_LAMBDA, {14'd0, value}, 1'b0);
      model_lambda = {14'd0, value};
      apb_write(A_METER, 32'(100 + i + writes), 1'b0);
      model_meter = 32'(100 + i + writes);
    end
    wait_ns(150);
    check_core_copy($sformatf("%0d writes count_before core reset", writes));
    rearms_before = rearms;
    pulse_rst_n(RST_N_MIN_PS);
    wait_core_ready("reload");
    check_core_copy($sformatf("%0d writes after core reset", writes));
    expect_equal("re-arms from the reload", 64'(rearms - rearms_before), 64'd1);
    check_registers("APB side across a core reset");
  endtask

  task automatic check_meter_words(input logic [31:0] meter_sequence, output logic consistent, output logic newer);
    logic [31:0] data;
    logic [46:0] pre;
    logic [46:0] post;
    int window;
    consistent = 1'b1;
    newer = 1'b0;
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int word = 0; word < 4; word++) begin
        apb_read((word < 2 ? A_METER_PRE : A_METER_POST) + 12'(8 * a + 4 * (word % 2)), data);
        if (word % 2 == 0) begin
          window = int'(data[31:16]);
        end
        pre = pre_value(window, a);
        post = post_value(window, a);
        case (word)
          0: if (data !== pre[31:0]) fail($sformatf("METER_PRE_LO(%0d) is not one snapshot", a));
          1: if (data !== {17'd0, pre[46:32]}) consistent = 1'b0;
          2: if (data !== post[31:0]) fail($sformatf("METER_POST_LO(%0d) is not one snapshot", a));
          default: if (data !== {17'd0, post[46:32]}) consistent = 1'b0;
        endcase
        if (window != int'(meter_sequence[15:0])) consistent = 1'b0;
        if (window > int'(meter_sequence[15:0])) newer = 1'b1;
      end
    end
  endtask

  task automatic test_meters();
    logic [31:0] first_sequence;
    logic [31:0] last_sequence;
    logic [31:0] data;
    logic consistent;
    logic newer;
    int attempts;
    int torn;

    // a snapshot lands in the middle of a read of all meters
    meter_period = 1000;
    wait_ns(2500);
    meter_period = 0;
    wait_ns(100);
    torn = 0;
    attempts = 0;
    consistent = 1'b0;
    while (!consistent && attempts < 4) begin
      attempts++;
      apb_read(A_METER_SEQ, first_sequence);
      fork
        check_meter_words(first_sequence, consistent, newer);
        begin
          if (attempts == 1) begin
            wait_ns(300);
            @(posedge core_clk);
            close_trigger <= 1'b1;
            @(posedge core_clk);
            close_trigger <= 1'b0;
          end
        end
      join
      apb_read(A_METER_SEQ, last_sequence);
      if (last_sequence !== first_sequence) begin
        torn++;
        consistent = 1'b0;
        if (!newer) fail("METER_SEQ changed but every word was old");
      end else if (!consistent) begin
        fail("meter words differ from an unchanged METER_SEQ");
      end
    end
    checks++;
    if (!consistent) fail("no consistent meter read");
    if (torn != 1 || attempts != 2) fail($sformatf("%0d torn reads in %0d attempts", torn, attempts));
    if (first_sequence == 0) fail("METER_SEQ still 0");

    // windows of one beat, at the shortest spacing
    meter_period = 48;
    wait_ns(2000);
    for (int i = 0; i < 20; i++) begin
      apb_read(A_METER_SEQ, first_sequence);
      apb_read(A_METER_PRE + 12'h18, data);
      if (data[31:16] < first_sequence[15:0]) fail("meter word older than METER_SEQ");
    end
    meter_period = 0;
    wait_ns(200);

    // no window was lost, so the last meter_sequence is the window count
    apb_read(A_METER_SEQ, data);
    expect_equal("METER_SEQ against window count", {48'd0, data[15:0]}, 64'(window_number));
    apb_read(A_METER_POST + 12'h3C, data);
    expect_equal("METER_POST_HI(7)", {32'd0, data}, {49'd0, ~15'(window_number)});
  endtask

  task automatic trigger_close();
    @(posedge core_clk);
    close_trigger <= 1'b1;
    @(posedge core_clk);
    close_trigger <= 1'b0;
    wait_ns(100);
  endtask

  // a core reset leaves the shadows alone, an APB reset clears them
  task automatic test_meter_resets();
    logic [31:0] sequence_before;
    logic [31:0] word_before;
    logic [31:0] data;
    logic [46:0] expected_pre;
    int lost;
    lost = 0;
    for (int i = 0; i < 2; i++) begin
      trigger_close();
      apb_read(A_METER_SEQ, sequence_before);
      apb_read(A_METER_POST + 12'h10, word_before);
      pulse_rst_n(RST_N_MIN_PS);
      wait_core_ready("meters across a core reset");
      expect_read(A_METER_SEQ, sequence_before);
      expect_read(A_METER_POST + 12'h10, word_before);
    end
    trigger_close();
    expect_read(A_METER_SEQ, 32'd1);

    // a core reset in each cycle of a snapshot crossing leaves one whole snapshot
    for (int offset = 0; offset < 32; offset++) begin
      trigger_close();
      trigger_close();
      apb_read(A_METER_SEQ, sequence_before);
      @(posedge core_clk);
      close_trigger <= 1'b1;
      @(posedge core_clk);
      close_trigger <= 1'b0;
      #(offset * 1000 + 1);
      pulse_rst_n(RST_N_MIN_PS);
      wait_core_ready("core reset in a snapshot crossing");
      apb_read(A_METER_SEQ, data);
      apb_read(A_METER_PRE + 12'h8, word_before);
      checks++;
      if (data == sequence_before) begin
        lost++;
      end
      if (data != sequence_before && data != sequence_before + 1) begin
        fail($sformatf("METER_SEQ %0d after a core reset %0d ns into a crossing, %0d before", data, offset, sequence_before));
      end
      expected_pre = pre_value(int'(data), 1);
      if (word_before !== expected_pre[31:0]) begin
        fail("meter word from another snapshot than METER_SEQ after a core reset");
      end
    end

    $display("snapshots lost to a core reset in their crossing: %0d of 32", lost);

    for (int i = 0; i < 2; i++) begin
      trigger_close();
      pulse_presetn(PRESETN_MIN_PS);
      model_defaults();
      wait_ns(200);
      expect_read(A_METER_SEQ, 32'd0);
      expect_read(A_METER_PRE, 32'd0);
      expect_read(A_METER_POST + 12'h3C, 32'd0);
    end
    trigger_close();
    apb_read(A_METER_SEQ, data);
    expect_equal("METER_SEQ after an APB reset", {32'd0, data}, 64'(window_number));
  endtask

  task automatic test_pll_cfg();
    time start;
    logic [15:0] values[4];
    values[0] = 16'h8015;
    values[1] = 16'h0000;
    values[2] = 16'hFFFF;
    values[3] = 16'h0015;
    for (int i = 0; i < 4; i++) begin
      apb_write(A_PLL_CFG, {16'hFFFF, values[i]}, 1'b0);
      start = last_completion;
      model_pll = {16'd0, values[i]};
      while (pll_cfg !== values[i] && $time - start < 200000) begin
        #100;
      end
      #1;
      check_pll("PLL_CFG write");
      if (int'($time - start) > worst_pll_ps) begin
        worst_pll_ps = int'($time - start);
      end
    end
    expect_read(A_PLL_CFG, 32'h0015);

    // a second write while the first is still crossing
    apb_write(A_PLL_CFG, 32'h1234, 1'b0);
    apb_write(A_PLL_CFG, 32'h4321, 1'b0);
    model_pll = 32'h4321;
    wait_ns(120);
    check_pll("PLL_CFG written twice in a row");
    apb_write(A_PLL_CFG, 32'h0015, 1'b0);
    model_pll = 32'h0015;
    wait_ns(120);
  endtask

  task automatic test_init();
    logic [31:0] data;
    int count_before;
    while (stat_init_busy) @(posedge core_clk);
    wait_ns(100);
    apb_read(A_INIT, data);
    expect_equal("INIT.BUSY idle", {63'd0, data[31]}, 64'd0);
    count_before = init_starts;
    measure_init = 1'b1;
    apb_write(A_INIT, 32'h0000A501, 1'b0);
    apb_read(A_INIT, data);
    expect_equal("INIT.BUSY after start", {63'd0, data[31]}, 64'd1);
    expect_equal("INIT mask", {56'd0, data[15:8]}, 64'hA5);
    apb_read(A_STATUS, data);
    expect_equal("STATUS.INIT_BUSY after start", {63'd0, data[2]}, 64'd1);
    apb_write(A_INIT, 32'h00000301, 1'b1);
    apb_read(A_INIT, data);
    expect_equal("INIT mask after refused start", {56'd0, data[15:8]}, 64'hA5);
    apb_write(A_INIT, 32'h00000300, 1'b0);
    wait_ns(400);
    measure_init = 1'b0;
    expect_equal("init starts", 64'(init_starts - count_before), 64'd1);
    expect_equal("init mask at the core", {56'd0, last_init_mask}, 64'hA5);
    while (stat_init_busy) @(posedge core_clk);
    wait_ns(100);
    apb_read(A_INIT, data);
    expect_equal("INIT.BUSY after the end", {63'd0, data[31]}, 64'd0);
    measure_init = 1'b1;
    apb_write(A_INIT, 32'h00000401, 1'b0);
    wait_ns(100);
    measure_init = 1'b0;
    expect_equal("second init start", 64'(init_starts - count_before), 64'd2);
    expect_equal("second init mask", {56'd0, last_init_mask}, 64'h04);
    while (stat_init_busy) @(posedge core_clk);
    wait_ns(100);
  endtask

  // a reset in each cycle of a transfer
  task automatic test_reset_in_transfer();
    logic [31:0] value;
    int count_before;
    for (int offset = 0; offset < 48; offset++) begin
      value = 32'h10000 + 32'(offset * 97);
      apb_write(A_LAMBDA, value, 1'b0);
      model_lambda = value;
      #(offset * 1000 + 1);
      pulse_rst_n(RST_N_MIN_PS);
      wait_core_ready("core reset in a transfer");
      check_core_copy($sformatf("core reset %0d ns into a transfer", offset));
    end

    for (int offset = 0; offset < 12; offset++) begin
      count_before = init_starts;
      value = 32'h10000 + 32'(offset * 211);
      apb_write(A_LAMBDA, value, 1'b0);
      apb_write(A_PLL_CFG, value, 1'b0);
      #(offset * 3000 + 1);
      pulse_presetn(PRESETN_MIN_PS);
      model_defaults();
      wait_ns(200);
      check_core_copy($sformatf("APB reset %0d ns into a transfer", offset * 3));
      check_pll($sformatf("APB reset %0d ns into a transfer", offset * 3));
      check_registers("APB reset in a transfer");
      expect_equal("no init start from an APB reset", 64'(init_starts - count_before), 64'd0);
    end

    // INIT start cut by each reset
    for (int offset = 0; offset < 12; offset++) begin
      while (stat_init_busy) @(posedge core_clk);
      wait_ns(100);
      count_before = init_starts;
      apb_write(A_INIT, 32'h00000F01, 1'b0);
      #(offset * 2000 + 1);
      if (offset % 2 == 0) begin
        pulse_presetn(PRESETN_MIN_PS);
      end else begin
        pulse_rst_n(RST_N_MIN_PS);
      end
      wait_ns(600);
      if (init_starts - count_before > 1) fail("INIT start performed twice across a reset");
      while (stat_init_busy) @(posedge core_clk);
      wait_ns(100);
      apb_read(A_INIT, value);
      expect_equal("INIT.BUSY after a reset in a start", {63'd0, value[31]}, 64'd0);
    end
    model_defaults();
    apb_write(A_PLL_CFG, model_pll, 1'b0);
    wait_ns(100);
  endtask

  // presetn in the access phase of a write: pready falls at once and nothing lands
  task automatic test_reset_in_access();
    for (int phase = 0; phase < 8; phase++) begin
      @(negedge pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= A_GATE;
      apb_pwdata <= 32'hBAD0 + 32'(phase);
      @(negedge pclk);
      apb_penable <= 1'b1;
      // The simulator does not settle a zero delay before the next assignment.
      #(phase * 500 + 1);
      presetn = 1'b0;
      #1;
      expect_equal($sformatf("pready at presetn %0d ps into the access phase", phase * 500 + 1), {63'd0, apb_pready}, 64'd0);
      @(negedge pclk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      #(PRESETN_MIN_PS);
      presetn = 1'b1;
      model_defaults();
      wait_ns(200);
      check_registers("presetn in an access");
      check_core_copy("presetn in an access");
    end
  endtask

  // APB traffic goes on through core resets
  task automatic test_core_reset_in_traffic();
    logic [31:0] data;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          apb_write(A_GATE, 32'h100 + 32'(i), 1'b0);
          apb_read(A_GATE, data);
          expect_equal("GATE read back through core resets", {32'd0, data}, {32'd0, 32'h100 + 32'(i)});
        end
      end
      begin
        for (int i = 0; i < 6; i++) begin
          #(50000 + 7013 * i);
          pulse_rst_n(RST_N_MIN_PS + 1000 * i);
        end
      end
    join
    model_gate = 32'h100 + 32'd39;
    wait_core_ready("traffic through core resets");
    check_core_copy("traffic through core resets");
  endtask

  // random traffic with resets and lock loss, checked after each quiet spell
  function automatic logic write_refused(input logic [11:0] address, input logic [31:0] data);
    case (address)
      A_CARRIER: write_refused = (data[7:0] == 8'd0) || (data[7:0] > 8'd128);
      A_LAMBDA: write_refused = (data[17:0] < 18'h10000) || (data[17:0] > 18'h14000);
      A_METER: write_refused = data[15:0] == 16'd0;
      default: write_refused = 1'b0;
    endcase
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      A_CTRL: model_ctrl = {16'd0, data[15:8], 7'd0, data[0]};
      A_CARRIER: model_carrier = {24'd0, data[7:0]};
      A_ALIGN: model_align = {20'd0, data[11:0]};
      A_LAMBDA: model_lambda = {14'd0, data[17:0]};
      A_P0: model_p0 = {16'd0, data[15:0]};
      A_GATE: model_gate = data;
      A_METER: model_meter = {16'd0, data[15:0]};
      A_PLL_CFG: model_pll = {16'd0, data[15:0]};
      default: begin
      end
    endcase
  endtask

  task automatic test_soak(input int iterations);
    logic [11:0] writable[8];
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    int action;
    int lock_off_ps;
    int starts_seen;
    writable[0] = A_CTRL;
    writable[1] = A_CARRIER;
    writable[2] = A_ALIGN;
    writable[3] = A_LAMBDA;
    writable[4] = A_P0;
    writable[5] = A_GATE;
    writable[6] = A_METER;
    writable[7] = A_PLL_CFG;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      action = $urandom_range(0, 19);
      if (action < 10) begin
        address = writable[$urandom_range(0, 7)];
        value = $urandom;
        if (address == A_LAMBDA && $urandom_range(0, 1) == 1) begin
          value = 32'h10000 + 32'($urandom_range(0, 32'h4000));
        end
        if (address == A_CARRIER && $urandom_range(0, 1) == 1) begin
          value = 32'($urandom_range(1, 128));
        end
        apb_write(address, value, write_refused(address, value));
        if (!write_refused(address, value)) begin
          model_write(address, value);
        end
      end else if (action < 12) begin
        address = writable[$urandom_range(0, 7)];
        apb_read(address, data);
      end else if (action == 12) begin
        apb_access(1'b1, A_INIT, {16'd0, 8'($urandom_range(1, 255)), 8'd1}, data, error);
      end else if (action == 13) begin
        fork
          pulse_rst_n(RST_N_MIN_PS + $urandom_range(0, 30000));
          apb_write(A_GATE, model_gate, 1'b0);
        join
      end else if (action == 14) begin
        pulse_presetn(PRESETN_MIN_PS + $urandom_range(0, 30000));
        model_defaults();
      end else if (action == 15) begin
        pulse_both(PRESETN_MIN_PS + $urandom_range(0, 30000));
        model_defaults();
      end else if (action == 16) begin
        lock_off_ps = $urandom_range(1000, 300000);
        fork
          begin
            pll_lock = 1'b0;
            #(lock_off_ps);
            pll_lock = 1'b1;
          end
          begin
            address = writable[$urandom_range(0, 6)];
            value = $urandom;
            apb_write(address, value, write_refused(address, value));
            if (!write_refused(address, value)) begin
              model_write(address, value);
            end
          end
        join
      end else if (action == 17) begin
        meter_period = $urandom_range(0, 3) == 0 ? 0 : 48 + $urandom_range(0, 2000);
      end else begin
        #($urandom_range(1, 200000));
      end

      // quiet spell and checks
      if (iteration % 4 == 3 || iteration == iterations - 1) begin
        wait_core_ready("soak");
        wait_ns(150);
        check_core_copy($sformatf("soak iteration %0d", iteration));
        check_pll($sformatf("soak iteration %0d", iteration));
        check_registers("soak");
      end
    end
    meter_period = 0;
    while (stat_init_busy) @(posedge core_clk);
    wait_ns(200);
    apb_read(A_INIT, data);
    expect_equal("INIT.BUSY after the soak", {63'd0, data[31]}, 64'd0);
  endtask

  // accesses in the first cycle after each reset
  task automatic test_first_cycle();
    logic [31:0] data;
    logic error;

    // setup phase in the first pclk cycle after presetn rises
    @(negedge pclk);
    presetn = 1'b0;
    #(PRESETN_MIN_PS);
    @(posedge pclk);
    #100;
    presetn = 1'b1;
    apb_access(1'b1, A_CARRIER, 32'd50, data, error);
    expect_equal("write in the first cycle after presetn", {63'd0, error}, 64'd0);
    model_defaults();
    model_carrier = 32'd50;
    wait_ns(200);
    check_registers("first cycle after presetn");
    check_core_copy("first cycle after presetn");

    // setup phase in the first cycle after the APB block leaves reset
    presetn = 1'b0;
    #(PRESETN_MIN_PS);
    presetn = 1'b1;
    @(posedge apb_rst_n);
    apb_access(1'b1, A_GATE, 32'h55, data, error);
    expect_equal("write in the first cycle after APB release", {63'd0, error}, 64'd0);
    model_defaults();
    model_gate = 32'h55;
    wait_ns(200);
    check_registers("first cycle after APB release");
    check_core_copy("first cycle after APB release");

    // write landing as the core leaves reset
    for (int offset = 0; offset < 16; offset++) begin
      pulse_rst_n(RST_N_MIN_PS);
      @(posedge core_rst_n);
      #(offset * 1000 + 1);
      apb_write(A_GATE, 32'(offset), 1'b0);
      model_gate = 32'(offset);
      wait_ns(200);
      check_core_copy($sformatf("write %0d ns after core release", offset));
    end

    // read in the first cycle after the core leaves reset
    pulse_rst_n(RST_N_MIN_PS);
    @(posedge core_rst_n);
    apb_read(A_GATE, data);
    expect_equal("read after core release", {32'd0, data}, {32'd0, model_gate});
    wait_core_ready("after read");
  endtask

  // loss of lock
  int edges_in_reset;
  int edges_gated_open;
  logic counting;

  always @(posedge core_clk) begin
    if (counting && !core_rst_n) begin
      edges_in_reset++;
    end
  end

  task automatic test_lock();
    logic [31:0] data;
    int cycles;
    apb_write(A_GATE, 32'h77, 1'b0);
    model_gate = 32'h77;
    wait_ns(100);

    edges_in_reset = 0;
    counting = 1'b1;
    pll_lock = 1'b0;
    #1;
    expect_equal("core reset at lock loss", {63'd0, core_rst_n}, 64'd0);
    wait_ns(60);
    counting = 1'b0;
    checks++;
    if (edges_in_reset < 10) fail($sformatf("%0d core edges in reset before the gate closed", edges_in_reset));
    $display("edges with core reset before the gate closed: %0d", edges_in_reset);
    edges_in_reset = 0;
    counting = 1'b1;
    wait_ns(200);
    counting = 1'b0;
    expect_equal("edges while unlocked", 64'(edges_in_reset), 64'd0);
    apb_read(A_STATUS, data);
    expect_equal("STATUS while unlocked", {60'd0, data[3:0]}, 64'h4);

    // writes while unlocked go after relock
    apb_write(A_GATE, 32'h78, 1'b0);
    model_gate = 32'h78;
    apb_write(A_INIT, 32'h00000101, 1'b1);

    edges_in_reset = 0;
    counting = 1'b1;
    pll_lock = 1'b1;
    cycles = 0;
    while (!core_rst_n && cycles < 200) begin
      @(posedge pll_clk);
      cycles++;
    end
    counting = 1'b0;
    checks++;
    if (edges_in_reset < 16) fail($sformatf("%0d core edges in reset after the gate opened", edges_in_reset));
    $display("edges with core reset after gate open: %0d, release %0d root cycles after lock", edges_in_reset, cycles);
    if (cycles > worst_core_release_cycles) worst_core_release_cycles = cycles;
    wait_core_ready("relock");
    check_core_copy("relock");
    apb_read(A_STATUS, data);
    expect_equal("STATUS.PLL_LOCK after relock", {63'd0, data[0]}, 64'd1);
  endtask

  // shift mode: test_clk at every root and the resets blocked
  task automatic test_shift_mode();
    int core_edges;
    int apb_edges;
    test_mode = 1'b1;
    scan_en = 1'b1;
    pll_lock = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_ns(30);
    expect_equal("core reset blocked", {63'd0, core_rst_n}, 64'd1);
    expect_equal("APB reset blocked", {63'd0, apb_rst_n}, 64'd1);
    expect_equal("ref reset blocked", {63'd0, ref_rst_n}, 64'd1);
    core_edges = 0;
    apb_edges = 0;
    fork
      begin
        repeat (10) @(posedge test_clk);
      end
      begin
        forever begin
          @(posedge core_clk_out);
          core_edges++;
        end
      end
      begin
        forever begin
          @(posedge apb_clk);
          apb_edges++;
        end
      end
    join_any
    disable fork;
    checks++;
    if (core_edges < 9 || core_edges > 11 || apb_edges < 9 || apb_edges > 11) begin
      fail($sformatf("shift mode: %0d core and %0d APB edges in 10 test_clk cycles", core_edges, apb_edges));
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    pll_lock = 1'b1;
    pulse_both(PRESETN_MIN_PS);
    model_defaults();
    wait_core_ready("after shift mode");
  endtask

  // first reset from a random start
  task automatic first_reset(input string mode);
    if (mode == "power") begin
      wait_ns(200);
      pll_lock = 1'b1;
      wait_ns(50);
      rst_n = 1'b1;
      presetn = 1'b1;
      model_defaults();
      @(posedge apb_rst_n);
      @(posedge core_rst_n);
      checks++;
      if ($isunknown({cfg_loaded, cfg_enable, cfg_adapt_en, cfg_carrier_prbs, cfg_align_offset, cfg_lambda_inv,
                      cfg_p0, cfg_gate_threshold, cfg_meter_window, cfg_rearm, cfg_init_start, cfg_init_mask,
                      pll_cfg, apb_prdata, apb_pready, apb_pslverr, core_clk_out, apb_pll_lock})) begin
        fail("an output is unknown after the power-up reset");
      end
      wait_core_ready("power-up");
    end else if (mode == "core") begin
      wait_ns(100);
      pulse_rst_n(RST_N_MIN_PS);
      wait_core_ready("core reset from a random start");
      model_from_apb();
      $display("random start: CTRL 0x%08h CARRIER 0x%08h LAMBDA 0x%08h GATE 0x%08h", model_ctrl, model_carrier, model_lambda, model_gate);
      check_core_copy("core reset from a random start");
    end else if (mode == "apb") begin
      wait_ns(100);
      pulse_presetn(PRESETN_MIN_PS);
      model_defaults();
      wait_ns(200);
      check_registers("APB reset from a random start");
      check_core_copy("APB reset from a random start");
      check_pll("APB reset from a random start");
      expect_read(A_METER_SEQ, 32'd0);
      expect_read(A_METER_PRE, 32'd0);
    end else begin
      wait_ns(100);
      pulse_both(PRESETN_MIN_PS);
      model_defaults();
      wait_core_ready("both resets from a random start");
      check_registers("both resets from a random start");
      check_core_copy("both resets from a random start");
      check_pll("both resets from a random start");
    end
  endtask

  initial begin
    string mode;
    int soak_iterations;
    errors = 0;
    checks = 0;
    meter_period = 0;
    close_trigger = 1'b0;
    counting = 1'b0;
    worst_config_ps = 0;
    worst_pll_ps = 0;
    worst_core_release_cycles = 0;
    worst_meter_ps = 0;
    worst_init_ps = 0;
    close_time = 0;
    core_release_time = 0;
    stat_armed = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    if (!$value$plusargs("first=%s", mode)) begin
      mode = "power";
    end
    if (mode == "power") begin
      rst_n = 1'b0;
      presetn = 1'b0;
      pll_lock = 1'b0;
    end else begin
      rst_n = 1'b1;
      presetn = 1'b1;
      pll_lock = 1'b1;
    end

    reset_checks = 1'b0;
    core_rst_seen = 1'b0;
    ref_edge_time = 0;
    // A random start can hold states that no reset sequence leaves, such as pready
    // high behind a low reset synchronizer, so the checks wait until it has settled.
    fork
      begin
        if (mode != "power") begin
          #(50000);
          reset_checks = 1'b1;
        end
      end
    join_none
    first_reset(mode);
    reset_checks = 1'b1;
    if (mode != "both" && mode != "power") begin
      pulse_both(PRESETN_MIN_PS);
      model_defaults();
      wait_core_ready("clean start");
    end

    test_reset_values();
    test_access_errors();
    test_config_crossing();
    for (int writes = 1; writes <= 4; writes++) begin
      test_reload(writes);
    end
    test_meters();
    test_meter_resets();
    test_pll_cfg();
    test_init();
    test_reset_in_transfer();
    test_reset_in_access();
    test_core_reset_in_traffic();
    test_first_cycle();
    test_lock();
    test_shift_mode();
    if ($value$plusargs("soak=%d", soak_iterations)) begin
      test_soak(soak_iterations);
      pulse_both(PRESETN_MIN_PS);
      model_defaults();
      wait_core_ready("after the soak");
    end
    test_reset_values();

    $display("worst latency: configuration write to core copy %0d ps, INIT write to start %0d ps, PLL_CFG write to pins %0d ps, meter close to shadow %0d ps",
             worst_config_ps, worst_init_ps, worst_pll_ps, worst_meter_ps);
    $display("core release %0d root cycles after lock, cfg_loaded %0d ps after core release", worst_core_release_cycles, worst_reload_ps);
    $display("control_tb mode %s: %0d checks, %0d errors", mode, checks, errors);
    if (errors != 0) begin
      $fatal(1, "control_tb failed with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(5_000_000_000);
    $fatal(1, "control_tb timed out");
  end

endmodule
