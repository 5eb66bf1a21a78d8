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

  // reset value of INIT_P0 (register P0): P0 = 16.0, unsigned with 4 fraction bits
  localparam logic [15:0] TOP_P0_DEFAULT = 16'h0100;

  // frame and partition timing contract, in core clock cycles at the partition ports
  localparam int FRAME_CYCLES = 48;
  localparam int REF_ADM_LATENCY = 8;
  localparam int REF_TAKE_OFFSET = 16;
  localparam int REF_RGR_LATENCY = 24;
  localparam int REF_BASIS_SKID = 8;
  localparam int LANE_OUT_LATENCY = 48;
  localparam int LANE_RELOAD_FRAMES = 2;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int REF_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + REF_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // top level: frame positions in cycles after u_ref's frame cycle
  localparam int TOP_CROSS_REGS = 3;
  localparam int TOP_REQUEST_CYCLE = FRAME_CYCLES - TOP_CROSS_REGS;
  localparam int TOP_READY_CYCLE = REF_TAKE_OFFSET - TOP_CROSS_REGS;
  localparam int TOP_DECIDE_CYCLE = TOP_READY_CYCLE - 2;
  localparam int TOP_RGR_CYCLE = REF_TAKE_OFFSET + REF_RGR_LATENCY;
  localparam int TOP_LANE_FRAME_CYCLE = TOP_RGR_CYCLE + 1;

  // top level: output credits from the round trip of a beat, and never fewer than 3
  localparam int TOP_CREDIT_LOOP = TOP_LANE_FRAME_CYCLE + LANES - 1 + LANE_OUT_LATENCY + 5 - TOP_DECIDE_CYCLE;
  localparam int TOP_LOOP_CREDITS = (TOP_CREDIT_LOOP + FRAME_CYCLES - 1) / FRAME_CYCLES;
  localparam int TOP_OUT_CREDITS = (TOP_LOOP_CREDITS > 3) ? TOP_LOOP_CREDITS : 3;
  localparam int TOP_OUT_SLOTS = TOP_OUT_CREDITS - 2;
  localparam int TOP_CREDIT_BITS = 3;
  localparam int TOP_SLOT_BITS = (TOP_OUT_SLOTS > 2) ? 2 : 1;

  // top level: meters and initialization
  localparam int TOP_METER_BITS = 47;
  localparam int TOP_METER_PRE_CYCLE = 24;
  localparam int TOP_METER_POST_BASE = FRAME_CYCLES + LANE_OUT_LATENCY + 1;
  localparam int TOP_METER_POST_GAP = (TOP_METER_POST_BASE - TOP_METER_PRE_CYCLE) % FRAME_CYCLES;
  localparam int TOP_METER_POST_CYCLE = TOP_METER_POST_BASE
                                      + ((TOP_METER_POST_GAP < 10) ? 10 - TOP_METER_POST_GAP
                                      : (TOP_METER_POST_GAP > 40) ? 58 - TOP_METER_POST_GAP : 0);
  localparam int TOP_METER_TICK = TOP_METER_PRE_CYCLE + 14;
  localparam int TOP_METER_CLOSE = (TOP_METER_POST_CYCLE + 14) % FRAME_CYCLES;
  localparam int TOP_METER_POST_FRAMES = (TOP_METER_POST_CYCLE + 14 - TOP_METER_TICK) / FRAME_CYCLES;
  localparam int TOP_INIT_SETTLE = 8;
  localparam int TOP_SETTLE_BITS = 4;

endpackage
