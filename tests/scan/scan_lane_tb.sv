`timescale 1ns/1ps
// Shift of the lane's scan chains
module scan_lane_tb;
  import pimc_pkg::*;

  logic clk = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  // test_clk at 100 MHz
  always #5 clk = ~clk;

  // shift mode, reset held, functional inputs low
  pimc_lane dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .frame          (1'b0),
    .ul_in_valid    (1'b0),
    .ul_in_data     (64'd0),
    .ul_in_symbol   (4'd0),
    .ul_in_prb      (7'd0),
    .rgr_valid      (1'b0),
    .rgr_adapt      (1'b0),
    .rgr_shift      (4'd0),
    .rgr_data       (128'd0),
    .ul_out_valid   (),
    .ul_out_data    (),
    .ul_out_symbol  (),
    .ul_out_prb     (),
    .cfg_lambda_inv (18'd0),
    .cfg_p0         (16'd0),
    .cfg_adapt_en   (2'd0),
    .cfg_init_start (1'b0),
    .cfg_init_mask  (2'd0),
    .stat_init_busy ()
  );

  scan_chain_check #(.CHAINS(LANE_SCAN_CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
