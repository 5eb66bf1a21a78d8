// Core clock end of the configuration, INIT and meter crossings
module pimc_top_regs_core
  import pimc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic         config_request,
  output logic         config_acknowledge,
  input  logic         hold_enable,
  input  logic [7:0]   hold_adapt_en,
  input  logic [7:0]   hold_carrier_prbs,
  input  logic [11:0]  hold_align_offset,
  input  logic [17:0]  hold_lambda_inv,
  input  logic [15:0]  hold_p0,
  input  logic [31:0]  hold_gate_threshold,
  input  logic [15:0]  hold_meter_window,

  output logic         cfg_loaded,
  output logic         cfg_enable,
  output logic [7:0]   cfg_adapt_en,
  output logic [7:0]   cfg_carrier_prbs,
  output logic [11:0]  cfg_align_offset,
  output logic [17:0]  cfg_lambda_inv,
  output logic [15:0]  cfg_p0,
  output logic [31:0]  cfg_gate_threshold,
  output logic [15:0]  cfg_meter_window,
  output logic         cfg_rearm,

  input  logic         init_request,
  input  logic [7:0]   hold_init_mask,
  output logic         init_acknowledge,
  output logic         cfg_init_start,
  output logic [7:0]   cfg_init_mask,
  input  logic         stat_init_busy,
  output logic         init_busy,

  input  logic         stat_armed,
  output logic         armed,

  input  logic         meter_close,
  input  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] meter_pre_power,
  input  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] meter_post_power,
  output logic         snapshot_request,
  input  logic         snapshot_seen,
  output logic [15:0]  snapshot_sequence,
  output logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] snapshot_pre_power,
  output logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] snapshot_post_power
);

  logic config_request_sync;
  logic config_capture;
  logic config_seen;
  logic config_take;
  logic config_take_q;
  logic first_load_q;
  logic previous_enable;
  logic [7:0] previous_carrier_prbs;
  logic [11:0] previous_align_offset;
  logic init_request_sync;
  logic init_arrive;
  logic snapshot_seen_sync;
  logic snapshot_busy;
  logic snapshot_load;
  logic [15:0] window_count;
  logic region_rst_n;
  logic crossing_rst_n;

  // The flops that the APB side samples (the configuration acknowledge, the snapshot
  // toggle and the status bits) are cleared without a clock, because the core clock
  // is stopped until the PLL locks and the APB side must read known values meanwhile.
  pimc_top_reset_stage u_crossing_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (crossing_rst_n)
  );

  // configuration words
  pimc_sync u_config_request_sync (
    .clk (core_clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  assign config_capture = config_request_sync != config_seen;

  // In reset the last-seen toggle follows the request, so a transfer that lands
  // during the reset is absorbed. cfg_loaded low then makes the APB side send again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_seen <= config_request_sync;
      config_take <= 1'b0;
    end else begin
      if (config_capture) begin
        config_seen <= config_request_sync;
      end
      config_take <= config_capture;
    end
  end

  // The copy loads one cycle after the toggle is seen, from a flop of its own,
  // to keep the wide enable off the synchronizer. The acknowledge leaves with it.
  always_ff @(posedge core_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_seen;
    end
  end

  // The copies and the snapshot control take the core reset one edge late, through a flop
  // of their own among them, so the synchronizer's net stays short.
  always_ff @(posedge core_clk) begin
    region_rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      cfg_loaded <= 1'b0;
    end else if (config_take) begin
      cfg_loaded <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!region_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_adapt_en <= 8'hFF;
      cfg_carrier_prbs <= 8'd106;
      cfg_align_offset <= '0;
      cfg_lambda_inv <= 18'h10296;
      cfg_p0 <= TOP_P0_DEFAULT;
      cfg_gate_threshold <= '0;
      cfg_meter_window <= 16'd1272;
    end else if (config_take) begin
      cfg_enable <= hold_enable;
      cfg_adapt_en <= hold_adapt_en;
      cfg_carrier_prbs <= hold_carrier_prbs;
      cfg_align_offset <= hold_align_offset;
      cfg_lambda_inv <= hold_lambda_inv;
      cfg_p0 <= hold_p0;
      cfg_gate_threshold <= hold_gate_threshold;
      cfg_meter_window <= hold_meter_window;
    end
  end

  // re-arm on a change of the stream fields
  always_ff @(posedge core_clk) begin
    if (config_take) begin
      previous_enable <= cfg_enable;
      previous_carrier_prbs <= cfg_carrier_prbs;
      previous_align_offset <= cfg_align_offset;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_take_q <= 1'b0;
      first_load_q <= 1'b0;
      cfg_rearm <= 1'b0;
    end else begin
      config_take_q <= config_take;
      first_load_q <= config_take & ~cfg_loaded;
      cfg_rearm <= config_take_q
                   & (first_load_q
                      | (previous_enable != cfg_enable)
                      | (previous_carrier_prbs != cfg_carrier_prbs)
                      | (previous_align_offset != cfg_align_offset));
    end
  end

  // INIT start, four-phase
  pimc_sync u_init_request_sync (
    .clk (core_clk),
    .d   (init_request),
    .q   (init_request_sync)
  );

  assign init_arrive = init_request_sync & ~init_acknowledge & core_rst_n;

  // A request that is pending at a core reset is acknowledged and dropped,
  // because the reset initializes every antenna anyway.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_acknowledge <= init_request_sync;
      cfg_init_start <= 1'b0;
      cfg_init_mask <= '0;
    end else begin
      if (init_arrive) begin
        init_acknowledge <= 1'b1;
        cfg_init_mask <= hold_init_mask;
      end else if (!init_request_sync) begin
        init_acknowledge <= 1'b0;
      end
      cfg_init_start <= init_arrive;
    end
  end

  // Busy is set without a clock, so INIT_BUSY reads 1 while the core waits for lock,
  // whatever the acknowledge holds then.
  always_ff @(posedge core_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      init_busy <= 1'b1;
    end else begin
      init_busy <= stat_init_busy | cfg_init_start;
    end
  end

  // status for the APB side
  always_ff @(posedge core_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= stat_armed;
    end
  end

  // meter snapshot
  pimc_sync u_snapshot_seen_sync (
    .clk (core_clk),
    .d   (snapshot_seen),
    .q   (snapshot_seen_sync)
  );

  assign snapshot_busy = snapshot_request != snapshot_seen_sync;
  assign snapshot_load = meter_close & ~snapshot_busy & region_rst_n;

  always_ff @(posedge core_clk) begin
    if (!region_rst_n) begin
      window_count <= '0;
    end else if (meter_close) begin
      window_count <= window_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= ~snapshot_request;
    end
  end

  // The snapshot has no reset, so that a core reset never changes it while
  // the APB side may be taking it.
  always_ff @(posedge core_clk) begin
    if (snapshot_load) begin
      snapshot_sequence <= window_count + 16'd1;
      snapshot_pre_power <= meter_pre_power;
      snapshot_post_power <= meter_post_power;
    end
  end

endmodule
