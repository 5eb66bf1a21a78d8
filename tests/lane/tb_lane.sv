// Testbench of one lane: plays a vector case and compares every output beat bit-exactly
`timescale 1ns / 1ps

module tb_lane;
  import pimc_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frame = 1'b0;
  logic         ul_in_valid = 1'b0;
  logic [63:0]  ul_in_data = '0;
  logic [3:0]   ul_in_symbol = '0;
  logic [6:0]   ul_in_prb = '0;
  logic         rgr_valid = 1'b0;
  logic         rgr_adapt = 1'b0;
  logic [3:0]   rgr_shift = '0;
  logic [127:0] rgr_data = '0;
  logic [17:0]  cfg_lambda_inv = '0;
  logic [15:0]  cfg_p0 = '0;
  logic [1:0]   cfg_adapt_en = 2'b11;
  logic         cfg_init_start = 1'b0;
  logic [1:0]   cfg_init_mask = '0;
  logic         ul_out_valid;
  logic [63:0]  ul_out_data;
  logic [3:0]   ul_out_symbol;
  logic [6:0]   ul_out_prb;
  logic         stat_init_busy;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  pimc_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .frame          (frame),
    .ul_in_valid    (ul_in_valid),
    .ul_in_data     (ul_in_data),
    .ul_in_symbol   (ul_in_symbol),
    .ul_in_prb      (ul_in_prb),
    .rgr_valid      (rgr_valid),
    .rgr_adapt      (rgr_adapt),
    .rgr_shift      (rgr_shift),
    .rgr_data       (rgr_data),
    .ul_out_valid   (ul_out_valid),
    .ul_out_data    (ul_out_data),
    .ul_out_symbol  (ul_out_symbol),
    .ul_out_prb     (ul_out_prb),
    .cfg_lambda_inv (cfg_lambda_inv),
    .cfg_p0         (cfg_p0),
    .cfg_adapt_en   (cfg_adapt_en),
    .cfg_init_start (cfg_init_start),
    .cfg_init_mask  (cfg_init_mask),
    .stat_init_busy (stat_init_busy)
  );

  always #0.5 clk = ~clk;

  // expected beats, in order, with the cycle of their frame
  typedef struct {
    longint       due;
    logic [3:0]   symbol;
    logic [6:0]   prb;
    logic [63:0]  data;
  } expect_t;

  expect_t expected [$];
  expect_t pending [$];
  longint  cycle = 0;
  int      checked = 0;
  int      misses = 0;
  string   folder;
  longint  out_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Each initialization ends exactly when the specification says: busy is low in the 260th
  // cycle after the last cycle of reset and in the 315th after the start pulse.
  longint busy_from = 0;
  int     init_count = 0;

  always @(posedge clk) begin
    if (!rst_n || cfg_init_start) begin
      busy_from <= cycle;
    end else if (stat_init_busy === 1'b0 && $past(stat_init_busy) === 1'b1) begin
      if (cycle - busy_from != (init_count == 0 ? 260 : 315)) begin
        $display("MISS cycle %0d: initialization %0d took %0d cycles", cycle, init_count, cycle - busy_from);
        misses++;
      end
      init_count <= init_count + 1;
    end
  end

  // output check
  always @(posedge clk) begin
    if (rst_n && ul_out_valid) begin
      if (pending.size() == 0) begin
        $display("MISS cycle %0d: output beat with none expected", cycle);
        misses++;
      end else begin
        expect_t item;
        item = pending.pop_front();
        out_cycle.push_back(cycle);
        if (cycle != item.due || ul_out_symbol !== item.symbol || ul_out_prb !== item.prb
            || ul_out_data !== item.data) begin
          $display("MISS beat %0d cycle %0d (due %0d): got %h %h %h, expected %h %h %h", checked, cycle,
                   item.due, ul_out_symbol, ul_out_prb, ul_out_data, item.symbol, item.prb, item.data);
          misses++;
        end
        checked++;
      end
    end
    if (pending.size() != 0 && cycle > pending[0].due) begin
      $display("MISS cycle %0d: beat due at %0d did not come", cycle, pending[0].due);
      misses++;
      void'(pending.pop_front());
    end
  end

  // The result registers load once a frame, in the cycle that ul_out_valid would be high in,
  // and hold their values in every other cycle. The phase is taken from the first beat.
  longint       result_phase = -1;
  logic [3:0]   last_symbol;
  logic [6:0]   last_prb;
  logic [63:0]  last_data;

  always @(posedge clk) begin
    if (rst_n && ul_out_valid && result_phase < 0) begin
      result_phase <= cycle % 48;
    end
    if (result_phase >= 0 && cycle % 48 != result_phase
        && {ul_out_symbol, ul_out_prb, ul_out_data} !== {last_symbol, last_prb, last_data}) begin
      $display("MISS cycle %0d: ul_out_* changed outside the result cycle", cycle);
      misses++;
    end
    last_symbol <= ul_out_symbol;
    last_prb <= ul_out_prb;
    last_data <= ul_out_data;
  end

  // Timed changes of cfg_lambda_inv and cfg_p0 run beside the stimulus, so that they can
  // land inside a write-back or an initialization that the main thread waits out.
  longint anchor_cycle = 0;

  task automatic change_at(longint due, bit p0_line, int value);
    if (due <= cycle) begin
      $fatal(1, "configuration change due at cycle %0d, now %0d", due, cycle);
    end
    fork
      begin
        while (cycle < due) begin
          @(negedge clk);
        end
        if (p0_line) begin
          cfg_p0 = 16'(value);
        end else begin
          cfg_lambda_inv = 18'(value);
        end
      end
    join_none
  endtask

  // wait for the next frame cycle and drive it
  task automatic next_frame();
    @(negedge clk);
    while ((cycle + 1) % 48 != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic read_expected(string path);
    int handle;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, handle)) begin
      expect_t item;
      int symbol;
      int prb;
      longint unsigned data;
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "O %h %h %h", symbol, prb, data) != 3) begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
      item.due = 0;
      item.symbol = 4'(symbol);
      item.prb = 7'(prb);
      item.data = data;
      expected.push_back(item);
    end
    $fclose(handle);
  endtask

  initial begin
    int handle;
    string line;
    int beats;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    read_expected({folder, "/expected.txt"});

    // free-running frame: frame is high in every cycle that ends at a multiple of 48
    fork
      forever begin
        @(negedge clk);
        frame = (cycle + 1) % 48 == 0;
      end
    join_none

    handle = $fopen({folder, "/stimulus.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open the stimulus of %s", folder);
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    anchor_cycle = cycle;
    beats = 0;

    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (line[0] == "C") begin
        int lambda_inv;
        int p0;
        if ($sscanf(line, "C %h %h", lambda_inv, p0) != 2) begin
          $fatal(1, "unparsed line: %s", line);
        end
        cfg_lambda_inv = 18'(lambda_inv);
        cfg_p0 = 16'(p0);
        @(negedge clk);
        while (stat_init_busy !== 1'b0) begin
          @(negedge clk);
        end
      end else if (line[0] == "L" || line[0] == "P") begin
        int offset;
        int value;
        if ($sscanf(line.substr(1, line.len() - 1), "%d %h", offset, value) != 2) begin
          $fatal(1, "unparsed line: %s", line);
        end
        change_at(anchor_cycle + offset, line[0] == "P", value);
      end else if (line[0] == "I") begin
        int mask;
        if ($sscanf(line, "I %h", mask) != 1) begin
          $fatal(1, "unparsed line: %s", line);
        end
        while (pending.size() != 0) begin
          @(negedge clk);
        end
        @(negedge clk);
        cfg_init_start = 1'b1;
        cfg_init_mask = 2'(mask);
        @(negedge clk);
        cfg_init_start = 1'b0;
        if (stat_init_busy !== 1'b1) begin
          $display("MISS cycle %0d: stat_init_busy low after the start pulse", cycle);
          misses++;
        end
        while (stat_init_busy !== 1'b0) begin
          @(negedge clk);
        end
      end else if (line[0] == "F") begin
        int valid;
        int rvalid;
        int adapt;
        int shift;
        int symbol;
        int prb;
        int adapt_en;
        longint unsigned data;
        logic [127:0] terms;
        if ($sscanf(line, "F %h %h %h %h %h %h %h %h %h", valid, rvalid, adapt, shift, symbol, prb, adapt_en,
                    data, terms) != 9) begin
          $fatal(1, "unparsed line: %s", line);
        end
        next_frame();
        anchor_cycle = cycle;
        ul_in_valid = valid[0];
        rgr_valid = rvalid[0];
        rgr_adapt = adapt[0];
        rgr_shift = 4'(shift);
        ul_in_symbol = 4'(symbol);
        ul_in_prb = 7'(prb);
        cfg_adapt_en = 2'(adapt_en);
        ul_in_data = data;
        rgr_data = terms;
        if (valid[0]) begin
          expect_t item;
          if (expected.size() == 0) begin
            $fatal(1, "more beats than expected outputs");
          end
          item = expected.pop_front();
          item.due = cycle + LANE_OUT_LATENCY;
          pending.push_back(item);
          beats++;
        end
        @(negedge clk);
        ul_in_valid = 1'b0;
        rgr_valid = 1'b0;
        ul_in_data = '0;
        rgr_data = '0;
      end else begin
        $fatal(1, "unparsed line: %s", line);
      end
    end
    $fclose(handle);

    while (pending.size() != 0) begin
      @(negedge clk);
    end
    repeat (60) @(negedge clk);
    if (expected.size() != 0) begin
      $display("MISS %0d expected beats were never sent", expected.size());
      misses++;
    end
    if ($test$plusargs("measure") && out_cycle.size() > 8) begin
      int first;
      first = out_cycle.size() / 8;
      $display("FIGURE cycles_per_beat %0.2f",
               real'(out_cycle[$] - out_cycle[first]) / real'(out_cycle.size() - 1 - first));
    end
    if (misses == 0 && checked == beats) begin
      $display("PASS %s: %0d beats", folder, checked);
      $display("BENCH PASS");
    end else begin
      $display("FAIL %s: %0d misses, %0d of %0d beats checked", folder, misses, checked, beats);
      $display("BENCH FAIL");
      $fatal(1, "lane testbench failed");
    end
    $finish;
  end

endmodule
