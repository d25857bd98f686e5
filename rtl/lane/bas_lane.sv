// ------------------------------------------------------------------
// bas_lane.sv : Lane partition, PHY word to deskew buffer
// ------------------------------------------------------------------

module bas_lane
  import bas_lane_pkg::*;
#(
  parameter int EB_DEPTH = 10
) (
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [131:0] rx_data,
  input  logic         rx_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         dsk_start_valid,
  output logic [15:0]  dsk_start_num,
  output logic         dsk_at_start,
  output logic         dsk_word_avail,
  output logic         dsk_crc_ok,
  input  logic         dsk_align,
  input  logic         dsk_align_lsb,
  input  logic         dsk_rd_en,
  output logic [127:0] dsk_rd_data,
  output logic         sts_block_lock,
  output logic         sts_am_lock,
  output logic [2:0]   sts_lane_num,
  output logic         sts_flush,
  output logic         sts_crc_err,
  output logic         sts_overflow,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  if (EB_DEPTH < 6 || EB_DEPTH > 10) begin : g_depth_check
    $error("EB_DEPTH must be 6 to 10");
  end

  // ================================================================
  // Resets
  // ================================================================

  logic pcs_rst_n;
  logic eb_lane_rst_in_n;
  logic eb_lane_rst_n;
  logic lane_core_rst_n;
  logic eb_lane_rst_core_n;

  bas_reset_sync u_rst_sync_lane (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (pcs_rst_n)
  );

  // The EB lane side also leaves reset with the core, so it restarts from
  // an empty buffer after either reset.
  assign eb_lane_rst_in_n = lane_rst_n && core_rst_n;

  bas_reset_sync u_rst_sync_eb_lane (
    .clk        (lane_clk),
    .rst_n      (eb_lane_rst_in_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (eb_lane_rst_n)
  );

  bas_reset_sync u_rst_sync_lane_core (
    .clk        (core_clk),
    .rst_n      (lane_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (lane_core_rst_n)
  );

  bas_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_sync_eb_reset (
    .clk (core_clk),
    .d   (eb_lane_rst_n),
    .q   (eb_lane_rst_core_n)
  );

  // ================================================================
  // Core-side flush
  // ================================================================

  // The write pointer returns to zero at the third lane edge after either
  // reset asserts, at least two lane periods later, and the core side may
  // be sampling it then. A lane reset reaches the core through its own
  // synchronizer within three core cycles and a core reset is here at
  // once, so the flush starts before the jump. The flush then holds until
  // the EB lane reset has been seen asserted and released in the core
  // domain, by which time the synchronized write pointer shows the reset
  // value. Without the hold, a short reset pulse would end the flush before
  // the jump and let stale entries through.
  logic flush_start;
  logic flush_q;
  logic eb_reset_seen_q;
  logic core_clear;

  assign flush_start = !core_rst_n || !lane_core_rst_n;

  always_ff @(posedge core_clk) begin
    if (flush_start) begin
      flush_q         <= 1'b1;
      eb_reset_seen_q <= 1'b0;
    end else begin
      if (!eb_lane_rst_core_n) begin
        eb_reset_seen_q <= 1'b1;
      end
      if (eb_lane_rst_core_n && eb_reset_seen_q) begin
        flush_q <= 1'b0;
      end
    end
  end

  assign core_clear = !core_rst_n || flush_q;

  // ================================================================
  // PCS
  // ================================================================

  logic [131:0] aligned_word;
  logic         aligned_valid;
  logic         block_lock;
  logic [131:0] clear_block;
  logic         clear_valid;
  logic         clear_lock;
  logic [127:0] frame_word;
  logic         frame_start;
  logic         frame_last;
  logic         frame_loss;
  logic [31:0]  frame_crc;
  logic         frame_valid;
  logic         am_lock;

  pcs_block_lock u_block_lock (
    .clk          (lane_clk),
    .rst_n        (pcs_rst_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .word_q       (aligned_word),
    .word_valid_q (aligned_valid),
    .lock_q       (block_lock)
  );

  pcs_descrambler u_descrambler (
    .clk           (lane_clk),
    .rst_n         (pcs_rst_n),
    .word          (aligned_word),
    .word_valid    (aligned_valid),
    .lock          (block_lock),
    .block_q       (clear_block),
    .block_valid_q (clear_valid),
    .lock_q        (clear_lock)
  );

  pcs_am_lock u_am_lock (
    .clk           (lane_clk),
    .rst_n         (pcs_rst_n),
    .block         (clear_block),
    .block_valid   (clear_valid),
    .lock          (clear_lock),
    .entry_word_q  (frame_word),
    .entry_start_q (frame_start),
    .entry_last_q  (frame_last),
    .entry_loss_q  (frame_loss),
    .entry_crc_q   (frame_crc),
    .entry_valid_q (frame_valid),
    .am_lock_q     (am_lock)
  );

  logic [ENTRY_LOSS-1:0]  lane_entry;
  logic                   lane_entry_loss;
  logic                   lane_entry_valid;

  pcs_crc_check u_crc_check (
    .clk         (lane_clk),
    .rst_n       (pcs_rst_n),
    .entry_word  (frame_word),
    .entry_start (frame_start),
    .entry_last  (frame_last),
    .entry_loss  (frame_loss),
    .entry_crc   (frame_crc),
    .entry_valid (frame_valid),
    .eb_entry_q  (lane_entry),
    .eb_loss_q   (lane_entry_loss),
    .eb_valid_q  (lane_entry_valid)
  );

  // ================================================================
  // Elastic buffer
  // ================================================================

  logic [ENTRY_WIDTH-1:0] core_entry;
  logic                   core_entry_valid;

  eb_fifo #(
    .DEPTH (EB_DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_eb (
    .lane_clk   (lane_clk),
    .lane_rst_n (eb_lane_rst_n),
    .wr_data    (lane_entry),
    .wr_loss    (lane_entry_loss),
    .wr_valid   (lane_entry_valid),
    .core_clk   (core_clk),
    .core_flush (core_clear),
    .rd_data_q  (core_entry),
    .rd_valid_q (core_entry_valid),
    .scan_en    (scan_en)
  );

  // ================================================================
  // Deskew buffer
  // ================================================================

  dsk_buffer u_dsk (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .flush           (flush_q),
    .entry           (core_entry),
    .entry_valid     (core_entry_valid),
    .dsk_align       (dsk_align),
    .dsk_align_lsb   (dsk_align_lsb),
    .dsk_rd_en       (dsk_rd_en),
    .dsk_start_valid (dsk_start_valid),
    .dsk_start_num   (dsk_start_num),
    .dsk_at_start    (dsk_at_start),
    .dsk_word_avail  (dsk_word_avail),
    .dsk_crc_ok      (dsk_crc_ok),
    .dsk_rd_data     (dsk_rd_data),
    .sts_lane_num    (sts_lane_num),
    .sts_crc_err     (sts_crc_err),
    .sts_overflow    (sts_overflow),
    .scan_en         (scan_en)
  );

  // ================================================================
  // Status
  // ================================================================

  bas_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_sync_block_lock (
    .clk (core_clk),
    .d   (block_lock),
    .q   (sts_block_lock)
  );

  bas_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_sync_am_lock (
    .clk (core_clk),
    .d   (am_lock),
    .q   (sts_am_lock)
  );

  assign sts_flush = flush_q;

  // ================================================================
  // Scan
  // ================================================================

  // Chains are stitched after synthesis, so the chain ports have no
  // connection here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = 2'b00;

endmodule
