// ----------------------------------------------------------------
// bas_tb_pkg.sv : Lane format, frame tags and register map
// ----------------------------------------------------------------

`timescale 1ns/1ps

package bas_tb_pkg;

  // ==============================================================
  // Sizes
  // ==============================================================

  localparam int LANES    = 8;
  localparam int MAXF     = 192;
  localparam int PATTERNS = 2;
  localparam int MAPS     = 3;
  localparam int ENTRIES  = 8;
  localparam int GROUPS   = 256;
  localparam int TXWORDS  = 256;
  localparam int EB_DEPTH = 10;

  // ==============================================================
  // Block codes
  // ==============================================================

  localparam logic [1:0]  SYNC_DATA    = 2'b01;
  localparam logic [1:0]  SYNC_CONTROL = 2'b10;
  localparam logic [7:0]  IDLE_CODE    = 8'h1E;
  localparam logic [7:0]  AM_CODE      = 8'h4B;
  localparam logic [7:0]  CRC_CODE     = 8'h87;
  localparam logic [31:0] AM_CONSTANT  = 32'h9A3C_65D2;

  // ==============================================================
  // Registers
  // ==============================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_LANE_STATUS  = 12'h00C;
  localparam logic [11:0] REG_DELIVERED    = 12'h010;
  localparam logic [11:0] REG_DROPPED      = 12'h014;
  localparam logic [11:0] REG_MISSED       = 12'h018;
  localparam logic [11:0] REG_CRC_FAILS    = 12'h01C;
  localparam logic [11:0] REG_ALIGN_LOSSES = 12'h020;
  localparam logic [11:0] REG_MARGIN       = 12'h024;
  localparam logic [11:0] REG_FILL_CYCLES  = 12'h028;
  localparam logic [11:0] REG_MAP_STAGE    = 12'h040;
  localparam logic [11:0] REG_MAP_COMMIT   = 12'h080;
  localparam logic [31:0] ID_VALUE         = 32'h4241_5301;

  // ==============================================================
  // Injected lane faults and frame expectations
  // ==============================================================

  localparam int FAULT_NONE      = 0;
  localparam int FAULT_CRC       = 1;
  localparam int FAULT_SYNC      = 2;
  localparam int FAULT_SCRAMBLER = 3;
  localparam int FAULT_HIDE_AM   = 4;
  localparam int FAULT_SYNC_LATE = 5;
  localparam int FAULT_LANE_NUM  = 6;
  localparam int FAULT_FRAME_NUM = 7;
  localparam int FAULT_NO_IDLE   = 8;
  localparam int FAULT_ONE_IDLE  = 9;
  localparam int FAULT_GAP_CRC   = 10;
  localparam int FAULT_CTRL_SYNC = 11;

  localparam int EXPECT_MAY   = 0;
  localparam int EXPECT_MUST  = 1;
  localparam int EXPECT_NEVER = 2;
  localparam int EXPECT_UNSET = 3;

  // Loop bound set at run time, so the compiler keeps the bit loops rolled
  int payload_bits;

  // ==============================================================
  // Functions
  // ==============================================================

  function automatic logic [63:0] am_payload(int lane, logic [15:0] number);
    return {AM_CONSTANT, number, 5'd0, 3'(lane), AM_CODE};
  endfunction

  function automatic logic [63:0] crc_payload(logic [31:0] crc);
    return {crc, 24'd0, CRC_CODE};
  endfunction

  function automatic logic [63:0] idle_payload();
    return {56'd0, IDLE_CODE};
  endfunction

  // Reflected CRC-32, payload bit 0 first
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [63:0] data);
    logic feedback;
    for (int b = 0; b < payload_bits; b++) begin
      feedback = crc[0] ^ data[b];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 32'hEDB8_8320;
    end
    return crc;
  endfunction

  // Functions take no inout arguments: Verilator, splitting a large process
  // into several functions, lost updates made through them

  // Scrambler x^58 + x^39 + 1, state bit i is the bit sent i+1 bits ago
  function automatic logic [63:0] scramble(logic [57:0] state, logic [63:0] payload);
    logic [63:0] line;
    for (int b = 0; b < payload_bits; b++) begin
      line[b] = payload[b] ^ state[38] ^ state[57];
      state = {state[56:0], line[b]};
    end
    return line;
  endfunction

  function automatic logic [57:0] scrambler_after(logic [63:0] line);
    logic [57:0] state;
    for (int i = 0; i < 58; i++)
      state[i] = line[63 - i];
    return state;
  endfunction

  function automatic logic [3:0] frame_tag(logic [15:0] number, logic [7:0] group);
    logic [31:0] value;
    value = {8'd0, number, group} * 32'h9E37_79B1;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    return value[3:0];
  endfunction

  // Tag mask of lane word m: slice k carries group 4m+k
  function automatic logic [127:0] tag_mask(logic [15:0] number, int word);
    logic [127:0] mask;
    for (int k = 0; k < 4; k++)
      mask[32*k +: 32] = {8{frame_tag(number, 8'(4 * word + k))}};
    return mask;
  endfunction

  function automatic logic [7:0] tx_group(int n);
    logic [7:0] word;
    word = 8'(n);
    return {word[6:0], word[7]};
  endfunction

  // Plain 64-bit xorshift, so every run repeats from its own seed
  function automatic logic [63:0] next_random(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

endpackage
