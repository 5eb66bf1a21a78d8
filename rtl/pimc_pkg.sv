package pimc_pkg;

  // block size
  localparam int ANTENNAS = 8;
  localparam int LANES = 4;
  localparam int MAX_PRBS = 128;
  localparam int SC_PER_PRB = 12;
  localparam int BASIS_TERMS = 4;
  localparam int RING_ENTRIES = 1280;

  // complex multipliers in each lane (2 or 3)
  localparam int CMUL_PER_LANE = 2;

  // reset value of INIT_P0 (register P0), the lane's initial diagonal of P
  localparam logic [15:0] TOP_P0_DEFAULT = 16'h0100;

  // frame and partition timing contract, in core clock cycles at the partition ports
  localparam int FRAME_CYCLES = 48;
  localparam int REF_ADM_LATENCY = 8;
  localparam int REF_TAKE_OFFSET = 16;
  localparam int REF_RGR_LATENCY = 24;
  localparam int REF_BASIS_SKID = 8;
  localparam int LANE_OUT_LATENCY = 120;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int REF_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + REF_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
