`timescale 1ns/1ps
// Reset of the lane from an unknown state: its control outputs must be 0 or 1 from reset on
module reset_lane_tb;
  import pimc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic armed = 1'b0;
  logic report = 1'b0;
  logic ul_out_valid;
  logic stat_init_busy;
  int   valid_unknowns;
  int   busy_unknowns;

  // core clock, 1.0 GHz
  always #0.5 clk = ~clk;

  // functional mode, inputs low
  pimc_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .frame          (1'b0),
    .ul_in_valid    (1'b0),
    .ul_in_data     (64'd0),
    .ul_in_symbol   (4'd0),
    .ul_in_prb      (7'd0),
    .rgr_valid      (1'b0),
    .rgr_adapt      (1'b0),
    .rgr_shift      (4'd0),
    .rgr_data       (128'd0),
    .ul_out_valid   (ul_out_valid),
    .ul_out_data    (),
    .ul_out_symbol  (),
    .ul_out_prb     (),
    .cfg_lambda_inv (18'd0),
    .cfg_p0         (16'd0),
    .cfg_adapt_en   (2'd0),
    .cfg_init_start (1'b0),
    .cfg_init_mask  (2'd0),
    .stat_init_busy (stat_init_busy)
  );

  known_watch #(.NAME("ul_out_valid")) u_valid (.clk(clk), .armed(armed), .report(report), .value(ul_out_valid), .unknowns(valid_unknowns));
  known_watch #(.NAME("stat_init_busy")) u_busy (.clk(clk), .armed(armed), .report(report), .value(stat_init_busy), .unknowns(busy_unknowns));

  // The reset is taken into a flop at the pin, so the outputs are judged from the third
  // edge in reset. The lane initializes its state after the reset and must end it.
  initial begin
    int busy_cycles;
    #0.1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    armed = 1'b1;
    repeat (13) @(posedge clk);
    #0.2 rst_n = 1'b1;
    busy_cycles = 0;
    while (stat_init_busy !== 1'b0 && busy_cycles < 2000) begin
      @(posedge clk);
      busy_cycles++;
    end
    $display("RESET lane: stat_init_busy %b %0d cycles after the reset", stat_init_busy, busy_cycles);
    repeat (500) @(posedge clk);
    report = 1'b1;
    #1;
    if (stat_init_busy !== 1'b0 || valid_unknowns + busy_unknowns != 0)
      $display("BENCH FAIL lane: %0d unknown samples, stat_init_busy %b at the end", valid_unknowns + busy_unknowns,
               stat_init_busy);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
