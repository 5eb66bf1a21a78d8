// Working state bank of one antenna: P, w, their exponents and the PRB's block exponent g
module pimc_lane_bank (
  input  logic                clk,
  input  logic                scan_en,

  input  logic                load_en,
  input  logic [15:0][21:0]   load_p_mant,
  input  logic [5:0]          load_p_exp,
  input  logic [7:0][25:0]    load_w,
  input  logic [6:0]          load_w_exp,
  input  logic [3:0]          load_g,

  input  logic [15:0]         p_we,
  input  logic [15:0][21:0]   p_wdata,
  input  logic [7:0]          w_we,
  input  logic [7:0][25:0]    w_wdata,
  input  logic                exp_we,
  input  logic [5:0]          exp_wdata,

  output logic [15:0][21:0]   p_mant,
  output logic [5:0]          p_exp,
  output logic [7:0][25:0]    w,
  output logic [6:0]          w_exp,
  output logic [3:0]          g
);

  // One clock gate for each group that the datapath writes together: a diagonal entry,
  // the two halves of an off-diagonal entry or of a weight, and the exponents.
  for (genvar index = 0; index < 4; index++) begin : g_diagonal
    logic gclk;
    logic [21:0] value;

    assign p_mant[index] = value;

    pimc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_en | p_we[index]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= load_en ? load_p_mant[index] : p_wdata[index];
    end
  end

  for (genvar pair = 0; pair < 6; pair++) begin : g_off
    localparam int RE = 4 + 2 * pair;
    logic gclk;
    logic [21:0] value_re;
    logic [21:0] value_im;

    assign p_mant[RE] = value_re;
    assign p_mant[RE + 1] = value_im;

    pimc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_en | p_we[RE]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_re <= load_en ? load_p_mant[RE] : p_wdata[RE];
      value_im <= load_en ? load_p_mant[RE + 1] : p_wdata[RE + 1];
    end
  end

  for (genvar term = 0; term < 4; term++) begin : g_weight
    logic gclk;
    logic [25:0] value_re;
    logic [25:0] value_im;

    assign w[2 * term] = value_re;
    assign w[2 * term + 1] = value_im;

    pimc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_en | w_we[2 * term]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_re <= load_en ? load_w[2 * term] : w_wdata[2 * term];
      value_im <= load_en ? load_w[2 * term + 1] : w_wdata[2 * term + 1];
    end
  end

  // exponents
  logic exp_gclk;
  logic load_gclk;

  pimc_clock_gate u_exp_gate (
    .clk     (clk),
    .enable  (load_en | exp_we),
    .scan_en (scan_en),
    .gclk    (exp_gclk)
  );

  pimc_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load_en),
    .scan_en (scan_en),
    .gclk    (load_gclk)
  );

  always_ff @(posedge exp_gclk) begin
    p_exp <= load_en ? load_p_exp : exp_wdata;
  end

  always_ff @(posedge load_gclk) begin
    w_exp <= load_w_exp;
    g <= load_g;
  end

endmodule
