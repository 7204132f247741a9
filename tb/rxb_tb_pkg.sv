// ------------------------------------------------------------------
// rxb_tb_pkg.sv  register map and ring constants for the testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

package rxb_tb_pkg;

  // ----------------------------------------------------------------
  // Register addresses
  // ----------------------------------------------------------------

  localparam logic [7:0] ADDR_ENGINE_MASK     = 8'h00;
  localparam logic [7:0] ADDR_CARRIER_FREQ    = 8'h01;
  localparam logic [7:0] ADDR_CARRIER_LOOP    = 8'h02;
  localparam logic [7:0] ADDR_CHIP_FREQ       = 8'h03;
  localparam logic [7:0] ADDR_CHIP_LOOP       = 8'h04;
  localparam logic [7:0] ADDR_SYMBOL_FREQ     = 8'h05;
  localparam logic [7:0] ADDR_SYMBOL_LOOP     = 8'h06;
  localparam logic [7:0] ADDR_CORR_LENGTH     = 8'h07;
  localparam logic [7:0] ADDR_SYNC            = 8'h08;
  localparam logic [7:0] ADDR_SYNC_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_FRAMES_RECEIVED = 8'h11;
  localparam logic [7:0] ADDR_FRAMES_DROPPED  = 8'h12;
  localparam logic [7:0] ADDR_FRAMES_DECODED  = 8'h13;
  localparam logic [7:0] ADDR_CODE_PHASE      = 8'h14;
  localparam logic [7:0] ADDR_FRAME_CYCLES    = 8'h15;

  localparam int CONFIG_COUNT = 9;
  localparam int STATUS_FIRST = 'h10;
  localparam int STATUS_LAST  = 'h15;

  // ----------------------------------------------------------------
  // Ring operations
  // ----------------------------------------------------------------

  localparam logic [1:0] OP_WRITE      = 2'b00;
  localparam logic [1:0] OP_READ       = 2'b01;
  localparam logic [1:0] OP_WRITE_DONE = 2'b10;
  localparam logic [1:0] OP_READ_DONE  = 2'b11;

  localparam int MESSAGE_FLITS = 6;

  typedef logic [7:0] flit_t;
  typedef flit_t      message_t [MESSAGE_FLITS];

  // Message seen on a ring port
  typedef struct {
    int       count;
    message_t flits;
    longint   first_edge;
  } ring_record_t;

  // ----------------------------------------------------------------
  // Frame and timing figures
  // ----------------------------------------------------------------

  localparam int  FRAME_WORDS   = 56;
  localparam int  FRAME_BITS    = 1784;
  localparam int  FRAME_LIMIT   = 31700;
  localparam real CONFIG_WAIT   = 3000.0;
  localparam real RING_PERIOD   = 50.0;
  localparam real DRIVE_DELAY   = 1.0;

  // ----------------------------------------------------------------
  // T4B code
  // ----------------------------------------------------------------

  function automatic int component(input string code, input int index);
    return code[index % code.len()] == "1" ? 1 : -1;
  endfunction

  // Regenerated chip m with every decided phase at 0. The code is the
  // CCSDS T4B code, so C5 is the Legendre sequence of length 19 from its
  // element 4, and C6 is subtracted.
  function automatic logic t4b_chip(input int m);
    int r;
    r = 4 * component("10", m)
      + component("1110010", m)
      - component("11100010110", m)
      - component("111100010011010", m)
      + component("1111010100001101100", m)
      - component("11111010110011001010000", m);
    return r > 0;
  endfunction

  // ----------------------------------------------------------------
  // Register properties
  // ----------------------------------------------------------------

  function automatic bit is_config(logic [7:0] address);
    return address < CONFIG_COUNT;
  endfunction

  function automatic bit is_status(logic [7:0] address);
    return address >= STATUS_FIRST && address <= STATUS_LAST;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address, logic [2:0] engine_bits);
    case (address)
      ADDR_ENGINE_MASK:  return {29'd0, 3'b111 & engine_bits};
      ADDR_CARRIER_LOOP: return 32'h0001_040C;
      ADDR_CHIP_FREQ:    return 32'h2000_0000;
      ADDR_CHIP_LOOP:    return 32'h0401_040E;
      ADDR_SYMBOL_FREQ:  return 32'h8000_0000;
      ADDR_SYMBOL_LOOP:  return 32'h0601_040E;
      ADDR_CORR_LENGTH:  return 32'h0000_0400;
      ADDR_SYNC:         return 32'h0000_0204;
      default:           return 32'h0000_0000;
    endcase
  endfunction

  // Bits that a write can change
  function automatic logic [31:0] field_mask(logic [7:0] address, logic [2:0] engine_bits);
    case (address)
      ADDR_ENGINE_MASK:  return {29'd0, engine_bits};
      ADDR_CARRIER_FREQ: return 32'hFFFF_FFFF;
      ADDR_CARRIER_LOOP: return 32'h0001_1F1F;
      ADDR_CHIP_FREQ:    return 32'hFFFF_FFFF;
      ADDR_CHIP_LOOP:    return 32'h0F01_1F1F;
      ADDR_SYMBOL_FREQ:  return 32'hFFFF_FFFF;
      ADDR_SYMBOL_LOOP:  return 32'h0F01_1F1F;
      ADDR_CORR_LENGTH:  return 32'h0000_FFFF;
      ADDR_SYNC:         return 32'h0000_0F3F;
      default:           return 32'h0000_0000;
    endcase
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      ADDR_ENGINE_MASK:     return "ENGINE_MASK";
      ADDR_CARRIER_FREQ:    return "CARRIER_FREQ";
      ADDR_CARRIER_LOOP:    return "CARRIER_LOOP";
      ADDR_CHIP_FREQ:       return "CHIP_FREQ";
      ADDR_CHIP_LOOP:       return "CHIP_LOOP";
      ADDR_SYMBOL_FREQ:     return "SYMBOL_FREQ";
      ADDR_SYMBOL_LOOP:     return "SYMBOL_LOOP";
      ADDR_CORR_LENGTH:     return "CORR_LENGTH";
      ADDR_SYNC:            return "SYNC";
      ADDR_SYNC_STATUS:     return "SYNC_STATUS";
      ADDR_FRAMES_RECEIVED: return "FRAMES_RECEIVED";
      ADDR_FRAMES_DROPPED:  return "FRAMES_DROPPED";
      ADDR_FRAMES_DECODED:  return "FRAMES_DECODED";
      ADDR_CODE_PHASE:      return "CODE_PHASE";
      ADDR_FRAME_CYCLES:    return "FRAME_CYCLES";
      default:              return $sformatf("0x%02h", address);
    endcase
  endfunction

endpackage
