`timescale 1ns/1ps
// Reset of the reference partition from an unknown state: its control outputs must be 0 or 1 from reset on
module reset_ref_tb;
  import pimc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic armed = 1'b0;
  logic report = 1'b0;
  logic basis_credit;
  logic adm_ok;
  logic adm_pass;
  logic rgr_valid;
  logic rgr_adapt;
  logic stat_armed;
  int   unknowns [6];

  // core clock, 1.0 GHz
  always #0.5 clk = ~clk;

  // functional mode, inputs low
  pimc_ref dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .frame              (1'b0),
    .basis_valid        (1'b0),
    .basis_first        (1'b0),
    .basis_symbol       (4'd0),
    .basis_data         (128'd0),
    .basis_credit       (basis_credit),
    .adm_req_valid      (1'b0),
    .adm_req_symbol     (4'd0),
    .adm_req_prb        (7'd0),
    .adm_ok             (adm_ok),
    .adm_pass           (adm_pass),
    .adm_take           (1'b0),
    .rgr_valid          (rgr_valid),
    .rgr_adapt          (rgr_adapt),
    .rgr_shift          (),
    .rgr_data           (),
    .cfg_enable         (1'b0),
    .cfg_align_offset   (12'd0),
    .cfg_carrier_prbs   (8'd106),
    .cfg_gate_threshold (32'd0),
    .cfg_rearm          (1'b0),
    .stat_armed         (stat_armed)
  );

  known_watch #(.NAME("basis_credit")) u_credit (.clk(clk), .armed(armed), .report(report), .value(basis_credit), .unknowns(unknowns[0]));
  known_watch #(.NAME("adm_ok")) u_ok (.clk(clk), .armed(armed), .report(report), .value(adm_ok), .unknowns(unknowns[1]));
  known_watch #(.NAME("adm_pass")) u_pass (.clk(clk), .armed(armed), .report(report), .value(adm_pass), .unknowns(unknowns[2]));
  known_watch #(.NAME("rgr_valid")) u_valid (.clk(clk), .armed(armed), .report(report), .value(rgr_valid), .unknowns(unknowns[3]));
  known_watch #(.NAME("rgr_adapt")) u_adapt (.clk(clk), .armed(armed), .report(report), .value(rgr_adapt), .unknowns(unknowns[4]));
  known_watch #(.NAME("stat_armed")) u_armed (.clk(clk), .armed(armed), .report(report), .value(stat_armed), .unknowns(unknowns[5]));

  // The reset is taken into a flop at the pin, so the outputs are judged from the third
  // edge in reset.
  initial begin
    int total;
    #0.1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    armed = 1'b1;
    repeat (13) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (2000) @(posedge clk);
    report = 1'b1;
    #1;
    total = 0;
    foreach (unknowns[i])
      total += unknowns[i];
    if (total != 0)
      $display("BENCH FAIL reference partition: %0d unknown samples", total);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
