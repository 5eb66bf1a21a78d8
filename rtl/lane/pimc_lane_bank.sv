// One state bank of the lane: P, w, their exponents and the PRB's block exponent g
module pimc_lane_bank (
  input  logic                clk,
  input  logic                scan_en,

  input  logic                load_en,
  input  logic [15:0][21:0]   load_p_mant,
  input  logic [5:0]          load_p_exp,
  input  logic [7:0][25:0]    load_w,
  input  logic [4:0]          load_w_exp,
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
  output logic [4:0]          w_exp,
  output logic [3:0]          g
);

  logic enable;
  logic gclk;

  assign enable = load_en | (|p_we) | (|w_we) | exp_we;

  pimc_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // matrix mantissas
  for (genvar index = 0; index < 16; index++) begin : g_p
    always_ff @(posedge gclk) begin
      if (load_en) begin
        p_mant[index] <= load_p_mant[index];
      end else if (p_we[index]) begin
        p_mant[index] <= p_wdata[index];
      end
    end
  end

  // weights
  for (genvar index = 0; index < 8; index++) begin : g_w
    always_ff @(posedge gclk) begin
      if (load_en) begin
        w[index] <= load_w[index];
      end else if (w_we[index]) begin
        w[index] <= w_wdata[index];
      end
    end
  end

  // exponents
  always_ff @(posedge gclk) begin
    if (load_en) begin
      p_exp <= load_p_exp;
      w_exp <= load_w_exp;
      g <= load_g;
    end else if (exp_we) begin
      p_exp <= exp_wdata;
    end
  end

endmodule
