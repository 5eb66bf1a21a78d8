// Bring-up from X in a four-state simulator: the APB side leaves reset while the core clock waits for lock
`timescale 1ps/1ps

module bringup_tb;
  import pimc_pkg::*;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_INIT = 12'h020;
  localparam logic [11:0] A_STATUS = 12'h024;
  localparam logic [11:0] A_METER_SEQ = 12'h030;
  localparam logic [11:0] A_METER_PRE = 12'h040;
  localparam logic [11:0] A_METER_POST = 12'h080;

  // STATUS before lock: INIT_BUSY only, since the core is held in reset
  localparam logic [31:0] STATUS_UNLOCKED = 32'h0000_0004;

  // clocks
  logic pclk;
  logic ref_clk;
  logic test_clk;
  logic pll_clk;
  logic pll_running;

  initial begin
    pclk = 1'b0;
    #1237;
    forever #4001 pclk = ~pclk;
  end

  initial begin
    ref_clk = 1'b0;
    #3111;
    forever #5003 ref_clk = ~ref_clk;
  end

  initial begin
    test_clk = 1'b0;
    #777;
    forever #5000 test_clk = ~test_clk;
  end

  // The PLL's output stays low until it is started, so that no core edge can
  // clear the crossing flops before the APB side reads them.
  initial begin
    pll_clk = 1'b0;
    wait (pll_running === 1'b1);
    forever #500 pll_clk = ~pll_clk;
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
  logic [15:0] pll_cfg;
  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] meter_pre_power;
  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] meter_post_power;

  assign meter_pre_power = '0;
  assign meter_post_power = '0;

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
    .stat_init_busy     (1'b0),
    .stat_armed         (1'b0),
    .meter_close        (1'b0),
    .meter_pre_power    (meter_pre_power),
    .meter_post_power   (meter_post_power),
    .ref_domain_clk     (ref_domain_clk),
    .ref_rst_n          (ref_rst_n),
    .pll_cfg            (pll_cfg)
  );

  // APB master
  int checks = 0;
  int errors = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input string step, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    apb_read(address, data);
    checks++;
    if (data !== want) begin
      errors++;
      $display("Error: %s, read of 0x%03h gave %h, expected %h", step, address, data, want);
    end
  endtask

  task automatic expect_meters(input string step);
    expect_read(step, A_METER_SEQ, 32'd0);
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      expect_read(step, A_METER_PRE + 12'(8 * antenna), 32'd0);
      expect_read(step, A_METER_PRE + 12'(8 * antenna + 4), 32'd0);
      expect_read(step, A_METER_POST + 12'(8 * antenna), 32'd0);
      expect_read(step, A_METER_POST + 12'(8 * antenna + 4), 32'd0);
    end
  endtask

  // The toggles are read inside the block, because the RTL takes an unknown branch
  // condition as false and the APB reads alone can look clean where a netlist is not.
  task automatic expect_toggles_known(input string step);
    logic [3:0] toggles;
    toggles = {u_regs.config_request, u_regs.config_acknowledge_sync,
               u_regs.snapshot_request_sync, u_regs.snapshot_seen};
    checks++;
    if ($isunknown(toggles)) begin
      errors++;
      $display("Error: %s, handshake toggles (config request and acknowledge, snapshot request and seen) are %b",
               step, toggles);
    end
  endtask

  // sequence
  initial begin
    logic [31:0] status;
    int waited;

    test_mode = 1'b0;
    scan_en = 1'b0;
    pll_lock = 1'b0;
    pll_running = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // power-up with both resets, the PLL not yet running
    rst_n = 1'b0;
    presetn = 1'b0;
    #50000;
    rst_n = 1'b1;
    presetn = 1'b1;

    // APB side out of reset, core clock stopped
    #200000;
    expect_read("core clock stopped", A_ID, 32'h50494D43);
    expect_read("core clock stopped", A_STATUS, STATUS_UNLOCKED);
    expect_read("core clock stopped", A_INIT, 32'h8000_0000);
    expect_meters("core clock stopped");
    expect_toggles_known("core clock stopped");

    // PLL starts and locks, CORE_READY must follow
    pll_running = 1'b1;
    #20000;
    pll_lock = 1'b1;
    waited = 0;
    status = 'x;
    while (status[1] !== 1'b1 && waited < 40) begin
      apb_read(A_STATUS, status);
      waited++;
    end
    checks++;
    if (status !== 32'h0000_0003) begin
      errors++;
      $display("Error: after lock, STATUS reads %h, expected 00000003 (PLL_LOCK and CORE_READY)", status);
    end
    expect_meters("after lock");
    expect_toggles_known("after lock");

    $display("bringup: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
