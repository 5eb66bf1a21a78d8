// State initialization sequencer. A start from the registers stops admission, waits until no
// admitted beat is left in the lanes, then pulses every lane's start with its two mask bits and
// waits for the lanes' busy flags. After a core reset the lanes initialize by themselves, so the
// sequencer starts in the waiting state. A start that arrives while a run is under way is queued.
module pimc_top_init
  import pimc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_start,
  input  logic [7:0] init_mask,
  input  logic       drain_point,
  input  logic       lanes_empty,
  input  logic [3:0] lane_busy,
  output logic       lane_start,
  output logic [7:0] lane_mask,
  output logic       init_idle,
  output logic       init_busy
);

  typedef enum logic [1:0] {
    INIT_WAIT,
    INIT_IDLE,
    INIT_DRAIN
  } init_state_t;

  init_state_t                state;
  logic [TOP_SETTLE_BITS-1:0] settle;
  logic                       drain_seen;
  logic                       pending;
  logic [7:0]                 pending_mask;
  logic                       leave_wait;
  logic                       drained;

  assign leave_wait = (state == INIT_WAIT) & (settle == '0) & (lane_busy == '0);
  assign drained = (state == INIT_DRAIN) & drain_seen & lanes_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT_WAIT;
      settle <= TOP_SETTLE_BITS'(TOP_INIT_SETTLE);
      drain_seen <= 1'b0;
      lane_start <= 1'b0;
    end else begin
      lane_start <= 1'b0;
      case (state)
        INIT_WAIT: begin
          if (settle != '0) begin
            settle <= settle - 1'b1;
          end else if (leave_wait) begin
            state <= (pending | init_start) ? INIT_DRAIN : INIT_IDLE;
          end
        end
        INIT_IDLE: begin
          if (init_start) begin
            state <= INIT_DRAIN;
          end
        end
        default: begin
          if (drain_point) begin
            drain_seen <= 1'b1;
          end
          if (drained) begin
            state <= INIT_WAIT;
            settle <= TOP_SETTLE_BITS'(TOP_INIT_SETTLE);
            drain_seen <= 1'b0;
            lane_start <= 1'b1;
          end
        end
      endcase
    end
  end

  // A start during a run or after a reset is held until the lanes are idle again. Starts
  // that arrive before the lanes are pulsed are merged into one run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_mask <= '0;
    end else if (leave_wait) begin
      pending <= 1'b0;
      pending_mask <= '0;
    end else if (init_start & (state == INIT_WAIT)) begin
      pending <= 1'b1;
      pending_mask <= pending_mask | init_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_mask <= '0;
    end else if (leave_wait) begin
      lane_mask <= pending_mask | (init_start ? init_mask : 8'h00);
    end else if (init_start & (state == INIT_IDLE)) begin
      lane_mask <= init_mask;
    end else if (init_start & (state == INIT_DRAIN)) begin
      lane_mask <= lane_mask | init_mask;
    end
  end

  assign init_idle = state == INIT_IDLE;
  assign init_busy = (state != INIT_IDLE) | pending;

endmodule
