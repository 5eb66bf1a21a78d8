// Uplink admission beside the handshake pins at the east end of the south strip.
// A free-running 48-cycle frame counter paces u_ref and the lanes. Once a frame the tags of
// the beat waiting at the pins go west to u_ref, its answer comes back east, and ul_in_ready
// is raised for one cycle when the answer, the output credits, the lanes' initialization, the
// configuration, the PRB revisit rule and the meter window all allow it. The accept then goes
// west as adm_take, and the frame strobe and the beat's valid enter the regressor bus at u_ref.
module pimc_top_admit
  import pimc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       arst_n,
  input  logic       test_mode,

  input  logic       ul_in_valid,
  output logic       ul_in_ready,
  input  logic [3:0] ul_in_symbol,
  input  logic [6:0] ul_in_prb,
  output logic       accept,
  output logic [3:0] beat_symbol,
  output logic [6:0] beat_prb,

  output logic       ref_frame,
  output logic       adm_req_valid,
  output logic [3:0] adm_req_symbol,
  output logic [6:0] adm_req_prb,
  input  logic       adm_ok,
  input  logic       adm_pass,
  output logic       adm_take,

  output logic       lane_frame,
  output logic       lane_beat,

  input  logic       out_taken,
  input  logic       lane_exit,
  output logic       lanes_empty,
  output logic       drain_point,
  output logic [5:0] frame_phase,
  input  logic       init_idle,
  input  logic       cfg_loaded,
  input  logic       window_last,
  input  logic       window_open,
  output logic       window_decide,
  output logic       window_resolve
);

  logic [5:0]                 phase;
  logic                       pin_valid;
  logic                       request_load;
  logic                       request_valid;
  logic [3:0]                 request_symbol;
  logic [6:0]                 request_prb;
  logic                       request_frame;
  logic [12:0]                request_mid;
  logic [1:0]                 answer_west;
  logic [1:0]                 answer_mid;
  logic [1:0]                 answer_east;
  logic                       credit_ok;
  logic                       reload_ok;
  logic                       admit_next;
  logic                       admit;
  logic                       loaded;
  logic                       take_mid;
  logic                       lane_frame_east;
  logic                       lane_frame_mid;
  logic                       beat_hold;
  logic [TOP_CREDIT_BITS-1:0] outstanding;
  logic [TOP_CREDIT_BITS-1:0] in_lanes;
  logic                       ready_rst_n;

  // frame counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == 6'(FRAME_CYCLES - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ul_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_symbol <= ul_in_symbol;
    beat_prb <= ul_in_prb;
  end

  // request snapshot
  assign request_load = phase == 6'(TOP_REQUEST_CYCLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_frame <= 1'b0;
    end else begin
      request_frame <= request_load;
      if (request_load) begin
        request_valid <= pin_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_symbol <= beat_symbol;
      request_prb <= beat_prb;
    end
  end

  // request west to u_ref
  pimc_top_pipe #(.WIDTH(13), .RESET(1'b1)) u_request_mid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({request_frame, request_valid, request_symbol, request_prb}),
    .q     (request_mid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_frame <= 1'b0;
      adm_req_valid <= 1'b0;
    end else begin
      ref_frame <= request_mid[12];
      adm_req_valid <= request_mid[12] & request_mid[11];
    end
  end

  always_ff @(posedge clk) begin
    adm_req_symbol <= request_mid[10:7];
    adm_req_prb <= request_mid[6:0];
  end

  // answer east from u_ref
  pimc_top_pipe #(.WIDTH(2), .RESET(1'b1)) u_answer_west (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({adm_ok, adm_pass}),
    .q     (answer_west)
  );

  pimc_top_pipe #(.WIDTH(2), .RESET(1'b1)) u_answer_mid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (answer_west),
    .q     (answer_mid)
  );

  pimc_top_pipe #(.WIDTH(2), .RESET(1'b1)) u_answer_east (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (answer_mid),
    .q     (answer_east)
  );

  // PRB revisit rule
  pimc_top_revisit u_revisit (
    .clk        (clk),
    .rst_n      (rst_n),
    .frame_tick (phase == 6'(TOP_READY_CYCLE + 1)),
    .accept     (accept),
    .symbol     (request_symbol),
    .prb        (request_prb),
    .reload_ok  (reload_ok)
  );

  // cfg_loaded comes from the registers block in the north-east, so it is registered here
  // first. Admission starts one cycle later, far inside the lanes' initialization.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= cfg_loaded;
    end
  end

  // admission decision
  assign credit_ok = outstanding < TOP_CREDIT_BITS'(TOP_OUT_CREDITS);

  assign admit_next = (phase == 6'(TOP_DECIDE_CYCLE))
                    & request_valid
                    & (answer_east[1] | answer_east[0])
                    & credit_ok
                    & init_idle
                    & loaded
                    & reload_ok
                    & ~(window_last & window_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit <= 1'b0;
    end else begin
      admit <= admit_next;
    end
  end

  // The meter window control marks the beat as it is decided and counts it in its accept cycle.
  assign window_decide = admit_next;
  assign window_resolve = phase == 6'(TOP_READY_CYCLE + 1);

  // Ready drops with the reset itself, even with the clock stopped, so that no beat is taken
  // into logic in reset. arst_n is the core reset straight from its synchronizer, and the
  // reset stage beside the pin leaves reset on the same edge as rst_n.
  pimc_top_reset_stage u_ready_reset (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (ready_rst_n)
  );

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      ul_in_ready <= 1'b0;
    end else begin
      ul_in_ready <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= ul_in_valid & ul_in_ready;
    end
  end

  // take west to u_ref
  pimc_top_pipe #(.WIDTH(1), .RESET(1'b1)) u_take_mid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (accept),
    .q     (take_mid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_take <= 1'b0;
    end else begin
      adm_take <= take_mid;
    end
  end

  // lane frame west to the regressor bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_frame_east <= 1'b0;
      lane_frame_mid <= 1'b0;
      lane_frame <= 1'b0;
    end else begin
      lane_frame_east <= phase == 6'(TOP_RGR_CYCLE - TOP_CROSS_REGS);
      lane_frame_mid <= lane_frame_east;
      lane_frame <= lane_frame_mid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_hold <= 1'b0;
    end else if (adm_take) begin
      beat_hold <= 1'b1;
    end else if (lane_frame) begin
      beat_hold <= 1'b0;
    end
  end

  assign lane_beat = lane_frame & beat_hold;

  // beats held against output credits and beats inside the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (accept & ~out_taken) begin
      outstanding <= outstanding + 1'b1;
    end else if (out_taken & ~accept) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_lanes <= '0;
    end else if (accept & ~lane_exit) begin
      in_lanes <= in_lanes + 1'b1;
    end else if (lane_exit & ~accept) begin
      in_lanes <= in_lanes - 1'b1;
    end
  end

  assign lanes_empty = in_lanes == '0;
  assign frame_phase = phase;

  // Beats decided before a stop are counted in in_lanes by this cycle of the frame.
  assign drain_point = phase == 6'(TOP_READY_CYCLE + 2);

endmodule
