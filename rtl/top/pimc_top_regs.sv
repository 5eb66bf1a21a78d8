// The APB register file and every crossing out of it. Configuration words are
// copied into held registers and sent to the core by a toggle handshake, PLL_CFG
// goes the same way into the reference domain, INIT START crosses as a four-phase
// request, and the meter snapshot comes back by a handshake into APB shadows.
module pimc_top_regs
  import pimc_pkg::*;
(
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_pll_lock,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         cfg_loaded,
  output logic         cfg_enable,
  output logic [7:0]   cfg_adapt_en,
  output logic [7:0]   cfg_carrier_prbs,
  output logic [11:0]  cfg_align_offset,
  output logic [17:0]  cfg_lambda_inv,
  output logic [15:0]  cfg_p0,
  output logic [31:0]  cfg_gate_threshold,
  output logic [15:0]  cfg_meter_window,
  output logic         cfg_rearm,
  output logic         cfg_init_start,
  output logic [7:0]   cfg_init_mask,
  input  logic         stat_init_busy,
  input  logic         stat_armed,
  input  logic         meter_close,
  input  logic [ANTENNAS-1:0][46:0] meter_pre_power,
  input  logic [ANTENNAS-1:0][46:0] meter_post_power,

  input  logic         ref_domain_clk,
  input  logic         ref_rst_n,
  output logic [15:0]  pll_cfg
);

endmodule
