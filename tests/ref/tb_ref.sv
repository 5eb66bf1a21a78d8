// Unit testbench of pimc_ref: plays one case and logs every port event
//
// The testbench stands in for the top. It pushes basis beats no earlier than
// their scheduled cycle and only while the credit seen six cycles before is
// high, requests the waiting uplink beat in each frame and takes it when the
// answer is ok or pass. check_ref.py replays the log through the model.
`timescale 1ns/1ps

module tb_ref;
  import pimc_pkg::*;

  localparam int FRAME_PHASE = 5;
  localparam int CREDIT_DELAY = 6;
  localparam int MAX_BASIS = 40000;
  localparam int MAX_UPLINK = 40000;
  localparam int MAX_EVENTS = 256;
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

  always #0.5 clk = !clk;

  // case files
  logic [175:0] basis_mem [MAX_BASIS];
  logic [47:0]  uplink_mem [MAX_UPLINK];
  logic [79:0]  event_mem [MAX_EVENTS];
  string        case_dir;
  string        log_name;
  int           log_file;
  int           max_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log=FILE given");
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 2000000;
    end
    for (int k = 0; k < MAX_BASIS; k++) basis_mem[k] = {END_MARK, 144'd0};
    for (int k = 0; k < MAX_UPLINK; k++) uplink_mem[k] = {END_MARK, 16'd0};
    for (int k = 0; k < MAX_EVENTS; k++) event_mem[k] = {END_MARK, 48'd0};
    $readmemh({case_dir, "/basis.hex"}, basis_mem);
    $readmemh({case_dir, "/uplink.hex"}, uplink_mem);
    $readmemh({case_dir, "/events.hex"}, event_mem);
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot open %s", log_name);
    end
  end

  // state of the stand-in top
  int          cycle = 0;
  int          basis_index = 0;
  int          uplink_index = 0;
  int          event_index = 0;
  int          reset_until = 0;
  int          last_reset = -1000;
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

  always @(posedge clk) begin
    logic        in_reset;
    logic [31:0] event_time;
    logic [7:0]  event_kind;
    logic [39:0] event_value;

    // checks on the previous cycle's outputs
    if (rst_n && cycle > last_reset + 2
        && $isunknown({basis_credit, adm_ok, adm_pass, rgr_valid, rgr_adapt, rgr_shift, stat_armed})) begin
      $display("ERROR cycle %0d: a control output is unknown", cycle - 1);
      errors++;
    end
    if (adm_ok && adm_pass) begin
      $display("ERROR cycle %0d: adm_ok and adm_pass both high", cycle - 1);
      errors++;
    end
    if (request_frame >= 0 && cycle - 1 == request_frame + REF_ADM_LATENCY) begin
      $fdisplay(log_file, "R %0d %0d %0d %s", request_frame,
                uplink_mem[request_beat][15:8], uplink_mem[request_beat][7:0],
                adm_ok ? "ok" : (adm_pass ? "pass" : "wait"));
      if (!adm_ok && !adm_pass) waits++;
    end
    if (take_frame.size() > 0 && cycle - 1 == take_frame[0] + REF_TAKE_OFFSET + REF_RGR_LATENCY) begin
      $fdisplay(log_file, "G %0d %0d %0d %0d %032h", take_frame[0], rgr_valid, rgr_shift, rgr_adapt, rgr_data);
      void'(take_frame.pop_front());
    end else if (rgr_valid) begin
      $display("ERROR cycle %0d: rgr_valid without a take", cycle - 1);
      errors++;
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
          while (take_frame.size() > 0
                 && take_frame[take_frame.size() - 1] + REF_TAKE_OFFSET + REF_RGR_LATENCY > cycle) begin
            void'(take_frame.pop_back());
          end
          $fdisplay(log_file, "Y %0d", cycle);
        end
        8'd2: begin
          cfg_enable <= event_value[24];
          cfg_carrier_prbs <= event_value[23:16];
          cfg_align_offset <= event_value[11:0];
          $fdisplay(log_file, "C %0d %0d %0d %0d", cycle, event_value[24], event_value[23:16],
                    $signed(event_value[11:0]));
        end
        8'd3: begin
          cfg_gate_threshold <= event_value[31:0];
          $fdisplay(log_file, "H %0d %0d", cycle, event_value[31:0]);
        end
        8'd4: begin
          cfg_rearm <= 1'b1;
          $fdisplay(log_file, "C %0d %0d %0d %0d", cycle, cfg_enable, cfg_carrier_prbs, $signed(cfg_align_offset));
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
      $fdisplay(log_file, "X %0d", cycle);
      $fdisplay(log_file, "C %0d %0d %0d %0d", cycle, cfg_enable, cfg_carrier_prbs, $signed(cfg_align_offset));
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
        $fdisplay(log_file, "F %0d", cycle);
      end
    end
    if (request_frame >= 0 && cycle == request_frame + REF_TAKE_OFFSET && !in_reset) begin
      if ((adm_ok || adm_pass) && !(declined.size() > 0 && declined[0] == request_frame)) begin
        adm_take <= 1'b1;
        take_frame.push_back(request_frame);
        $fdisplay(log_file, "T %0d", request_frame);
        uplink_index++;
        takes++;
        if (first_take < 0) first_take = cycle;
        last_take = cycle;
      end
      while (declined.size() > 0 && declined[0] <= request_frame) void'(declined.pop_front());
    end

    // basis pushes
    basis_valid <= 1'b0;
    if (!in_reset && basis_mem[basis_index][175:144] != END_MARK
        && basis_mem[basis_index][175:144] <= 32'(cycle)
        && credit_history[CREDIT_DELAY - 2]) begin
      basis_valid <= 1'b1;
      basis_first <= basis_mem[basis_index][136];
      basis_symbol <= basis_mem[basis_index][131:128];
      basis_data <= basis_mem[basis_index][127:0];
      $fdisplay(log_file, "P %0d %0d %0d %032h", cycle, basis_mem[basis_index][136],
                basis_mem[basis_index][131:128], basis_mem[basis_index][127:0]);
      basis_index++;
    end
    credit_history <= {credit_history[62:0], basis_credit & !in_reset};
    if (!in_reset && cycle > last_reset + 20 && !basis_credit) begin
      credit_low++;
    end

    // end of case
    if (uplink_mem[uplink_index][47:16] == END_MARK && take_frame.size() == 0) begin
      $fdisplay(log_file, "E %0d takes %0d waits %0d first %0d last %0d errors %0d credit_low %0d", cycle, takes,
                waits, first_take, last_take, errors, credit_low);
      $fclose(log_file);
      if (errors != 0) begin
        $fatal(1, "%0d protocol errors", errors);
      end
      $finish;
    end
    if (cycle >= max_cycles) begin
      $fdisplay(log_file, "E %0d timeout takes %0d", cycle, takes);
      $fclose(log_file);
      $fatal(1, "time-out at cycle %0d with %0d of the uplink beats taken", cycle, uplink_index);
    end
    cycle++;
  end

endmodule
