module pimc_ref
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [REF_SCAN_CHAINS-1:0] scan_in,
  output logic [REF_SCAN_CHAINS-1:0] scan_out,
  input  logic         frame,

  input  logic         basis_valid,
  input  logic         basis_first,
  input  logic [3:0]   basis_symbol,
  input  logic [127:0] basis_data,
  output logic         basis_credit,

  input  logic         adm_req_valid,
  input  logic [3:0]   adm_req_symbol,
  input  logic [6:0]   adm_req_prb,
  output logic         adm_ok,
  output logic         adm_pass,
  input  logic         adm_take,

  output logic         rgr_valid,
  output logic         rgr_adapt,
  output logic [3:0]   rgr_shift,
  output logic [127:0] rgr_data,

  input  logic         cfg_enable,
  input  logic [11:0]  cfg_align_offset,
  input  logic [7:0]   cfg_carrier_prbs,
  input  logic [31:0]  cfg_gate_threshold,
  input  logic         cfg_rearm,
  output logic         stat_armed
);

endmodule
