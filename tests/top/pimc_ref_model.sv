`timescale 1ps/1ps
// Contract model of the reference partition for the top's smoke test. It answers every request
// from a fixed rule (wait on a first request for PRBs 4 and 9 of a symbol while wait_enable, pass for PRBs that
// are 2 modulo 3, else cancel), checks the take and sends a regressor that encodes the tags.
module pimc_ref
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [REF_SCAN_CHAINS-1:0] scan_in,
  output logic [REF_SCAN_CHAINS-1:0] scan_out,
  input  logic         frame,

  input  logic         basis_valid,
  input  logic         basis_first,
  input  logic [3:0]   basis_symbol,
  input  logic [127:0] basis_data,
  output logic         basis_credit,

  input  logic         adm_req_valid,
  input  logic [3:0]   adm_req_symbol,
  input  logic [6:0]   adm_req_prb,
  output logic         adm_ok,
  output logic         adm_pass,
  input  logic         adm_take,

  output logic         rgr_valid,
  output logic         rgr_adapt,
  output logic [3:0]   rgr_shift,
  output logic [127:0] rgr_data,

  input  logic         cfg_enable,
  input  logic [11:0]  cfg_align_offset,
  input  logic [7:0]   cfg_carrier_prbs,
  input  logic [31:0]  cfg_gate_threshold,
  input  logic         cfg_rearm,
  output logic         stat_armed
);

  int unsigned  cycle;
  int unsigned  frame_cycle;
  logic         frame_seen;
  logic         request_valid;
  logic [10:0]  request_tag;
  logic         answer_ok;
  logic         answer_pass;
  logic [10:0]  waited_tag;
  logic         waited;
  int unsigned  take_cycle;
  logic         take_ok;
  logic [10:0]  take_tag;
  logic         take_pending;
  int unsigned  basis_pushes;
  int unsigned  pushes_after_credit;
  int unsigned  credit_phase;
  bit           wait_enable;

  assign scan_out = scan_in;
  assign stat_armed = 1'b1;

  function automatic logic [63:0] tag_pattern(input logic [10:0] tag);
    return {4{5'd0, tag}};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      adm_ok <= 1'b0;
      adm_pass <= 1'b0;
      rgr_valid <= 1'b0;
      frame_seen <= 1'b0;
      request_valid <= 1'b0;
      take_pending <= 1'b0;
      waited <= 1'b0;
      basis_credit <= 1'b0;
      credit_phase <= 0;
      pushes_after_credit <= 0;
    end else begin
      rgr_valid <= 1'b0;

      // request in the frame cycle, answer REF_ADM_LATENCY later
      if (frame) begin
        frame_seen <= 1'b1;
        frame_cycle <= cycle;
        request_valid <= adm_req_valid;
        request_tag <= {adm_req_symbol, adm_req_prb};
        adm_ok <= 1'b0;
        adm_pass <= 1'b0;
      end else if (adm_req_valid) begin
        $error("ref: adm_req_valid outside the frame cycle");
      end
      if (frame_seen && request_valid && cycle == frame_cycle + REF_ADM_LATENCY - 1) begin
        if (wait_enable && (request_tag[6:0] == 7'd4 || request_tag[6:0] == 7'd9) && !(waited && waited_tag == request_tag)) begin
          waited <= 1'b1;
          waited_tag <= request_tag;
        end else if (request_tag[6:0] % 3 == 2) begin
          adm_pass <= 1'b1;
        end else begin
          adm_ok <= 1'b1;
        end
      end

      // take exactly REF_TAKE_OFFSET after the frame, and only after an answer
      if (adm_take) begin
        if (!frame_seen || cycle != frame_cycle + REF_TAKE_OFFSET) begin
          $error("ref: adm_take %0d cycles after the frame", cycle - frame_cycle);
        end
        if (!(adm_ok || adm_pass)) begin
          $error("ref: adm_take without an answer");
        end
        take_pending <= 1'b1;
        take_cycle <= cycle;
        take_ok <= adm_ok;
        take_tag <= request_tag;
      end
      if (take_pending && cycle == take_cycle + REF_RGR_LATENCY - 1) begin
        take_pending <= 1'b0;
        rgr_valid <= take_ok;
        rgr_adapt <= 1'b1;
        rgr_shift <= 4'd0;
        rgr_data <= {2{tag_pattern(take_tag)}};
      end

      // credit: low for 40 cycles in every 400, with the skid counted while low
      credit_phase <= (credit_phase == 399) ? 0 : credit_phase + 1;
      basis_credit <= credit_phase < 360;
      if (basis_credit) begin
        pushes_after_credit <= 0;
      end else if (basis_valid) begin
        pushes_after_credit <= pushes_after_credit + 1;
        if (pushes_after_credit + 1 > REF_BASIS_SKID) begin
          $error("ref: %0d basis pushes after the credit fell", pushes_after_credit + 1);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && basis_valid) begin
      basis_pushes <= basis_pushes + 1;
    end
  end

  initial begin
    cycle = 0;
    basis_pushes = 0;
    wait_enable = 1'b1;
  end

endmodule
