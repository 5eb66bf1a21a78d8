`timescale 1ps/1ps
// Contract model of a lane for the top's smoke test: fixed latency, no arithmetic. A cancelled
// beat leaves XORed with the low 64 bits of its regressor, so that the testbench sees whether
// the regressor and the beat met in the same frame cycle.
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

  localparam int INIT_CYCLES = 256;

  logic [255:0]       pend_valid;
  logic [63:0]        pend_data [256];
  logic [10:0]        pend_tag [256];
  int unsigned        cycle;
  int unsigned        last_frame;
  int unsigned        busy_count;
  int unsigned        in_flight;
  int unsigned        init_starts;
  logic [1:0]         init_masks;

  assign scan_out = scan_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
      ul_out_valid <= 1'b0;
      busy_count <= INIT_CYCLES;
      stat_init_busy <= 1'b1;
      in_flight <= 0;
      last_frame <= 0;
    end else begin
      ul_out_valid <= pend_valid[8'(cycle + 1)];
      ul_out_data <= pend_data[8'(cycle + 1)];
      ul_out_symbol <= pend_tag[8'(cycle + 1)][10:7];
      ul_out_prb <= pend_tag[8'(cycle + 1)][6:0];
      pend_valid[8'(cycle + 1)] <= 1'b0;
      if (frame && ul_in_valid) begin
        pend_valid[8'(cycle + LANE_OUT_LATENCY)] <= 1'b1;
        pend_data[8'(cycle + LANE_OUT_LATENCY)] <= rgr_valid ? ul_in_data ^ rgr_data[63:0] : ul_in_data;
        pend_tag[8'(cycle + LANE_OUT_LATENCY)] <= {ul_in_symbol, ul_in_prb};
      end
      in_flight <= in_flight + ((frame && ul_in_valid) ? 1 : 0) - (ul_out_valid ? 1 : 0);
      if (frame) begin
        if (last_frame != 0 && cycle - last_frame != FRAME_CYCLES) begin
          $error("lane %m: frame after %0d cycles", cycle - last_frame);
        end
        last_frame <= cycle;
      end
      if (frame && ul_in_valid && stat_init_busy) begin
        $error("lane %m: beat during initialization");
      end
      if (ul_in_valid && !frame) begin
        $error("lane %m: ul_in_valid outside the frame cycle");
      end
      if (rgr_valid && !(frame && ul_in_valid)) begin
        $error("lane %m: rgr_valid without a beat in the frame cycle");
      end
      if (cfg_init_start) begin
        if (in_flight != 0 || (frame && ul_in_valid)) begin
          $error("lane %m: init start with %0d beats inside", in_flight);
        end
        init_starts <= init_starts + 1;
        init_masks <= cfg_init_mask;
        busy_count <= INIT_CYCLES;
        stat_init_busy <= 1'b1;
      end else if (busy_count != 0) begin
        busy_count <= busy_count - 1;
      end else begin
        stat_init_busy <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 1000;
    init_starts = 0;
  end

endmodule
