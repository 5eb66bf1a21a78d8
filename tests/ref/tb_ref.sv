// Unit testbench of pimc_ref: plays one case of tests/cases/ref_*
//
// The testbench stands in for the top. It pushes basis beats no earlier than
// their scheduled cycle and only while the credit seen six cycles before is
// high, requests the waiting uplink beat in each frame and takes it when the
// answer is ok or pass. With +check it compares every answer and regressor
// with the model's prediction in the case folder, and with +log=FILE it logs
// every port event for check_ref.py, which replays them through the model.
`timescale 1ns/1ps

module tb_ref;
  import pimc_pkg::*;

  localparam int FRAME_PHASE = 5;
  localparam int CREDIT_DELAY = 6;
  // u_ref takes its reset into a flop at the pin, so credit rises one cycle later after a reset
  localparam int RESET_CREDIT_DELAY = CREDIT_DELAY + 1;
  localparam int MAX_BASIS = 40000;
  localparam int MAX_UPLINK = 40000;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_ANSWERS = 60000;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frame = 1'b0;
  logic         basis_valid = 1'b0;
  logic         basis_first = 1'b0;
  logic [3:0]   basis_symbol = '0;
  logic [127:0] basis_data = '0;
  logic         basis_credit;
  logic         adm_req_valid = 1'b0;
  logic [3:0]   adm_req_symbol = '0;
  logic [6:0]   adm_req_prb = '0;
  logic         adm_ok;
  logic         adm_pass;
  logic         adm_take = 1'b0;
  logic         rgr_valid;
  logic         rgr_adapt;
  logic [3:0]   rgr_shift;
  logic [127:0] rgr_data;
  logic         cfg_enable = 1'b0;
  logic [11:0]  cfg_align_offset = '0;
  logic [7:0]   cfg_carrier_prbs = 8'd106;
  logic [31:0]  cfg_gate_threshold = '0;
  logic         cfg_rearm = 1'b0;
  logic         stat_armed;
  logic [REF_SCAN_CHAINS-1:0] scan_out;

  pimc_ref dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .frame              (frame),
    .basis_valid        (basis_valid),
    .basis_first        (basis_first),
    .basis_symbol       (basis_symbol),
    .basis_data         (basis_data),
    .basis_credit       (basis_credit),
    .adm_req_valid      (adm_req_valid),
    .adm_req_symbol     (adm_req_symbol),
    .adm_req_prb        (adm_req_prb),
    .adm_ok             (adm_ok),
    .adm_pass           (adm_pass),
    .adm_take           (adm_take),
    .rgr_valid          (rgr_valid),
    .rgr_adapt          (rgr_adapt),
    .rgr_shift          (rgr_shift),
    .rgr_data           (rgr_data),
    .cfg_enable         (cfg_enable),
    .cfg_align_offset   (cfg_align_offset),
    .cfg_carrier_prbs   (cfg_carrier_prbs),
    .cfg_gate_threshold (cfg_gate_threshold),
    .cfg_rearm          (cfg_rearm),
    .stat_armed         (stat_armed)
  );

  // clock
  real half_period = 0.5;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
  end

  always #(half_period) clk = !clk;

  // case files
  logic [175:0] basis_mem [MAX_BASIS];
  logic [47:0]  uplink_mem [MAX_UPLINK];
  logic [79:0]  event_mem [MAX_EVENTS];
  logic [39:0]  answer_mem [MAX_ANSWERS];
  logic [175:0] regressor_mem [MAX_ANSWERS];
  string        case_dir;
  string        log_name;
  int           log_file = 0;
  int           max_cycles;
  logic         check = 1'b0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 2000000;
    end
    check = $test$plusargs("check");
    for (int k = 0; k < MAX_BASIS; k++) begin
      basis_mem[k] = {END_MARK, 144'd0};
    end
    for (int k = 0; k < MAX_UPLINK; k++) begin
      uplink_mem[k] = {END_MARK, 16'd0};
    end
    for (int k = 0; k < MAX_EVENTS; k++) begin
      event_mem[k] = {END_MARK, 48'd0};
    end
    for (int k = 0; k < MAX_ANSWERS; k++) begin
      answer_mem[k] = {END_MARK, 8'd0};
      regressor_mem[k] = {END_MARK, 144'd0};
    end
    $readmemh({case_dir, "/basis.hex"}, basis_mem);
    $readmemh({case_dir, "/uplink.hex"}, uplink_mem);
    $readmemh({case_dir, "/events.hex"}, event_mem);
    if (check) begin
      $readmemh({case_dir, "/answers.hex"}, answer_mem);
      $readmemh({case_dir, "/regressors.hex"}, regressor_mem);
    end
    // The sign-off builds the bench with REF_NO_PORT_LOG, because a bench there must not write files.
`ifndef REF_NO_PORT_LOG
    if ($value$plusargs("log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
      if (log_file == 0) begin
        $fatal(1, "cannot open %s", log_name);
      end
    end
`endif
  end

  // state of the stand-in top
  int          cycle = 0;
  int          basis_index = 0;
  int          uplink_index = 0;
  int          event_index = 0;
  int          answer_index = 0;
  int          regressor_index = 0;
  int          reset_until = 0;
  int          last_reset = -1000;
  int          last_release = 0;
  logic [63:0] credit_history = '0;
  int          request_frame = -1;
  int          request_beat = -1;
  int          take_frame [$];
  int          declined [$];
  int          errors = 0;
  int          waits = 0;
  int          first_take = -1;
  int          last_take = -1;
  int          takes = 0;
  int          credit_low = 0;
  int          held_back = 0;

  task automatic note(input string line);
    if (log_file != 0) begin
      $fdisplay(log_file, "%s", line);
    end
  endtask

  task automatic fail(input string line);
    $display("BENCH ERROR cycle %0d: %s", cycle - 1, line);
    errors++;
  endtask

  always @(posedge clk) begin
    logic        in_reset;
    logic        due;
    logic [31:0] event_time;
    logic [7:0]  event_kind;
    logic [39:0] event_value;
    logic [7:0]  answer;
    string       answer_name;

    // checks on the previous cycle's outputs
    if (rst_n && cycle > last_reset + 2
        && $isunknown({basis_credit, adm_ok, adm_pass, rgr_valid, rgr_adapt, rgr_shift, stat_armed})) begin
      fail("a control output is unknown");
    end
    // The first reset acts by cycle 2, and nothing before it is judged (netlists start at random).
    if (cycle > 2 && adm_ok && adm_pass) begin
      fail("adm_ok and adm_pass both high");
    end
    if (request_frame >= 0 && cycle - 1 == request_frame + REF_ADM_LATENCY) begin
      answer = adm_ok ? 8'd1 : (adm_pass ? 8'd2 : 8'd0);
      answer_name = adm_ok ? "ok" : (adm_pass ? "pass" : "wait");
      note($sformatf("R %0d %0d %0d %s", request_frame, uplink_mem[request_beat][15:8],
                     uplink_mem[request_beat][7:0], answer_name));
      if (!adm_ok && !adm_pass) begin
        waits++;
      end
      if (check) begin
        if (answer_mem[answer_index][39:8] != 32'(request_frame)) begin
          fail($sformatf("request of frame %0d is not in the prediction", request_frame));
        end else if (answer_mem[answer_index][7:0] != answer) begin
          fail($sformatf("frame %0d answered %s, the model %0d", request_frame, answer_name,
                         answer_mem[answer_index][7:0]));
        end
        answer_index++;
      end
    end
    if (take_frame.size() > 0 && cycle - 1 == take_frame[0] + REF_TAKE_OFFSET + REF_RGR_LATENCY) begin
      note($sformatf("G %0d %0d %0d %0d %032h", take_frame[0], rgr_valid, rgr_shift, rgr_adapt, rgr_data));
      if (check) begin
        if (regressor_mem[regressor_index][175:144] != 32'(take_frame[0])) begin
          fail($sformatf("take of frame %0d is not in the prediction", take_frame[0]));
        end else if (regressor_mem[regressor_index][143:140] != {3'b000, rgr_valid}
                     || regressor_mem[regressor_index][139:136] != rgr_shift
                     || regressor_mem[regressor_index][135:132] != {3'b000, rgr_adapt}
                     || regressor_mem[regressor_index][127:0] != rgr_data) begin
          fail($sformatf("regressor of frame %0d differs from the model's", take_frame[0]));
        end
        regressor_index++;
      end
      void'(take_frame.pop_front());
    end else if (cycle > 2 && rgr_valid) begin
      fail("rgr_valid without a take");
    end

    // scheduled events
    cfg_rearm <= 1'b0;
    while (event_mem[event_index][79:48] != END_MARK && event_mem[event_index][79:48] <= 32'(cycle)) begin
      event_time = event_mem[event_index][79:48];
      event_kind = event_mem[event_index][47:40];
      event_value = event_mem[event_index][39:0];
      case (event_kind)
        8'd1: begin
          reset_until = cycle + int'(event_value[31:0]);
          rst_n <= 1'b0;
          last_reset = cycle;
          request_frame = -1;
          // The partition sees rst_n one cycle late, so a regressor due in the next cycle still comes.
          while (take_frame.size() > 0
                 && take_frame[take_frame.size() - 1] + REF_TAKE_OFFSET + REF_RGR_LATENCY > cycle + 1) begin
            void'(take_frame.pop_back());
          end
          note($sformatf("Y %0d", cycle));
        end
        8'd2: begin
          cfg_enable <= event_value[24];
          cfg_carrier_prbs <= event_value[23:16];
          cfg_align_offset <= event_value[11:0];
          note($sformatf("C %0d %0d %0d %0d", cycle, event_value[24], event_value[23:16],
                         $signed(event_value[11:0])));
        end
        8'd3: begin
          cfg_gate_threshold <= event_value[31:0];
          note($sformatf("H %0d %0d", cycle, event_value[31:0]));
        end
        8'd4: begin
          cfg_rearm <= 1'b1;
          note($sformatf("C %0d %0d %0d %0d", cycle, cfg_enable, cfg_carrier_prbs, $signed(cfg_align_offset)));
        end
        8'd5: begin
          declined.push_back(int'(event_time));
        end
        default: begin
          $fatal(1, "unknown event kind %0d", event_kind);
        end
      endcase
      event_index++;
    end
    if (reset_until > 0 && cycle >= reset_until) begin
      rst_n <= 1'b1;
      reset_until = 0;
      last_release = cycle;
      note($sformatf("X %0d", cycle));
      note($sformatf("C %0d %0d %0d %0d", cycle, cfg_enable, cfg_carrier_prbs, $signed(cfg_align_offset)));
    end
    in_reset = (reset_until > 0) || !rst_n;

    // frame and uplink requests
    frame <= ((cycle % FRAME_CYCLES) == FRAME_PHASE);
    adm_req_valid <= 1'b0;
    adm_take <= 1'b0;
    if ((cycle % FRAME_CYCLES) == FRAME_PHASE) begin
      if (!in_reset && uplink_mem[uplink_index][47:16] != END_MARK
          && uplink_mem[uplink_index][47:16] <= 32'(cycle)) begin
        adm_req_valid <= 1'b1;
        adm_req_symbol <= uplink_mem[uplink_index][11:8];
        adm_req_prb <= uplink_mem[uplink_index][6:0];
        request_frame = cycle;
        request_beat = uplink_index;
      end else begin
        request_frame = -1;
        note($sformatf("F %0d", cycle));
      end
    end
    if (request_frame >= 0 && cycle == request_frame + REF_TAKE_OFFSET && !in_reset) begin
      if ((adm_ok || adm_pass) && !(declined.size() > 0 && declined[0] == request_frame)) begin
        adm_take <= 1'b1;
        take_frame.push_back(request_frame);
        note($sformatf("T %0d", request_frame));
        uplink_index++;
        takes++;
        if (first_take < 0) begin
          first_take = cycle;
        end
        last_take = cycle;
      end
      while (declined.size() > 0 && declined[0] <= request_frame) begin
        void'(declined.pop_front());
      end
    end

    // basis pushes
    // The prediction of a checked case assumes that credit never holds a
    // beat back, so a beat held back after the credit refill is an error.
    basis_valid <= 1'b0;
    due = !in_reset && basis_mem[basis_index][175:144] != END_MARK
          && basis_mem[basis_index][175:144] <= 32'(cycle);
    if (due && credit_history[CREDIT_DELAY - 2]) begin
      basis_valid <= 1'b1;
      basis_first <= basis_mem[basis_index][136];
      basis_symbol <= basis_mem[basis_index][131:128];
      basis_data <= basis_mem[basis_index][127:0];
      note($sformatf("P %0d %0d %0d %032h", cycle, basis_mem[basis_index][136],
                     basis_mem[basis_index][131:128], basis_mem[basis_index][127:0]));
      basis_index++;
    end else if (due && cycle > last_release + RESET_CREDIT_DELAY) begin
      held_back++;
      if (check && held_back == 1) begin
        fail("credit held a basis beat back, so the prediction does not hold");
      end
    end
    credit_history <= {credit_history[62:0], basis_credit & !in_reset};
    if (!in_reset && cycle > last_reset + 20 && !basis_credit) begin
      credit_low++;
    end

    // end of case
    if (uplink_mem[uplink_index][47:16] == END_MARK && take_frame.size() == 0) begin
      if (check && (answer_mem[answer_index][39:8] != END_MARK || regressor_mem[regressor_index][175:144] != END_MARK)) begin
        fail("the prediction holds more answers or regressors than the run");
      end
      note($sformatf("E %0d takes %0d waits %0d first %0d last %0d errors %0d credit_low %0d held_back %0d",
                     cycle, takes, waits, first_take, last_take, errors, credit_low, held_back));
      if (log_file != 0) begin
        $fclose(log_file);
      end
      $display("%s: %0d takes, %0d waits, %0d cycles with credit low, %0d answers and %0d regressors checked",
               case_dir, takes, waits, credit_low, answer_index, regressor_index);
      if (takes == 0) begin
        fail("no uplink beat was taken");
      end
      if ($test$plusargs("measure") && takes > 1) begin
        $display("FIGURE cycles_per_beat %0.2f", real'(last_take - first_take) / real'(takes - 1));
      end
      if (errors != 0) begin
        $display("BENCH FAIL");
        $fatal(1, "%0d errors", errors);
      end
      $display("BENCH PASS");
      $finish;
    end
    if (cycle >= max_cycles) begin
      note($sformatf("E %0d timeout takes %0d", cycle, takes));
      if (log_file != 0) begin
        $fclose(log_file);
      end
      $display("BENCH FAIL");
      $fatal(1, "time-out at cycle %0d with %0d of the uplink beats taken", cycle, uplink_index);
    end
    cycle++;
  end

endmodule
