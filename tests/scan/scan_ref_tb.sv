`timescale 1ns/1ps
// Shift of the reference partition's scan chains
module scan_ref_tb;
  import pimc_pkg::*;

  logic clk = 1'b0;
  logic [REF_SCAN_CHAINS-1:0] scan_in;
  logic [REF_SCAN_CHAINS-1:0] scan_out;

  // test_clk at 100 MHz
  always #5 clk = ~clk;

  // shift mode, reset held, functional inputs low
  pimc_ref dut (
    .clk                (clk),
    .rst_n              (1'b0),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .frame              (1'b0),
    .basis_valid        (1'b0),
    .basis_first        (1'b0),
    .basis_symbol       (4'd0),
    .basis_data         (128'd0),
    .basis_credit       (),
    .adm_req_valid      (1'b0),
    .adm_req_symbol     (4'd0),
    .adm_req_prb        (7'd0),
    .adm_ok             (),
    .adm_pass           (),
    .adm_take           (1'b0),
    .rgr_valid          (),
    .rgr_adapt          (),
    .rgr_shift          (),
    .rgr_data           (),
    .cfg_enable         (1'b0),
    .cfg_align_offset   (12'd0),
    .cfg_carrier_prbs   (8'd0),
    .cfg_gate_threshold (32'd0),
    .cfg_rearm          (1'b0),
    .stat_armed         ()
  );

  scan_chain_check #(.CHAINS(REF_SCAN_CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
