`timescale 1ns/1ps
// Register map, vector layout and limits of the top-level testbench
package pimc_tb_pkg;

  // register addresses
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_CARRIER   = 12'h008;
  localparam logic [11:0] REG_ALIGN     = 12'h00C;
  localparam logic [11:0] REG_LAMBDA    = 12'h010;
  localparam logic [11:0] REG_P0        = 12'h014;
  localparam logic [11:0] REG_GATE      = 12'h018;
  localparam logic [11:0] REG_METER     = 12'h01C;
  localparam logic [11:0] REG_INIT      = 12'h020;
  localparam logic [11:0] REG_STATUS    = 12'h024;
  localparam logic [11:0] REG_PLL_CFG   = 12'h028;
  localparam logic [11:0] REG_METER_SEQ = 12'h030;
  localparam logic [11:0] REG_PRE_BASE  = 12'h040;
  localparam logic [11:0] REG_POST_BASE = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h50494D43;

  // STATUS fields
  localparam int STATUS_PLL_LOCK   = 0;
  localparam int STATUS_CORE_READY = 1;
  localparam int STATUS_INIT_BUSY  = 2;
  localparam int STATUS_ARMED      = 3;

  // vector layout
  localparam int CONFIG_BITS = 44;
  localparam int BASIS_BITS  = 136;
  localparam int UL_IN_BITS  = 300;
  localparam int UL_OUT_BITS = 268;
  localparam int METER_BITS  = 47;
  localparam int SNAPSHOT_BITS = 16 + 16 * METER_BITS;
  localparam int NO_BOUND = 16'hFFFF;

  // case sizes the bench can hold
  localparam int MAX_CONFIG = 256;
  localparam int MAX_BASIS  = 16384;
  localparam int MAX_UL     = 8192;
  localparam int MAX_OUT    = 8192;
  localparam int MAX_METERS = 256;

  // addresses that must end with pslverr
  localparam logic [11:0] UNMAPPED [9] = '{12'h02C, 12'h034, 12'h038, 12'h03C, 12'h0C0, 12'hFFC, 12'h005, 12'h00A, 12'h027};
  localparam logic [11:0] READ_ONLY [5] = '{REG_ID, REG_STATUS, REG_METER_SEQ, 12'h040, 12'h0BC};

  // INIT in mid-case: uplink beats taken before it and the antennas it clears
  localparam int          INIT_ALL_AFTER = 100;
  localparam int          INIT_ONE_AFTER = 100;
  localparam logic [7:0]  INIT_ONE_MASK = 8'h08;

  // minimum reset lengths of the control section
  localparam int CORE_RESET_MIN_NS = 4;
  localparam int APB_RESET_MIN_NS = 40;

  // uplink offered no sooner than this after the last basis beat it needs
  localparam int BASIS_SETTLE_CYCLES = 64;

  // A copy of the PLL model's reference timeout. The model keeps its own,
  // because it is also compiled alone as the macro's simulation model.
  localparam real PLL_REF_TIMEOUT_NS = 15.0;

  function automatic bit reg_mapped(logic [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 0;
    if (addr <= REG_PLL_CFG)
      return 1;
    if (addr == REG_METER_SEQ)
      return 1;
    if (addr >= REG_PRE_BASE && addr < REG_POST_BASE + 12'h040)
      return 1;
    return 0;
  endfunction

  function automatic bit reg_writable(logic [11:0] addr);
    case (addr)
      REG_CTRL, REG_CARRIER, REG_ALIGN, REG_LAMBDA, REG_P0, REG_GATE, REG_METER, REG_INIT, REG_PLL_CFG:
        return 1;
      default:
        return 0;
    endcase
  endfunction

  // bits that a write stores and a read returns
  function automatic logic [31:0] reg_field_mask(logic [11:0] addr);
    case (addr)
      REG_CTRL:    return 32'h0000FF01;
      REG_CARRIER: return 32'h000000FF;
      REG_ALIGN:   return 32'h00000FFF;
      REG_LAMBDA:  return 32'h0003FFFF;
      REG_P0:      return 32'h0000FFFF;
      REG_GATE:    return 32'hFFFFFFFF;
      REG_METER:   return 32'h0000FFFF;
      REG_INIT:    return 32'h0000FF00;
      REG_PLL_CFG: return 32'h0000FFFF;
      default:     return 32'h00000000;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(logic [11:0] addr, logic [15:0] p0_default);
    case (addr)
      REG_ID:      return ID_VALUE;
      REG_CTRL:    return 32'h0000FF00;
      REG_CARRIER: return 32'h0000006A;
      REG_ALIGN:   return 32'h00000000;
      REG_LAMBDA:  return 32'h00010296;
      REG_P0:      return {16'h0000, p0_default};
      REG_GATE:    return 32'h00000000;
      REG_METER:   return 32'h000004F8;
      REG_INIT:    return 32'h00000000;
      REG_PLL_CFG: return 32'h00000015;
      default:     return 32'h00000000;
    endcase
  endfunction

  // legal ranges of the written fields
  function automatic bit reg_value_legal(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_CARRIER: return data[7:0] >= 8'd1 && data[7:0] <= 8'd128;
      REG_LAMBDA:  return data[17:0] >= 18'h10000 && data[17:0] <= 18'h14000;
      REG_METER:   return data[15:0] != 16'd0;
      REG_INIT:    return !data[0] || data[15:8] != 8'd0;
      default:     return 1;
    endcase
  endfunction

  // small deterministic generator, so that both simulators draw the same values
  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
