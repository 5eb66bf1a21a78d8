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

  // Functional inputs change at random between shift edges, because in shift no D pin
  // may be captured and the chains must come out whole whatever the ports carry
  logic [479:0] noise = '0;
  always @(negedge test_clk) begin
    for (int word = 0; word < 15; word++) begin
      noise[32 * word +: 32] <= $urandom;
    end
  end

  // shift mode, both resets held
  pimc_top dut (
    .basis_in_valid  (noise[443]),
    .basis_in_ready  (),
    .basis_in_first  (noise[444]),
    .basis_in_symbol (noise[387:384]),
    .basis_in_data   (noise[127:0]),
    .ul_in_valid     (noise[445]),
    .ul_in_ready     (),
    .ul_in_data      (noise[383:128]),
    .ul_in_symbol    (noise[391:388]),
    .ul_in_prb       (noise[398:392]),
    .ul_out_valid    (),
    .ul_out_ready    (noise[446]),
    .ul_out_data     (),
    .ul_out_symbol   (),
    .ul_out_prb      (),
    .core_clk_out    (),
    .pclk            (pclk),
    .presetn         (1'b0),
    .apb_psel        (noise[447]),
    .apb_penable     (noise[448]),
    .apb_pwrite      (noise[449]),
    .apb_paddr       (noise[410:399]),
    .apb_pwdata      (noise[442:411]),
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
