`timescale 1ns/1ps
// Bring-up of the top from an unknown state, with every control output checked for 0 or 1
module reset_top_tb;
  import pimc_pkg::*;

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
  logic         ul_out_ready = 1'b1;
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

  localparam logic [11:0] REG_STATUS = 12'h024;
  localparam int PLL_LOCK = 0;
  localparam int CORE_READY = 1;
  localparam int INIT_BUSY = 2;

  // clocks
  always #5 ref_clk = ~ref_clk;
  always #4 pclk = ~pclk;
  always #5 test_clk = ~test_clk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t reset: %s", $realtime, message);
  endfunction

  // Control outputs are judged from a little after each reset is applied. The core
  // side is sampled every nanosecond at a quarter past, off every edge of the core
  // clock, the APB side at each falling edge of pclk.
  logic apb_armed = 1'b0;
  logic core_armed = 1'b0;
  logic clock_armed = 1'b0;
  logic core_tick = 1'b0;

  initial begin
    #0.25;
    forever begin
      core_tick = 1'b1;
      #0.5 core_tick = 1'b0;
      #0.5;
    end
  end

  int          samples [6];
  int          unknowns [6];
  realtime     first_sample [6];
  realtime     first_unknown [6];
  realtime     last_unknown [6];
  string       names [6] = '{"apb_pready", "apb_pslverr", "basis_in_ready", "ul_in_ready", "ul_out_valid", "core_clk_out"};

  initial begin
    for (int i = 0; i < 6; i++) begin
      samples[i] = 0;
      unknowns[i] = 0;
      first_sample[i] = -1.0;
      first_unknown[i] = -1.0;
      last_unknown[i] = -1.0;
    end
  end

  function automatic void sample(int index, logic value);
    samples[index]++;
    if (first_sample[index] < 0.0)
      first_sample[index] = $realtime;
    if ($isunknown(value)) begin
      unknowns[index]++;
      if (first_unknown[index] < 0.0)
        first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
    end
  endfunction

  always @(negedge pclk) begin
    if (apb_armed) begin
      sample(0, apb_pready);
      sample(1, apb_pslverr);
    end
  end

  always @(posedge core_tick) begin
    if (core_armed) begin
      sample(2, basis_in_ready);
      sample(3, ul_in_ready);
      sample(4, ul_out_valid);
    end
    if (clock_armed)
      sample(5, core_clk_out);
  end

  // Every change of the forwarded clock counts too, so that an unknown pulse between
  // two ticks is not missed. Before the APB reset ends the root gate's enable can still
  // be unknown, which is reported but not judged.
  realtime clock_unknown_before = -1.0;

  always @(core_clk_out) begin
    if ($isunknown(core_clk_out)) begin
      if (clock_armed)
        sample(5, core_clk_out);
      else
        clock_unknown_before = $realtime;
    end
  end

  int    reads = 0;
  int    unknown_reads = 0;
  string first_unknown_read;

  // APB read, with the setup phase launched on the falling edge
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 16);
    data = apb_prdata;
    error = apb_pslverr;
    reads++;
    if (apb_pready !== 1'b1)
      fail($sformatf("read of 0x%03h: no apb_pready in 16 cycles", address));
    else if ($isunknown(data) && unknown_reads++ == 0)
      first_unknown_read = $sformatf("0x%08h (bits 3:0 %b) at %0.1f ns", data, data[3:0], $realtime);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // STATUS until a field reads as wanted, or the time runs out
  task automatic wait_status(input int field, input logic value, input realtime limit, input string what,
                             output logic [31:0] status);
    logic error;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(REG_STATUS, status, error);
      if (status[field] === value)
        break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: STATUS reads 0x%08h after %0.0f ns", what, status, $realtime - start));
        break;
      end
      #200;
    end
  endtask

  initial begin
    logic [31:0] status;
    realtime released;

    // Both resets fall before the first clock edge, so that they give an edge.
    #0.1;
    presetn = 1'b0;
    rst_n = 1'b0;
    #16;
    apb_armed = 1'b1;
    core_armed = 1'b1;

    // APB reset released off the clock edges, then the PLL locks
    #24.2;
    presetn = 1'b1;
    clock_armed = 1'b1;
    if (clock_unknown_before >= 0.0)
      $display("RESET core_clk_out last unknown at %0.1f ns, before the APB reset ended", clock_unknown_before);
    wait_status(PLL_LOCK, 1'b1, 5000, "PLL lock", status);
    $display("RESET %0.1f ns: PLL locked, STATUS 0x%08h", $realtime, status);

    // core reset released, then the core loads its configuration and its lanes
    #3.3;
    rst_n = 1'b1;
    released = $realtime;
    wait_status(CORE_READY, 1'b1, 20000, "core ready", status);
    wait_status(INIT_BUSY, 1'b0, 20000, "initialization", status);
    $display("RESET %0.1f ns: %0.1f ns after the core reset, STATUS 0x%08h", $realtime, $realtime - released, status);

    #2000;
    for (int i = 0; i < 6; i++) begin
      if (unknowns[i] == 0)
        $display("CHECK %s: known in all %0d samples from %0.1f ns", names[i], samples[i], first_sample[i]);
      else
        fail($sformatf("%s unknown in %0d of %0d samples from %0.1f ns, first at %0.1f ns, last at %0.1f ns",
                       names[i], unknowns[i], samples[i], first_sample[i], first_unknown[i], last_unknown[i]));
      if (samples[i] == 0)
        fail($sformatf("%s never sampled", names[i]));
    end
    if (unknown_reads == 0)
      $display("CHECK apb_prdata: known at the end of all %0d reads", reads);
    else
      fail($sformatf("apb_prdata unknown at the end of %0d of %0d reads, first %s", unknown_reads, reads,
                     first_unknown_read));
    $display("RESET %0.1f ns: end of the checks", $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
