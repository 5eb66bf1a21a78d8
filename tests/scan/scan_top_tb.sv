`timescale 1ns/1ps
// Shift of every scan chain of the top, through the partitions
module scan_top_tb;
  import pimc_pkg::*;

  logic test_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic pclk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // test_clk at 100 MHz. The reference and APB clocks are held low, because in shift no
  // register takes them, so a chain flop left on either would stop and fail the check. The
  // PLL model would also follow the shifting configuration pins, which costs 35 times the
  // run time and proves nothing about the chains.
  always #5 test_clk = ~test_clk;

  // shift mode, both resets held, functional inputs low
  pimc_top dut (
    .basis_in_valid  (1'b0),
    .basis_in_ready  (),
    .basis_in_first  (1'b0),
    .basis_in_symbol (4'd0),
    .basis_in_data   (128'd0),
    .ul_in_valid     (1'b0),
    .ul_in_ready     (),
    .ul_in_data      (256'd0),
    .ul_in_symbol    (4'd0),
    .ul_in_prb       (7'd0),
    .ul_out_valid    (),
    .ul_out_ready    (1'b0),
    .ul_out_data     (),
    .ul_out_symbol   (),
    .ul_out_prb      (),
    .core_clk_out    (),
    .pclk            (pclk),
    .presetn         (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .ref_clk         (ref_clk),
    .rst_n           (1'b0),
    .test_clk        (test_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_chain_check #(.CHAINS(SCAN_CHAINS)) u_check (
    .clk      (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
