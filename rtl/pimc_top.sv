// Dabchick-PIMC top: u_ref, four RLS lanes and the PLL around the south strip's datapath.
// The admission control paces everything with a 48-cycle frame and admits one uplink beat a
// frame at most. Each beat fans out to the lanes with its regressor, comes back through the
// output buffer, and is measured on both sides by the meters. The registers, crossings and
// clock roots are in their own blocks in the east column.
module pimc_top
  import pimc_pkg::*;
(
  input  logic         basis_in_valid,
  output logic         basis_in_ready,
  input  logic         basis_in_first,
  input  logic [3:0]   basis_in_symbol,
  input  logic [127:0] basis_in_data,

  input  logic         ul_in_valid,
  output logic         ul_in_ready,
  input  logic [255:0] ul_in_data,
  input  logic [3:0]   ul_in_symbol,
  input  logic [6:0]   ul_in_prb,

  output logic         ul_out_valid,
  input  logic         ul_out_ready,
  output logic [255:0] ul_out_data,
  output logic [3:0]   ul_out_symbol,
  output logic [6:0]   ul_out_prb,
  output logic         core_clk_out,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         ref_clk,
  input  logic         rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks, resets and configuration
  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        ref_domain_clk;
  logic        apb_rst_n;
  logic        ref_rst_n;
  logic        apb_pll_lock;
  logic        pll_clk;
  logic        pll_lock;
  logic [15:0] pll_cfg;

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

  // core reset stages
  logic         ref_reset_n;
  logic         basis_reset_n;
  logic         admit_reset_n;
  logic         init_reset_n;
  logic         window_reset_n;
  logic         meter_reset_n;
  logic         out_reset_n;
  logic         lane_release;
  logic [LANES-1:0] strip_reset_n;
  logic [LANES-1:0] lane_reset_n;

  // registers at the partitions' north pins and on the way there
  logic                   ref_cfg_enable;
  logic [11:0]            ref_cfg_align_offset;
  logic [7:0]             ref_cfg_carrier_prbs;
  logic [31:0]            ref_cfg_gate_threshold;
  logic                   ref_cfg_rearm;
  logic [LANES-1:0][17:0] lane_cfg_lambda_inv;
  logic [LANES-1:0][15:0] lane_cfg_p0;
  logic [LANES-1:0][1:0]  lane_cfg_adapt_en;
  logic [LANES-1:0]       lane_init_start;
  logic [LANES-1:0][1:0]  lane_init_mask;
  logic [LANES-1:0]       busy_reset_n;
  logic [LANES-1:0]       lane_busy_south;
  logic [15:0]            window_meter_window;

  // reference partition ports
  logic         ref_frame;
  logic         ref_basis_valid;
  logic         ref_basis_first;
  logic [3:0]   ref_basis_symbol;
  logic [127:0] ref_basis_data;
  logic         ref_basis_credit;
  logic         ref_adm_req_valid;
  logic [3:0]   ref_adm_req_symbol;
  logic [6:0]   ref_adm_req_prb;
  logic         ref_adm_ok;
  logic         ref_adm_pass;
  logic         ref_adm_take;
  logic         ref_rgr_valid;
  logic         ref_rgr_adapt;
  logic [3:0]   ref_rgr_shift;
  logic [127:0] ref_rgr_data;
  logic         ref_stat_armed;
  logic         stat_armed;

  // admission
  logic       accept;
  logic [3:0] beat_symbol;
  logic [6:0] beat_prb;
  logic       lane_frame;
  logic       lane_beat;
  logic       lanes_empty;
  logic       drain_point;
  logic       init_idle;
  logic       init_busy;
  logic       lane_start;
  logic [7:0] lane_mask;
  logic       window_first;
  logic       window_last;
  logic       window_decide;
  logic       window_resolve;
  logic       window_decide_last;
  logic [5:0] frame_phase;
  logic       window_open;
  logic       meter_close;

  // regressor bus, one stage per lane
  logic [LANES-1:0]        bus_frame;
  logic [LANES-1:0]        bus_beat;
  logic [LANES-1:0]        bus_rgr_valid;
  logic [LANES-1:0]        bus_rgr_adapt;
  logic [LANES-1:0][3:0]   bus_rgr_shift;
  logic [LANES-1:0][127:0] bus_rgr_data;

  // lanes and their slices
  logic [LANES-1:0][10:0]                  lane_tag;
  logic [LANES-1:0][63:0]                  lane_in_data;
  logic [LANES-1:0]                        lane_out_valid;
  logic [LANES-1:0][63:0]                  lane_out_data;
  logic [LANES-1:0][3:0]                   lane_out_symbol;
  logic [LANES-1:0][6:0]                   lane_out_prb;
  logic [LANES-1:0]                        lane_stat_busy;
  logic [LANES-1:0]                        lane_busy;
  logic [LANES-1:0]                        exit_valid;
  logic [LANES:0][36:0]                    meter_bus;
  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] meter_pre_power;
  logic [ANTENNAS-1:0][TOP_METER_BITS-1:0] meter_post_power;

  // output
  logic                     slot_write;
  logic [TOP_SLOT_BITS-1:0] write_slot;
  logic                     out_load;
  logic [TOP_SLOT_BITS-1:0] read_slot;
  logic                     out_taken;

  // clocking and PLL
  pimc_pll u_pll (
    .ref_clk (ref_clk),
    .cfg     (pll_cfg),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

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

  // Core reset distribution. Each region takes core_rst_n through a flop of its own beside
  // its logic, so no reset net has to cross the die within one cycle. Every region is the
  // same one edge behind core_rst_n, which keeps their release in step.
  always_ff @(posedge core_clk) begin
    ref_reset_n <= core_rst_n;
    basis_reset_n <= core_rst_n;
    admit_reset_n <= core_rst_n;
    init_reset_n <= core_rst_n;
    window_reset_n <= core_rst_n;
    meter_reset_n <= core_rst_n;
    out_reset_n <= core_rst_n;
  end

  // registers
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
    .stat_init_busy     (init_busy),
    .stat_armed         (stat_armed),
    .meter_close        (meter_close),
    .meter_pre_power    (meter_pre_power),
    .meter_post_power   (meter_post_power),
    .ref_domain_clk     (ref_domain_clk),
    .ref_rst_n          (ref_rst_n),
    .pll_cfg            (pll_cfg)
  );

  // basis input
  pimc_top_basis u_basis (
    .clk             (core_clk),
    .rst_n           (basis_reset_n),
    .arst_n          (core_rst_n),
    .test_mode       (test_mode),
    .basis_in_valid  (basis_in_valid),
    .basis_in_ready  (basis_in_ready),
    .basis_in_first  (basis_in_first),
    .basis_in_symbol (basis_in_symbol),
    .basis_in_data   (basis_in_data),
    .basis_valid     (ref_basis_valid),
    .basis_first     (ref_basis_first),
    .basis_symbol    (ref_basis_symbol),
    .basis_data      (ref_basis_data),
    .basis_credit    (ref_basis_credit)
  );

  // uplink admission
  pimc_top_admit u_admit (
    .clk            (core_clk),
    .rst_n          (admit_reset_n),
    .arst_n         (core_rst_n),
    .test_mode      (test_mode),
    .ul_in_valid    (ul_in_valid),
    .ul_in_ready    (ul_in_ready),
    .ul_in_symbol   (ul_in_symbol),
    .ul_in_prb      (ul_in_prb),
    .accept         (accept),
    .beat_symbol    (beat_symbol),
    .beat_prb       (beat_prb),
    .ref_frame      (ref_frame),
    .adm_req_valid  (ref_adm_req_valid),
    .adm_req_symbol (ref_adm_req_symbol),
    .adm_req_prb    (ref_adm_req_prb),
    .adm_ok         (ref_adm_ok),
    .adm_pass       (ref_adm_pass),
    .adm_take       (ref_adm_take),
    .lane_frame     (lane_frame),
    .lane_beat      (lane_beat),
    .out_taken      (out_taken),
    .lane_exit      (exit_valid[LANES-1]),
    .lanes_empty    (lanes_empty),
    .drain_point    (drain_point),
    .frame_phase    (frame_phase),
    .init_idle      (init_idle),
    .cfg_loaded     (cfg_loaded),
    .window_last    (window_decide_last),
    .window_open    (window_open),
    .window_decide  (window_decide),
    .window_resolve (window_resolve)
  );

  // state initialization
  pimc_top_init u_init (
    .clk         (core_clk),
    .rst_n       (init_reset_n),
    .init_start  (cfg_init_start),
    .init_mask   (cfg_init_mask),
    .drain_point (drain_point),
    .lanes_empty (lanes_empty),
    .lane_busy   (lane_busy_south),
    .lane_start  (lane_start),
    .lane_mask   (lane_mask),
    .init_idle   (init_idle),
    .init_busy   (init_busy)
  );

  // Meter windows, beside the admission control. METER_WINDOW passes two registers on its way
  // from the core copies in the registers block.
  logic [15:0] window_config_mid;

  always_ff @(posedge core_clk) begin
    window_config_mid <= cfg_meter_window;
    window_meter_window <= window_config_mid;
  end

  pimc_top_window u_window (
    .clk          (core_clk),
    .rst_n        (window_reset_n),
    .meter_window (window_meter_window),
    .decide       (window_decide),
    .resolve      (window_resolve),
    .accept       (accept),
    .meter_close  (meter_close),
    .decide_last  (window_decide_last),
    .mark_first   (window_first),
    .mark_last    (window_last),
    .window_open  (window_open)
  );

  // meters, from the powers that the slices send east
  assign meter_bus[0] = '0;

  pimc_top_meter u_meter (
    .clk          (core_clk),
    .rst_n        (meter_reset_n),
    .scan_en      (scan_en),
    .phase        (frame_phase),
    .accept       (accept),
    .window_first (window_first),
    .window_last  (window_last),
    .entry        (meter_bus[LANES]),
    .meter_close  (meter_close),
    .pre_power    (meter_pre_power),
    .post_power   (meter_post_power)
  );

  // Reference partition. Its configuration comes from the core copies in the registers block
  // through two registers, the second beside its pins, and cfg_rearm keeps its place among
  // the values.
  logic [53:0] ref_config_mid;

  always_ff @(posedge core_clk) begin
    ref_config_mid <= {cfg_enable, cfg_align_offset, cfg_carrier_prbs, cfg_gate_threshold, cfg_rearm};
  end

  always_ff @(posedge core_clk) begin
    {ref_cfg_enable, ref_cfg_align_offset, ref_cfg_carrier_prbs, ref_cfg_gate_threshold, ref_cfg_rearm} <= ref_config_mid;
  end

  pimc_top_pipe #(.WIDTH(1), .RESET(1'b1)) u_ref_stat (
    .clk   (core_clk),
    .rst_n (ref_reset_n),
    .d     (ref_stat_armed),
    .q     (stat_armed)
  );

  pimc_ref u_ref (
    .clk                (core_clk),
    .rst_n              (ref_reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[LANES*LANE_SCAN_CHAINS +: REF_SCAN_CHAINS]),
    .scan_out           (scan_out[LANES*LANE_SCAN_CHAINS +: REF_SCAN_CHAINS]),
    .frame              (ref_frame),
    .basis_valid        (ref_basis_valid),
    .basis_first        (ref_basis_first),
    .basis_symbol       (ref_basis_symbol),
    .basis_data         (ref_basis_data),
    .basis_credit       (ref_basis_credit),
    .adm_req_valid      (ref_adm_req_valid),
    .adm_req_symbol     (ref_adm_req_symbol),
    .adm_req_prb        (ref_adm_req_prb),
    .adm_ok             (ref_adm_ok),
    .adm_pass           (ref_adm_pass),
    .adm_take           (ref_adm_take),
    .rgr_valid          (ref_rgr_valid),
    .rgr_adapt          (ref_rgr_adapt),
    .rgr_shift          (ref_rgr_shift),
    .rgr_data           (ref_rgr_data),
    .cfg_enable         (ref_cfg_enable),
    .cfg_align_offset   (ref_cfg_align_offset),
    .cfg_carrier_prbs   (ref_cfg_carrier_prbs),
    .cfg_gate_threshold (ref_cfg_gate_threshold),
    .cfg_rearm          (ref_cfg_rearm),
    .stat_armed         (ref_stat_armed)
  );

  // one core reset stage for each lane pitch of the strip
  always_ff @(posedge core_clk) begin
    strip_reset_n <= {LANES{core_rst_n}};
  end

  // regressor bus east along the south strip
  for (genvar k = 0; k < LANES; k++) begin : g_bus
    if (k == 0) begin : g_first
      pimc_top_rgr_stage u_stage (
        .clk          (core_clk),
        .rst_n        (strip_reset_n[k]),
        .scan_en      (scan_en),
        .frame_in     (lane_frame),
        .beat_in      (lane_beat),
        .rgr_valid_in (ref_rgr_valid),
        .rgr_adapt_in (ref_rgr_adapt),
        .rgr_shift_in (ref_rgr_shift),
        .rgr_data_in  (ref_rgr_data),
        .frame        (bus_frame[k]),
        .beat         (bus_beat[k]),
        .rgr_valid    (bus_rgr_valid[k]),
        .rgr_adapt    (bus_rgr_adapt[k]),
        .rgr_shift    (bus_rgr_shift[k]),
        .rgr_data     (bus_rgr_data[k])
      );
    end else begin : g_next
      pimc_top_rgr_stage u_stage (
        .clk          (core_clk),
        .rst_n        (strip_reset_n[k]),
        .scan_en      (scan_en),
        .frame_in     (bus_frame[k-1]),
        .beat_in      (bus_beat[k-1]),
        .rgr_valid_in (bus_rgr_valid[k-1]),
        .rgr_adapt_in (bus_rgr_adapt[k-1]),
        .rgr_shift_in (bus_rgr_shift[k-1]),
        .rgr_data_in  (bus_rgr_data[k-1]),
        .frame        (bus_frame[k]),
        .beat         (bus_beat[k]),
        .rgr_valid    (bus_rgr_valid[k]),
        .rgr_adapt    (bus_rgr_adapt[k]),
        .rgr_shift    (bus_rgr_shift[k]),
        .rgr_data     (bus_rgr_data[k])
      );
    end
  end

  // slices and lanes, west to east
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [10:0] tag_in;
    logic        tag_load;

    // Tags enter at the east end beside their pins and pass west.
    if (k == LANES - 1) begin : g_east
      assign tag_in = {beat_symbol, beat_prb};
      assign tag_load = accept;
    end else begin : g_west
      assign tag_in = lane_tag[k+1];
      assign tag_load = 1'b1;
    end

    pimc_top_slice #(.LANE(k)) u_slice (
      .clk            (core_clk),
      .rst_n          (strip_reset_n[k]),
      .scan_en        (scan_en),
      .ul_in_data     (ul_in_data[64*k +: 64]),
      .accept         (accept),
      .tag_in         (tag_in),
      .tag_load       (tag_load),
      .tag            (lane_tag[k]),
      .lane_in_data   (lane_in_data[k]),
      .lane_out_valid (lane_out_valid[k]),
      .lane_out_data  (lane_out_data[k]),
      .exit_valid     (exit_valid[k]),
      .slot_write     (slot_write),
      .write_slot     (write_slot),
      .out_load       (out_load),
      .read_slot      (read_slot),
      .ul_out_data    (ul_out_data[64*k +: 64]),
      .meter_in       (meter_bus[k]),
      .meter_out      (meter_bus[k+1])
    );

    // Busy reads high through a reset, so admission waits for the lanes' own word. The
    // register sits beside the lane's north pins, with a reset stage of its own.
    always_ff @(posedge core_clk) begin
      busy_reset_n[k] <= core_rst_n;
    end

    always_ff @(posedge core_clk) begin
      if (!busy_reset_n[k]) begin
        lane_busy[k] <= 1'b1;
      end else begin
        lane_busy[k] <= lane_stat_busy[k];
      end
    end

    // A second register takes busy down to the sequencer in the south strip. It is one cycle
    // later, which TOP_INIT_SETTLE covers.
    always_ff @(posedge core_clk) begin
      lane_busy_south[k] <= lane_busy[k];
    end
  end

  // The lanes stay in reset until the first configuration load after a core reset, so that
  // their own initialization writes the loaded INIT_P0 rather than its reset value.
  always_ff @(posedge core_clk) begin
    lane_release <= core_rst_n & cfg_loaded;
  end

  // Lane inputs on the north edge. The configuration copies sit in the registers block, far
  // from most lanes, so the configuration and the reset pass two registers on the way to each
  // lane and the reset stays one cycle behind the configuration. The initialization start and mask
  // take one register beside the pins, which TOP_INIT_SETTLE covers.
  for (genvar k = 0; k < LANES; k++) begin : g_lane_inputs
    logic [35:0] config_mid;
    logic        reset_mid_n;

    always_ff @(posedge core_clk) begin
      config_mid <= {cfg_lambda_inv, cfg_p0, cfg_adapt_en[2*k +: 2]};
      reset_mid_n <= lane_release;
    end

    always_ff @(posedge core_clk) begin
      {lane_cfg_lambda_inv[k], lane_cfg_p0[k], lane_cfg_adapt_en[k]} <= config_mid;
      lane_reset_n[k] <= reset_mid_n;
      lane_init_start[k] <= lane_start;
      lane_init_mask[k] <= lane_mask[2*k +: 2];
    end
  end

  // lanes, west to east
  pimc_lane u_lane0 (
    .clk            (core_clk),
    .rst_n          (lane_reset_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .frame          (bus_frame[0]),
    .ul_in_valid    (bus_beat[0]),
    .ul_in_data     (lane_in_data[0]),
    .ul_in_symbol   (lane_tag[0][10:7]),
    .ul_in_prb      (lane_tag[0][6:0]),
    .rgr_valid      (bus_rgr_valid[0]),
    .rgr_adapt      (bus_rgr_adapt[0]),
    .rgr_shift      (bus_rgr_shift[0]),
    .rgr_data       (bus_rgr_data[0]),
    .ul_out_valid   (lane_out_valid[0]),
    .ul_out_data    (lane_out_data[0]),
    .ul_out_symbol  (lane_out_symbol[0]),
    .ul_out_prb     (lane_out_prb[0]),
    .cfg_lambda_inv (lane_cfg_lambda_inv[0]),
    .cfg_p0         (lane_cfg_p0[0]),
    .cfg_adapt_en   (lane_cfg_adapt_en[0]),
    .cfg_init_start (lane_init_start[0]),
    .cfg_init_mask  (lane_init_mask[0]),
    .stat_init_busy (lane_stat_busy[0])
  );

  pimc_lane u_lane1 (
    .clk            (core_clk),
    .rst_n          (lane_reset_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .frame          (bus_frame[1]),
    .ul_in_valid    (bus_beat[1]),
    .ul_in_data     (lane_in_data[1]),
    .ul_in_symbol   (lane_tag[1][10:7]),
    .ul_in_prb      (lane_tag[1][6:0]),
    .rgr_valid      (bus_rgr_valid[1]),
    .rgr_adapt      (bus_rgr_adapt[1]),
    .rgr_shift      (bus_rgr_shift[1]),
    .rgr_data       (bus_rgr_data[1]),
    .ul_out_valid   (lane_out_valid[1]),
    .ul_out_data    (lane_out_data[1]),
    .ul_out_symbol  (lane_out_symbol[1]),
    .ul_out_prb     (lane_out_prb[1]),
    .cfg_lambda_inv (lane_cfg_lambda_inv[1]),
    .cfg_p0         (lane_cfg_p0[1]),
    .cfg_adapt_en   (lane_cfg_adapt_en[1]),
    .cfg_init_start (lane_init_start[1]),
    .cfg_init_mask  (lane_init_mask[1]),
    .stat_init_busy (lane_stat_busy[1])
  );

  pimc_lane u_lane2 (
    .clk            (core_clk),
    .rst_n          (lane_reset_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .frame          (bus_frame[2]),
    .ul_in_valid    (bus_beat[2]),
    .ul_in_data     (lane_in_data[2]),
    .ul_in_symbol   (lane_tag[2][10:7]),
    .ul_in_prb      (lane_tag[2][6:0]),
    .rgr_valid      (bus_rgr_valid[2]),
    .rgr_adapt      (bus_rgr_adapt[2]),
    .rgr_shift      (bus_rgr_shift[2]),
    .rgr_data       (bus_rgr_data[2]),
    .ul_out_valid   (lane_out_valid[2]),
    .ul_out_data    (lane_out_data[2]),
    .ul_out_symbol  (lane_out_symbol[2]),
    .ul_out_prb     (lane_out_prb[2]),
    .cfg_lambda_inv (lane_cfg_lambda_inv[2]),
    .cfg_p0         (lane_cfg_p0[2]),
    .cfg_adapt_en   (lane_cfg_adapt_en[2]),
    .cfg_init_start (lane_init_start[2]),
    .cfg_init_mask  (lane_init_mask[2]),
    .stat_init_busy (lane_stat_busy[2])
  );

  pimc_lane u_lane3 (
    .clk            (core_clk),
    .rst_n          (lane_reset_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .frame          (bus_frame[3]),
    .ul_in_valid    (bus_beat[3]),
    .ul_in_data     (lane_in_data[3]),
    .ul_in_symbol   (lane_tag[3][10:7]),
    .ul_in_prb      (lane_tag[3][6:0]),
    .rgr_valid      (bus_rgr_valid[3]),
    .rgr_adapt      (bus_rgr_adapt[3]),
    .rgr_shift      (bus_rgr_shift[3]),
    .rgr_data       (bus_rgr_data[3]),
    .ul_out_valid   (lane_out_valid[3]),
    .ul_out_data    (lane_out_data[3]),
    .ul_out_symbol  (lane_out_symbol[3]),
    .ul_out_prb     (lane_out_prb[3]),
    .cfg_lambda_inv (lane_cfg_lambda_inv[3]),
    .cfg_p0         (lane_cfg_p0[3]),
    .cfg_adapt_en   (lane_cfg_adapt_en[3]),
    .cfg_init_start (lane_init_start[3]),
    .cfg_init_mask  (lane_init_mask[3]),
    .stat_init_busy (lane_stat_busy[3])
  );

  // output handshake
  pimc_top_out u_out (
    .clk             (core_clk),
    .rst_n           (out_reset_n),
    .arst_n          (core_rst_n),
    .test_mode       (test_mode),
    .lane_out_valid  (lane_out_valid[LANES-1]),
    .lane_out_symbol (lane_out_symbol[LANES-1]),
    .lane_out_prb    (lane_out_prb[LANES-1]),
    .exit_valid      (exit_valid[LANES-1]),
    .slot_write      (slot_write),
    .write_slot      (write_slot),
    .out_load        (out_load),
    .read_slot       (read_slot),
    .out_taken       (out_taken),
    .ul_out_valid    (ul_out_valid),
    .ul_out_ready    (ul_out_ready),
    .ul_out_symbol   (ul_out_symbol),
    .ul_out_prb      (ul_out_prb)
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
