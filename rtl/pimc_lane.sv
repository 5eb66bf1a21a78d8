module pimc_lane
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic         frame,

  input  logic         ul_in_valid,
  input  logic [63:0]  ul_in_data,
  input  logic [3:0]   ul_in_symbol,
  input  logic [6:0]   ul_in_prb,

  input  logic         rgr_valid,
  input  logic         rgr_adapt,
  input  logic [3:0]   rgr_shift,
  input  logic [127:0] rgr_data,

  output logic         ul_out_valid,
  output logic [63:0]  ul_out_data,
  output logic [3:0]   ul_out_symbol,
  output logic [6:0]   ul_out_prb,

  input  logic [17:0]  cfg_lambda_inv,
  input  logic [15:0]  cfg_p0,
  input  logic [1:0]   cfg_adapt_en,
  input  logic         cfg_init_start,
  input  logic [1:0]   cfg_init_mask,
  output logic         stat_init_busy
);

endmodule
