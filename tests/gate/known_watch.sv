`timescale 1ns/1ps
// Samples one output at each falling clock edge while armed, and reports when asked
module known_watch #(
  parameter string NAME = "output",
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             report,
  input  logic [WIDTH-1:0] value,
  output int               unknowns
);

  int      samples = 0;
  realtime first_sample = -1.0;
  realtime first_unknown = -1.0;

  initial unknowns = 0;

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if (first_sample < 0.0)
        first_sample = $realtime;
      if ($isunknown(value)) begin
        unknowns++;
        if (first_unknown < 0.0)
          first_unknown = $realtime;
      end
    end
  end

  always @(posedge report) begin
    if (samples == 0)
      $display("BENCH FAIL %s never sampled", NAME);
    else if (unknowns == 0)
      $display("CHECK %s: known in all %0d samples from %0.1f ns", NAME, samples, first_sample);
    else
      $display("BENCH FAIL %s unknown in %0d of %0d samples from %0.1f ns, first at %0.1f ns",
               NAME, unknowns, samples, first_sample, first_unknown);
  end

endmodule
