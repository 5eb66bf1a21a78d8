module pimc_top
  import pimc_pkg::*;
(
  input  logic         basis_in_valid,
  output logic         basis_in_ready,
  input  logic         basis_in_first,
  input  logic [3:0]   basis_in_symbol,
  input  logic [127:0] basis_in_data,

  input  logic         ul_in_valid,
  output logic         ul_in_ready,
  input  logic [255:0] ul_in_data,
  input  logic [3:0]   ul_in_symbol,
  input  logic [6:0]   ul_in_prb,

  output logic         ul_out_valid,
  input  logic         ul_out_ready,
  output logic [255:0] ul_out_data,
  output logic [3:0]   ul_out_symbol,
  output logic [6:0]   ul_out_prb,
  output logic         core_clk_out,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         ref_clk,
  input  logic         rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
