`timescale 1ns/1ps
// Value of a signal as it stood just before each rising edge of clk
module pimc_tb_edge_sample #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A change in the same time step as the edge is taken as caused by the
  // edge, whichever of the two the simulator runs first. The bench never moves
  // a reset or an input at a clock edge, so this is exact.
  logic [WIDTH-1:0] before_change;
  logic [WIDTH-1:0] last_seen;
  realtime          changed_at = -1.0;

  always @(d) begin
    if ($realtime != changed_at) begin
      before_change = last_seen;
      changed_at = $realtime;
    end
    last_seen = d;
  end

  always @(posedge clk) begin
    if ($realtime == changed_at)
      q <= before_change;
    else
      q <= d;
  end

endmodule
