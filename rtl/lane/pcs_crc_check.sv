// ------------------------------------------------------------------
// pcs_crc_check.sv : Frame CRC-32 and word 63 verdict
// ------------------------------------------------------------------

module pcs_crc_check
  import bas_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [127:0]           entry_word,
  input  logic                   entry_start,
  input  logic                   entry_last,
  input  logic                   entry_loss,
  input  logic [31:0]            entry_crc,
  input  logic                   entry_valid,
  output logic [ENTRY_LOSS-1:0]  eb_entry_q,
  output logic                   eb_loss_q,
  output logic                   eb_valid_q
);

  // ================================================================
  // CRC-32 over one lane word
  // ================================================================

  // Reflected IEEE 802.3 polynomial, lane word bit 0 first
  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int i = 0; i < 128; i++) begin
      feedback = value[0] ^ data[i];
      value    = value >> 1;
      if (feedback) begin
        value = value ^ 32'hEDB8_8320;
      end
    end
    return value;
  endfunction

  // Inputs of one output bit among {data, state}
  function automatic logic [159:0] crc_mask(input logic [4:0] bit_index);
    logic [159:0] mask;
    logic [159:0] unit;
    logic [31:0]  result;
    for (int j = 0; j < 160; j++) begin
      unit    = 160'd1 << j;
      result  = crc_serial(unit[31:0], unit[159:32]);
      mask[j] = result[bit_index];
    end
    return mask;
  endfunction

  logic [31:0]  crc_q;
  logic [159:0] crc_input;
  logic [31:0]  crc_next;

  assign crc_input = {entry_word, crc_q};

  // The matrix form gives each bit a balanced XOR tree, not a chain of
  // 128 serial steps.
  for (genvar o = 0; o < 32; o++) begin : g_crc
    localparam logic [159:0] MASK = crc_mask(5'(o));
    assign crc_next[o] = ^(crc_input & MASK);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_q <= 32'hFFFF_FFFF;
    end else if (entry_valid && entry_start) begin
      crc_q <= 32'hFFFF_FFFF;
    end else if (entry_valid) begin
      crc_q <= crc_next;
    end
  end

  // ================================================================
  // Verdict and entry
  // ================================================================

  logic crc_ok;

  assign crc_ok = ~crc_next == entry_crc;

  always_ff @(posedge clk) begin
    eb_entry_q[127:0]         <= entry_word;
    eb_entry_q[ENTRY_START]   <= entry_start;
    eb_entry_q[ENTRY_VERDICT] <= entry_last;
    eb_entry_q[ENTRY_CRC_OK]  <= entry_last && crc_ok;
    eb_loss_q                 <= entry_loss;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eb_valid_q <= 1'b0;
    end else begin
      eb_valid_q <= entry_valid;
    end
  end

endmodule
