// The APB register file and every crossing out of it. A write of a configuration
// register marks the configuration pending, and the whole set is then copied into
// held registers and sent to the core by a toggle handshake. PLL_CFG goes the same
// way into the reference domain, INIT START crosses as a four-phase request, and
// the meter snapshot comes back by a toggle handshake into APB shadow registers.
module pimc_top_regs
  import pimc_pkg::*;
(
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         apb_pll_lock,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         core_clk,
  input  logic         core_rst_n,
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
  output logic         cfg_init_start,
  output logic [7:0]   cfg_init_mask,
  input  logic         stat_init_busy,
  input  logic         stat_armed,
  input  logic         meter_close,
  input  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] meter_pre_power,
  input  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] meter_post_power,

  input  logic         ref_domain_clk,
  input  logic         ref_rst_n,
  output logic [15:0]  pll_cfg
);

  // register indices
  typedef enum logic [4:0] {
    REG_NONE,
    REG_ID,
    REG_CTRL,
    REG_CARRIER,
    REG_ALIGN,
    REG_LAMBDA,
    REG_P0,
    REG_GATE,
    REG_METER,
    REG_INIT,
    REG_STATUS,
    REG_PLL_CFG,
    REG_METER_SEQ,
    REG_METER_PRE_LO,
    REG_METER_PRE_HI,
    REG_METER_POST_LO,
    REG_METER_POST_HI
  } register_t;

  localparam logic [31:0] ID_VALUE = 32'h50494D43;
  localparam logic [17:0] LAMBDA_MIN = 18'h10000;
  localparam logic [17:0] LAMBDA_MAX = 18'h14000;

  // APB registers
  logic        ctrl_enable;
  logic [7:0]  ctrl_adapt_en;
  logic [7:0]  carrier_prbs;
  logic [11:0] align_offset;
  logic [17:0] lambda_inv;
  logic [15:0] init_p0;
  logic [31:0] gate_threshold;
  logic [15:0] meter_window;
  logic [7:0]  init_mask;
  logic [15:0] pll_cfg_value;

  // access decode
  register_t   access_register;
  logic [2:0]  access_antenna;
  logic        access_read_only;
  logic        access_range_error;
  logic        access_error;
  logic [31:0] read_value;
  logic        respond;
  logic        pready_rst_n;
  logic        write_ok;
  register_t   write_register;
  logic        write_commit;
  logic        config_write;

  // configuration crossing
  logic        config_pending;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_acknowledge_sync;
  logic        core_loaded_sync;
  logic        config_start;
  logic        hold_enable;
  logic [7:0]  hold_adapt_en;
  logic [7:0]  hold_carrier_prbs;
  logic [11:0] hold_align_offset;
  logic [17:0] hold_lambda_inv;
  logic [15:0] hold_p0;
  logic [31:0] hold_gate_threshold;
  logic [15:0] hold_meter_window;

  // INIT crossing
  logic        init_request;
  logic        init_acknowledge;
  logic        init_acknowledge_sync;
  logic        core_init_busy;
  logic        core_init_busy_sync;
  logic        init_busy;
  logic [7:0]  hold_init_mask;

  // PLL_CFG crossing
  logic        pll_pending;
  logic        pll_request;
  logic        pll_seen;
  logic        pll_seen_sync;
  logic        pll_start;
  logic [15:0] hold_pll_cfg;

  // status and meters
  logic        core_armed;
  logic        core_armed_sync;
  logic        snapshot_request;
  logic        snapshot_request_sync;
  logic        snapshot_seen;
  logic [15:0] snapshot_sequence;
  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] snapshot_pre_power;
  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] snapshot_post_power;
  logic [15:0] shadow_sequence;
  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] shadow_pre_power;
  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] shadow_post_power;

  // address map
  always_comb begin
    access_register = REG_NONE;
    access_antenna = apb_paddr[5:3];
    if (apb_paddr[1:0] == 2'b00) begin
      case (apb_paddr[11:2])
        10'h000: access_register = REG_ID;
        10'h001: access_register = REG_CTRL;
        10'h002: access_register = REG_CARRIER;
        10'h003: access_register = REG_ALIGN;
        10'h004: access_register = REG_LAMBDA;
        10'h005: access_register = REG_P0;
        10'h006: access_register = REG_GATE;
        10'h007: access_register = REG_METER;
        10'h008: access_register = REG_INIT;
        10'h009: access_register = REG_STATUS;
        10'h00A: access_register = REG_PLL_CFG;
        10'h00C: access_register = REG_METER_SEQ;
        default: begin
          if (apb_paddr[11:6] == 6'h01) begin
            access_register = apb_paddr[2] ? REG_METER_PRE_HI : REG_METER_PRE_LO;
          end else if (apb_paddr[11:6] == 6'h02) begin
            access_register = apb_paddr[2] ? REG_METER_POST_HI : REG_METER_POST_LO;
          end
        end
      endcase
    end
  end

  // write checks
  always_comb begin
    access_read_only = 1'b0;
    access_range_error = 1'b0;
    case (access_register)
      REG_ID,
      REG_STATUS,
      REG_METER_SEQ,
      REG_METER_PRE_LO,
      REG_METER_PRE_HI,
      REG_METER_POST_LO,
      REG_METER_POST_HI: access_read_only = 1'b1;
      REG_CARRIER: access_range_error = (apb_pwdata[7:0] == 8'd0) | (apb_pwdata[7:0] > 8'd128);
      REG_LAMBDA: access_range_error = (apb_pwdata[17:0] < LAMBDA_MIN) | (apb_pwdata[17:0] > LAMBDA_MAX);
      REG_METER: access_range_error = apb_pwdata[15:0] == 16'd0;
      REG_INIT: access_range_error = apb_pwdata[0] & (init_busy | (apb_pwdata[15:8] == 8'd0));
      default: access_range_error = 1'b0;
    endcase
  end

  assign access_error = (access_register == REG_NONE)
                        | (apb_pwrite & (access_read_only | access_range_error));

  // read data
  always_comb begin
    read_value = '0;
    case (access_register)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {16'd0, ctrl_adapt_en, 7'd0, ctrl_enable};
      REG_CARRIER: read_value = {24'd0, carrier_prbs};
      REG_ALIGN: read_value = {20'd0, align_offset};
      REG_LAMBDA: read_value = {14'd0, lambda_inv};
      REG_P0: read_value = {16'd0, init_p0};
      REG_GATE: read_value = gate_threshold;
      REG_METER: read_value = {16'd0, meter_window};
      REG_INIT: read_value = {init_busy, 15'd0, init_mask, 8'd0};
      REG_STATUS: read_value = {28'd0, core_armed_sync, init_busy, core_loaded_sync, apb_pll_lock};
      REG_PLL_CFG: read_value = {16'd0, pll_cfg_value};
      REG_METER_SEQ: read_value = {16'd0, shadow_sequence};
      REG_METER_PRE_LO: read_value = shadow_pre_power[access_antenna][31:0];
      REG_METER_PRE_HI: read_value = 32'(shadow_pre_power[access_antenna][TOP_METER_BITS-1:32]);
      REG_METER_POST_LO: read_value = shadow_post_power[access_antenna][31:0];
      REG_METER_POST_HI: read_value = 32'(shadow_post_power[access_antenna][TOP_METER_BITS-1:32]);
      default: read_value = '0;
    endcase
  end

  // APB response
  // Everything is decided at the edge that ends the setup phase. An access that
  // began while the block was in reset waits until the first edge after release.
  assign respond = apb_psel & ~apb_pready;

  // pready's clear is blocked in test mode, as apb_rst_n is a scan flop in shift
  assign pready_rst_n = apb_rst_n | test_mode;

  always_ff @(posedge apb_clk or negedge pready_rst_n) begin
    if (!pready_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= respond;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      write_ok <= 1'b0;
      write_register <= REG_NONE;
    end else if (respond) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= access_error;
      write_ok <= apb_pwrite & ~access_error;
      write_register <= access_register;
    end
  end

  // Writes land at the edge that ends the access phase, with pwdata still held.
  assign write_commit = apb_psel & apb_penable & apb_pready & write_ok;

  assign config_write = write_commit
                        & ((write_register == REG_CTRL)
                           | (write_register == REG_CARRIER)
                           | (write_register == REG_ALIGN)
                           | (write_register == REG_LAMBDA)
                           | (write_register == REG_P0)
                           | (write_register == REG_GATE)
                           | (write_register == REG_METER));

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_adapt_en <= 8'hFF;
      carrier_prbs <= 8'd106;
      align_offset <= '0;
      lambda_inv <= 18'h10296;
      init_p0 <= TOP_P0_DEFAULT;
      gate_threshold <= '0;
      meter_window <= 16'd1272;
      init_mask <= '0;
      pll_cfg_value <= 16'h0015;
    end else if (write_commit) begin
      case (write_register)
        REG_CTRL: begin
          ctrl_enable <= apb_pwdata[0];
          ctrl_adapt_en <= apb_pwdata[15:8];
        end
        REG_CARRIER: carrier_prbs <= apb_pwdata[7:0];
        REG_ALIGN: align_offset <= apb_pwdata[11:0];
        REG_LAMBDA: lambda_inv <= apb_pwdata[17:0];
        REG_P0: init_p0 <= apb_pwdata[15:0];
        REG_GATE: gate_threshold <= apb_pwdata;
        REG_METER: meter_window <= apb_pwdata[15:0];
        REG_INIT: begin
          if (apb_pwdata[0]) begin
            init_mask <= apb_pwdata[15:8];
          end
        end
        REG_PLL_CFG: pll_cfg_value <= apb_pwdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // configuration transfer
  // pending is set after reset so that the core also takes the defaults after
  // an APB reset, and a core without a loaded copy asks for a transfer itself.
  pimc_sync u_config_acknowledge_sync (
    .clk (apb_clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  assign config_start = (config_request == config_acknowledge_sync) & (config_pending | ~core_loaded_sync);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_pending <= (config_pending & ~config_start) | config_write;
      if (config_start) begin
        config_request <= ~config_request;
      end
    end
  end

  // Held words change only when a transfer starts, and never reset, so the core
  // can take them at any time that its synchronized toggle allows.
  always_ff @(posedge apb_clk) begin
    if (config_start & apb_rst_n) begin
      hold_enable <= ctrl_enable;
      hold_adapt_en <= ctrl_adapt_en;
      hold_carrier_prbs <= carrier_prbs;
      hold_align_offset <= align_offset;
      hold_lambda_inv <= lambda_inv;
      hold_p0 <= init_p0;
      hold_gate_threshold <= gate_threshold;
      hold_meter_window <= meter_window;
    end
  end

  // INIT start request
  pimc_sync u_init_acknowledge_sync (
    .clk (apb_clk),
    .d   (init_acknowledge),
    .q   (init_acknowledge_sync)
  );

  pimc_sync u_core_init_busy_sync (
    .clk (apb_clk),
    .d   (core_init_busy),
    .q   (core_init_busy_sync)
  );

  assign init_busy = init_request | init_acknowledge_sync | core_init_busy_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      init_request <= 1'b0;
    end else if (write_commit & (write_register == REG_INIT) & apb_pwdata[0]) begin
      init_request <= 1'b1;
    end else if (init_acknowledge_sync) begin
      init_request <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (write_commit & (write_register == REG_INIT) & apb_pwdata[0]) begin
      hold_init_mask <= apb_pwdata[15:8];
    end
  end

  // PLL_CFG transfer
  pimc_sync u_pll_seen_sync (
    .clk (apb_clk),
    .d   (pll_seen),
    .q   (pll_seen_sync)
  );

  assign pll_start = (pll_request == pll_seen_sync) & pll_pending;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pll_pending <= 1'b0;
      pll_request <= 1'b0;
    end else begin
      pll_pending <= (pll_pending & ~pll_start) | (write_commit & (write_register == REG_PLL_CFG));
      if (pll_start) begin
        pll_request <= ~pll_request;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (pll_start & apb_rst_n) begin
      hold_pll_cfg <= pll_cfg_value;
    end
  end

  // status from the core
  pimc_sync u_core_loaded_sync (
    .clk (apb_clk),
    .d   (cfg_loaded),
    .q   (core_loaded_sync)
  );

  pimc_sync u_core_armed_sync (
    .clk (apb_clk),
    .d   (core_armed),
    .q   (core_armed_sync)
  );

  // meter shadows
  pimc_sync u_snapshot_request_sync (
    .clk (apb_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  // In reset the last-seen toggle follows the request, so a snapshot that is in
  // flight at an APB reset is dropped and the shadows read 0 until the next one.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      snapshot_seen <= snapshot_request_sync;
      shadow_sequence <= '0;
      shadow_pre_power <= '0;
      shadow_post_power <= '0;
    end else if (snapshot_request_sync != snapshot_seen) begin
      snapshot_seen <= snapshot_request_sync;
      shadow_sequence <= snapshot_sequence;
      shadow_pre_power <= snapshot_pre_power;
      shadow_post_power <= snapshot_post_power;
    end
  end

  // core end
  pimc_top_regs_core u_core (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .config_request      (config_request),
    .config_acknowledge  (config_acknowledge),
    .hold_enable         (hold_enable),
    .hold_adapt_en       (hold_adapt_en),
    .hold_carrier_prbs   (hold_carrier_prbs),
    .hold_align_offset   (hold_align_offset),
    .hold_lambda_inv     (hold_lambda_inv),
    .hold_p0             (hold_p0),
    .hold_gate_threshold (hold_gate_threshold),
    .hold_meter_window   (hold_meter_window),
    .cfg_loaded          (cfg_loaded),
    .cfg_enable          (cfg_enable),
    .cfg_adapt_en        (cfg_adapt_en),
    .cfg_carrier_prbs    (cfg_carrier_prbs),
    .cfg_align_offset    (cfg_align_offset),
    .cfg_lambda_inv      (cfg_lambda_inv),
    .cfg_p0              (cfg_p0),
    .cfg_gate_threshold  (cfg_gate_threshold),
    .cfg_meter_window    (cfg_meter_window),
    .cfg_rearm           (cfg_rearm),
    .init_request        (init_request),
    .hold_init_mask      (hold_init_mask),
    .init_acknowledge    (init_acknowledge),
    .cfg_init_start      (cfg_init_start),
    .cfg_init_mask       (cfg_init_mask),
    .stat_init_busy      (stat_init_busy),
    .init_busy           (core_init_busy),
    .stat_armed          (stat_armed),
    .armed               (core_armed),
    .meter_close         (meter_close),
    .meter_pre_power     (meter_pre_power),
    .meter_post_power    (meter_post_power),
    .snapshot_request    (snapshot_request),
    .snapshot_seen       (snapshot_seen),
    .snapshot_sequence   (snapshot_sequence),
    .snapshot_pre_power  (snapshot_pre_power),
    .snapshot_post_power (snapshot_post_power)
  );

  // PLL control end
  pimc_top_regs_ref u_ref_end (
    .ref_domain_clk (ref_domain_clk),
    .ref_rst_n      (ref_rst_n),
    .pll_request    (pll_request),
    .pll_seen       (pll_seen),
    .hold_pll_cfg   (hold_pll_cfg),
    .pll_cfg        (pll_cfg)
  );

endmodule
