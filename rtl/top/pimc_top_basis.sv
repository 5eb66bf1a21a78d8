// Basis input at the west end of the south strip, beside u_ref's basis pins. The pin registers
// sample every cycle and drive u_ref directly, qualified by the registered accept one cycle
// after the transfer. basis_in_ready follows u_ref's credit.
module pimc_top_basis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arst_n,
  input  logic         test_mode,

  input  logic         basis_in_valid,
  output logic         basis_in_ready,
  input  logic         basis_in_first,
  input  logic [3:0]   basis_in_symbol,
  input  logic [127:0] basis_in_data,

  output logic         basis_valid,
  output logic         basis_first,
  output logic [3:0]   basis_symbol,
  output logic [127:0] basis_data,
  input  logic         basis_credit
);

  logic  credit;
  logic  ready_rst_n;

  // pin registers, also u_ref's input registers
  always_ff @(posedge clk) begin
    basis_first <= basis_in_first;
    basis_symbol <= basis_in_symbol;
    basis_data <= basis_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      basis_valid <= 1'b0;
    end else begin
      basis_valid <= basis_in_valid & basis_in_ready;
    end
  end

  // credit from u_ref
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= basis_credit;
    end
  end

  // Ready drops with the reset itself, even with the clock stopped. arst_n is the core reset
  // straight from its synchronizer, and the reset stage beside the pin leaves reset on the
  // same edge as rst_n.
  pimc_top_reset_stage u_ready_reset (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (ready_rst_n)
  );

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      basis_in_ready <= 1'b0;
    end else begin
      basis_in_ready <= credit;
    end
  end

endmodule
