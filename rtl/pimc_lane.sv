// RLS lane for two antennas. A beat and its regressor are taken in the frame cycle, the
// state of a PRB is read from the four SRAMs and loaded into the antenna's working bank at
// the first cancelled beat of each visit, as its previous update ends, and the datapath
// updates that bank. A visit is a run of beats with one (symbol, PRB) tag, passed beats
// included, of at most twelve beats. Every adapted update is copied as it ends and written
// back to the SRAMs with the forgetting factor applied, with the LAMBDA_INV that the lane
// took with the beat, so a later load of the same PRB finds it there. The result leaves
// LANE_OUT_LATENCY cycles after the frame cycle.
module pimc_lane
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic         frame,

  input  logic         ul_in_valid,
  input  logic [63:0]  ul_in_data,
  input  logic [3:0]   ul_in_symbol,
  input  logic [6:0]   ul_in_prb,

  input  logic         rgr_valid,
  input  logic         rgr_adapt,
  input  logic [3:0]   rgr_shift,
  input  logic [127:0] rgr_data,

  output logic         ul_out_valid,
  output logic [63:0]  ul_out_data,
  output logic [3:0]   ul_out_symbol,
  output logic [6:0]   ul_out_prb,

  input  logic [17:0]  cfg_lambda_inv,
  input  logic [15:0]  cfg_p0,
  input  logic [1:0]   cfg_adapt_en,
  input  logic         cfg_init_start,
  input  logic [1:0]   cfg_init_mask,
  output logic         stat_init_busy
);

  // The checks judge nothing until the block has been held in reset for eight edges,
  // because a random power-up state is not an error. These are read by assertions alone.
  logic [3:0] checks_reset_edges;
  logic       checks_armed;

  initial checks_reset_edges = '0;

  always @(posedge clk) begin
    if (!rst_n && !checks_reset_edges[3]) begin
      checks_reset_edges <= checks_reset_edges + 4'd1;
    end
  end

  assign checks_armed = checks_reset_edges[3];

  // slot 0 is antenna 0's start, six cycles after the frame cycle
  localparam logic [5:0] FRAME_SLOT = 6'd42;
  localparam logic [5:0] DECIDE_SLOT = 6'd43;
  localparam logic [5:0] READ1_SLOT = 6'd19;
  localparam logic [5:0] WRITE0_SLOT = 6'd21;
  localparam logic [5:0] WRITE1_SLOT = 6'd45;
  localparam logic [5:0] OUT_SLOT = 6'd41;
  localparam logic [5:0] INIT_WAIT = 6'd56;

  logic                    reset_n;
  logic                    frame_q;
  logic                    frame_seen;
  logic                    capture_beat;
  logic [5:0]              slot;
  logic [5:0]              slot_next;
  logic [4:0]              phase;
  logic                    half;
  logic [4:0]              phase_ahead;
  logic                    half_ahead;

  logic                    beat_valid;
  logic                    beat_rgr;
  logic                    beat_adapt;
  logic [3:0]              beat_g;
  logic [3:0]              beat_symbol;
  logic [6:0]              beat_prb;
  logic [63:0]             beat_data;
  logic [127:0]            beat_terms;
  logic                    beat_cancel;
  logic [17:0]             beat_lambda_inv;

  logic [15:0]             p0;
  logic [1:0]              adapt_en;

  logic                    run_valid;
  logic [10:0]             run_tag;
  logic [3:0]              run_count;
  logic                    run_new;

  logic [1:0]              work_valid;
  logic [1:0][10:0]        work_tag;
  logic [1:0]              need_load;
  logic                    load0;
  logic                    load1;

  logic [1:0]              update_run;
  logic [1:0]              update_adapt;
  logic [1:0][6:0]         update_prb;
  logic [1:0][17:0]        update_lambda_inv;
  logic [1:0]              wb_request;
  logic [1:0][6:0]         wb_prb;
  logic                    wb_antenna;
  logic                    wb_capture;

  logic                    init_pending;
  logic                    init_active;
  logic [5:0]              init_wait;
  logic [7:0]              init_address;
  logic [1:0]              init_mask;
  logic [4:0]              p0_zeros;
  logic [21:0]             p0_mant;
  logic [5:0]              p0_exp;

  logic                    sram_ce;
  logic                    sram_init;
  logic                    sram_we;
  logic [7:0]              sram_addr;
  logic [3:0][127:0]       sram_wdata;
  logic [3:0][127:0]       sram_rdata;
  logic [3:0][127:0]       wb_words;
  logic [3:0][127:0]       init_words;

  logic [15:0][21:0]       load_p_mant;
  logic [5:0]              load_p_exp;
  logic [7:0][25:0]        load_w;
  logic [6:0]              load_w_exp;

  logic [1:0][15:0][21:0]  bank_p;
  logic [1:0][5:0]         bank_p_exp;
  logic [1:0][7:0][25:0]   bank_w;
  logic [1:0][6:0]         bank_w_exp;
  logic [1:0][3:0]         bank_g;

  logic [1:0][15:0]        dp_p_we;
  logic [15:0][21:0]       dp_p_wdata;
  logic [1:0][7:0]         dp_w_we;
  logic [7:0][25:0]        dp_w_wdata;
  logic [1:0]              dp_exp_we;
  logic [1:0][5:0]         dp_exp_wdata;
  logic [1:0][15:0]        e_re;
  logic [1:0][15:0]        e_im;
  logic [3:0][15:0]        x_re;
  logic [3:0][15:0]        x_im;
  logic [1:0][15:0]        d_re;
  logic [1:0][15:0]        d_im;

  assign scan_out = '0;

  // The core reset is registered once here, because it reaches most control registers.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // frame counter, with the phase of the period-24 schedule beside it; the frame strobe
  // is registered first, so the counter takes slot 44 from it
  always_comb begin
    if (frame_q) begin
      slot_next = FRAME_SLOT + 6'd2;
    end else if (slot == 6'd47) begin
      slot_next = '0;
    end else begin
      slot_next = slot + 6'd1;
    end
  end

  assign phase_ahead = slot_next >= 6'd24 ? 5'(slot_next - 6'd24) : 5'(slot_next);
  assign half_ahead = slot_next >= 6'd24;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_q <= 1'b0;
      frame_seen <= 1'b0;
      capture_beat <= 1'b0;
      slot <= '0;
      phase <= '0;
      half <= 1'b0;
    end else begin
      frame_q <= frame;
      frame_seen <= frame_seen | frame_q;
      capture_beat <= slot_next == FRAME_SLOT;
      slot <= slot_next;
      phase <= phase_ahead;
      half <= half_ahead;
    end
  end

  // The beat is taken in the frame cycle that the counter predicts, so the wide capture
  // enable comes from a register rather than from the frame port.
  assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) frame_q && frame_seen |-> slot == DECIDE_SLOT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_rgr <= 1'b0;
    end else if (capture_beat) begin
      beat_valid <= ul_in_valid;
      beat_rgr <= ul_in_valid & rgr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_beat) begin
      beat_adapt <= rgr_adapt;
      beat_g <= rgr_shift;
      beat_symbol <= ul_in_symbol;
      beat_prb <= ul_in_prb;
      beat_data <= ul_in_data;
      beat_terms <= rgr_data;
      beat_lambda_inv <= cfg_lambda_inv;
    end
  end

  assign beat_cancel = beat_valid & beat_rgr;

  for (genvar term = 0; term < 4; term++) begin : g_terms
    assign x_re[term] = beat_terms[32 * term + 16 +: 16];
    assign x_im[term] = beat_terms[32 * term +: 16];
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_samples
    assign d_re[antenna] = beat_data[32 * antenna + 16 +: 16];
    assign d_im[antenna] = beat_data[32 * antenna +: 16];
  end

  // configuration; LAMBDA_INV is taken with each beat and INIT_P0 when an initialization
  // starts writing
  always_ff @(posedge clk) begin
    adapt_en <= cfg_adapt_en;
  end

  // Visits. A beat starts a new run where its tag differs from the last beat's, passed beats
  // included, or where twelve beats of its tag have come, since a symbol visits a PRB in
  // twelve consecutive subcarriers. The first beat of a run ends the visit of both working
  // banks, so each antenna loads at its next cancelled beat. The run is counted in the
  // decision slot from the beat registers, which keeps the tag pins on their registers.
  assign run_new = !run_valid || run_tag != {beat_symbol, beat_prb} || run_count == 4'd12;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_valid <= 1'b0;
    end else if (slot == DECIDE_SLOT && beat_valid) begin
      run_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == DECIDE_SLOT && beat_valid) begin
      run_tag <= {beat_symbol, beat_prb};
      run_count <= run_new ? 4'd1 : run_count + 4'd1;
    end
  end

  // working state of each antenna and the loads at the first cancelled beat of a visit
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_need
    assign need_load[antenna] = beat_cancel
                                && !(work_valid[antenna] && !run_new
                                     && work_tag[antenna] == {beat_symbol, beat_prb});
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      work_valid <= '0;
      load0 <= 1'b0;
      load1 <= 1'b0;
    end else begin
      if (slot == DECIDE_SLOT) begin
        load0 <= need_load[0];
        load1 <= need_load[1];
      end
      if (slot == 6'd47 && load0) begin
        work_valid[0] <= 1'b1;
      end
      if (slot == 6'd23 && load1) begin
        work_valid[1] <= 1'b1;
      end
      if (slot == DECIDE_SLOT && beat_valid && run_new) begin
        work_valid <= '0;
      end
      // an initialization drops the working banks of the antennas in its mask alone
      for (int antenna = 0; antenna < 2; antenna++) begin
        if (cfg_init_start && cfg_init_mask[antenna]) begin
          work_valid[antenna] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 6'd47 && load0) begin
      work_tag[0] <= {beat_symbol, beat_prb};
    end
    if (slot == 6'd23 && load1) begin
      work_tag[1] <= {beat_symbol, beat_prb};
    end
  end

  // update contexts and write-back requests, taken where each antenna's previous update ends
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_run <= '0;
      update_adapt <= '0;
      wb_request <= '0;
    end else begin
      if (slot == 6'd47) begin
        wb_request[0] <= update_run[0] & update_adapt[0];
        update_run[0] <= beat_cancel;
        update_adapt[0] <= beat_adapt & adapt_en[0];
      end
      if (slot == 6'd23) begin
        wb_request[1] <= update_run[1] & update_adapt[1];
        update_run[1] <= beat_cancel;
        update_adapt[1] <= beat_adapt & adapt_en[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 6'd47) begin
      wb_prb[0] <= update_prb[0];
      update_prb[0] <= beat_prb;
      update_lambda_inv[0] <= beat_lambda_inv;
    end
    if (slot == 6'd23) begin
      wb_prb[1] <= update_prb[1];
      update_prb[1] <= beat_prb;
      update_lambda_inv[1] <= beat_lambda_inv;
    end
  end

  // The bank is copied in the cycle its update has ended, the same edge at which a load
  // may replace it, and the copy is written back at slot 22 or 46.
  assign wb_antenna = slot == 6'd23;
  assign wb_capture = (slot == 6'd47 && update_run[0] && update_adapt[0])
                      || (slot == 6'd23 && update_run[1] && update_adapt[1]);

  pimc_lane_writeback u_writeback (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .capture    (wb_capture),
    .lambda_inv (update_lambda_inv[wb_antenna]),
    .p_mant     (bank_p[wb_antenna]),
    .p_exp      (bank_p_exp[wb_antenna]),
    .w          (bank_w[wb_antenna]),
    .w_exp      (bank_w_exp[wb_antenna]),
    .g          (bank_g[wb_antenna]),
    .wdata      (wb_words)
  );

  // state initialization, after reset and on request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_pending <= 1'b1;
      init_active <= 1'b0;
      init_wait <= '0;
      init_address <= '0;
      init_mask <= 2'b11;
    end else if (cfg_init_start) begin
      init_pending <= 1'b1;
      init_active <= 1'b0;
      init_wait <= INIT_WAIT;
      init_address <= '0;
      init_mask <= cfg_init_mask;
    end else if (init_pending) begin
      if (init_wait != 6'd0) begin
        init_wait <= init_wait - 6'd1;
      end else begin
        init_pending <= 1'b0;
        init_active <= 1'b1;
      end
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      init_active <= init_address != 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_init_busy <= 1'b1;
    end else if (cfg_init_start) begin
      stat_init_busy <= 1'b1;
    end else begin
      stat_init_busy <= init_pending || init_active;
    end
  end

  // INIT_P0 is taken once, as the initialization starts writing, so that every word of it
  // holds the same value whenever the register is written
  always_ff @(posedge clk) begin
    if (!init_active && init_pending && init_wait == 6'd0 && !cfg_init_start) begin
      p0 <= cfg_p0;
    end
  end

  // fresh state: P = P0 I with P0 = INIT_P0 / 16, w = 0 at the largest exponent
  always_comb begin
    p0_zeros = 5'd15;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (p0[bit_index]) begin
        p0_zeros = 5'(15 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    p0_mant <= 22'(p0 << p0_zeros) << 5;
    p0_exp <= 6'd59 - 6'(p0_zeros);
  end

  always_comb begin
    logic [383:0] matrix;
    matrix = '0;
    for (int index = 0; index < 4; index++) begin
      matrix[22 * index +: 22] = p0_mant;
    end
    matrix[357:352] = p0_exp;
    matrix[362] = 1'b1;
    matrix[367:363] = 5'd31;
    init_words[0] = matrix[127:0];
    init_words[1] = matrix[255:128];
    init_words[2] = matrix[383:256];
    init_words[3] = '0;
  end

  // SRAM port: reads at slots 44 and 20, write-backs at 22 and 46, as the memory samples them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_init <= 1'b0;
      sram_addr <= '0;
    end else if (init_active) begin
      sram_init <= 1'b1;
      sram_ce <= init_mask[init_address[7]];
      sram_we <= 1'b1;
      sram_addr <= init_address;
    end else if (slot == DECIDE_SLOT) begin
      sram_init <= 1'b0;
      sram_ce <= need_load[0];
      sram_we <= 1'b0;
      sram_addr <= {1'b0, beat_prb};
    end else if (slot == READ1_SLOT) begin
      sram_init <= 1'b0;
      sram_ce <= load1;
      sram_we <= 1'b0;
      sram_addr <= {1'b1, beat_prb};
    end else if (slot == WRITE0_SLOT) begin
      sram_init <= 1'b0;
      sram_ce <= wb_request[0];
      sram_we <= 1'b1;
      sram_addr <= {1'b0, wb_prb[0]};
    end else if (slot == WRITE1_SLOT) begin
      sram_init <= 1'b0;
      sram_ce <= wb_request[1];
      sram_we <= 1'b1;
      sram_addr <= {1'b1, wb_prb[1]};
    end else begin
      sram_init <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end
  end

  assign sram_wdata = sram_init ? init_words : wb_words;

  pimc_sram u_matrix0 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  pimc_sram u_matrix1 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  pimc_sram u_matrix2 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  pimc_sram u_weight (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  // load: capture, rescale, bank
  pimc_lane_load u_load (
    .clk     (clk),
    .scan_en (scan_en),
    .capture ((slot == 6'd45 && load0) || (slot == 6'd21 && load1)),
    .rdata   (sram_rdata),
    .g       (beat_g),
    .p_mant  (load_p_mant),
    .p_exp   (load_p_exp),
    .w       (load_w),
    .w_exp   (load_w_exp)
  );

  // working banks
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic load_en;

    assign load_en = antenna == 0 ? slot == 6'd47 && load0 : slot == 6'd23 && load1;

    pimc_lane_bank u_bank (
      .clk         (clk),
      .scan_en     (scan_en),
      .load_en     (load_en),
      .load_p_mant (load_p_mant),
      .load_p_exp  (load_p_exp),
      .load_w      (load_w),
      .load_w_exp  (load_w_exp),
      .load_g      (beat_g),
      .p_we        (dp_p_we[antenna]),
      .p_wdata     (dp_p_wdata),
      .w_we        (dp_w_we[antenna]),
      .w_wdata     (dp_w_wdata),
      .exp_we      (dp_exp_we[antenna]),
      .exp_wdata   (dp_exp_wdata[antenna]),
      .p_mant      (bank_p[antenna]),
      .p_exp       (bank_p_exp[antenna]),
      .w           (bank_w[antenna]),
      .w_exp       (bank_w_exp[antenna]),
      .g           (bank_g[antenna])
    );
  end

  pimc_lane_datapath u_datapath (
    .clk         (clk),
    .rst_n       (reset_n),
    .slot        (slot),
    .phase       (phase),
    .half        (half),
    .phase_ahead (phase_ahead),
    .half_ahead  (half_ahead),
    .beat_cancel (beat_cancel),
    .beat_adapt  ({beat_adapt & adapt_en[1], beat_adapt & adapt_en[0]}),
    .x_re        (x_re),
    .x_im        (x_im),
    .d_re        (d_re),
    .d_im        (d_im),
    .view_p      (bank_p),
    .view_p_exp  (bank_p_exp),
    .view_w      (bank_w),
    .view_w_exp  (bank_w_exp),
    .p_we        (dp_p_we),
    .p_wdata     (dp_p_wdata),
    .w_we        (dp_w_we),
    .w_wdata     (dp_w_wdata),
    .exp_we      (dp_exp_we),
    .exp_wdata   (dp_exp_wdata),
    .e_re        (e_re),
    .e_im        (e_im)
  );

  // result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ul_out_valid <= 1'b0;
    end else begin
      ul_out_valid <= slot == OUT_SLOT && beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == OUT_SLOT) begin
      ul_out_symbol <= beat_symbol;
      ul_out_prb <= beat_prb;
      if (beat_cancel) begin
        ul_out_data <= {e_re[1], e_im[1], e_re[0], e_im[0]};
      end else begin
        ul_out_data <= beat_data;
      end
    end
  end

endmodule
