// ------------------------------------------------------------------
// pcs_am_lock.sv : Alignment-marker lock and lane word framing
// ------------------------------------------------------------------

module pcs_am_lock
  import bas_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [131:0] block,
  input  logic         block_valid,
  input  logic         lock,
  output logic [127:0] entry_word_q,
  output logic         entry_start_q,
  output logic         entry_last_q,
  output logic         entry_loss_q,
  output logic [31:0]  entry_crc_q,
  output logic         entry_valid_q,
  output logic         am_lock_q
);

  localparam logic [2:0] ST_SEARCH    = 3'd0;
  localparam logic [2:0] ST_DATA      = 3'd1;
  localparam logic [2:0] ST_CRC       = 3'd2;
  localparam logic [2:0] ST_AFTER_CRC = 3'd3;
  localparam logic [2:0] ST_IDLE      = 3'd4;

  logic [2:0]  state_q;
  logic [6:0]  count_q;
  logic [63:0] half_q;
  logic        cut_q;

  // ================================================================
  // Block classes
  // ================================================================

  logic [1:0]   is_data;
  logic [1:0]   is_am;
  logic [1:0]   is_crc;
  logic [1:0]   is_idle;
  logic [63:0]  payload [2];
  logic [127:0] marker_word [2];
  logic [31:0]  crc_value [2];

  for (genvar b = 0; b < 2; b++) begin : g_class
    logic [1:0] header;
    logic       control;

    assign header     = block[66*b +: 2];
    assign payload[b] = block[66*b+2 +: 64];
    assign control    = header == SYNC_CONTROL;
    assign is_data[b] = header == SYNC_DATA;
    assign is_am[b]   = control && payload[b][7:0] == TYPE_AM && payload[b][15:11] == 5'd0 && payload[b][63:32] == AM_PATTERN;
    assign is_crc[b]  = control && payload[b][7:0] == TYPE_CRC && payload[b][31:8] == 24'd0;
    assign is_idle[b] = control && payload[b][7:0] == TYPE_IDLE && payload[b][63:8] == 56'd0;

    assign marker_word[b] = {109'd0, payload[b][10:8], payload[b][31:16]};
    assign crc_value[b]   = payload[b][63:32];
  end

  // ================================================================
  // Frame state, two blocks a cycle
  // ================================================================

  // A lane word is made from an even and an odd data block, which can fall
  // in different PHY words. At most one entry results from one PHY word,
  // because an AM, a completed word and a CRC block are never closer than
  // two blocks apart.
  logic [2:0]   state_next;
  logic [6:0]   count_next;
  logic [63:0]  half_next;
  logic         load;
  logic         emit;
  logic [127:0] load_word;
  logic         load_start;
  logic         load_last;
  logic         crc_load;
  logic [31:0]  crc_field;
  logic         cut_next;
  logic         load_loss;

  // A loss of AM lock inside a frame, from its AM to its CRC block, cuts
  // the frame. The next entry, which is always a marker, then carries the
  // loss flag, so that the deskew buffer forgets the cut frame's start.
  always_comb begin
    state_next = state_q;
    count_next = count_q;
    half_next  = half_q;
    load       = 1'b0;
    emit       = 1'b0;
    load_word  = '0;
    load_start = 1'b0;
    load_last  = 1'b0;
    load_loss  = 1'b0;
    crc_load   = 1'b0;
    crc_field  = '0;
    cut_next   = cut_q;

    if (block_valid && !lock) begin
      state_next = ST_SEARCH;
      if (state_q == ST_DATA || state_q == ST_CRC) begin
        cut_next = 1'b1;
      end
    end else if (block_valid) begin
      for (int b = 0; b < 2; b++) begin
        case (state_next)
          ST_SEARCH, ST_IDLE: begin
            if (is_am[b]) begin
              state_next = ST_DATA;
              count_next = 7'd0;
              load       = 1'b1;
              emit       = 1'b1;
              load_word  = marker_word[b];
              load_start = 1'b1;
              load_loss  = cut_next;
              cut_next   = 1'b0;
            end else if (state_next == ST_IDLE && !is_idle[b]) begin
              state_next = ST_SEARCH;
            end
          end

          ST_DATA: begin
            if (!is_data[b]) begin
              state_next = ST_SEARCH;
              cut_next   = 1'b1;
            end else if ((count_next & 7'd1) == 7'd0) begin
              half_next  = payload[b];
              count_next = count_next + 7'd1;
            end else if (count_next == 7'(FRAME_BLOCKS - 1)) begin
              state_next = ST_CRC;
              load       = 1'b1;
              load_word  = {payload[b], half_next};
              load_last  = 1'b1;
            end else begin
              count_next = count_next + 7'd1;
              load       = 1'b1;
              emit       = 1'b1;
              load_word  = {payload[b], half_next};
            end
          end

          ST_CRC: begin
            if (is_crc[b]) begin
              state_next = ST_AFTER_CRC;
              emit       = 1'b1;
              crc_load   = 1'b1;
              crc_field  = crc_value[b];
            end else begin
              state_next = ST_SEARCH;
              cut_next   = 1'b1;
            end
          end

          default: begin
            if (is_idle[b]) begin
              state_next = ST_IDLE;
            end else begin
              state_next = ST_SEARCH;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= ST_SEARCH;
      count_q   <= 7'd0;
      cut_q     <= 1'b0;
      am_lock_q <= 1'b0;
    end else begin
      state_q   <= state_next;
      count_q   <= count_next;
      cut_q     <= cut_next;
      am_lock_q <= state_next != ST_SEARCH;
    end
  end

  always_ff @(posedge clk) begin
    half_q <= half_next;
  end

  // ================================================================
  // Entry register
  // ================================================================

  // Word 63 waits here, not valid, until its CRC block has been seen.
  always_ff @(posedge clk) begin
    if (load) begin
      entry_word_q  <= load_word;
      entry_start_q <= load_start;
      entry_last_q  <= load_last;
      entry_loss_q  <= load_loss;
    end
    if (crc_load) begin
      entry_crc_q <= crc_field;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= emit;
    end
  end

endmodule
