// ------------------------------------------------------------------
// dsk_buffer.sv : Deskew buffer, frame starts and read port
// ------------------------------------------------------------------

module dsk_buffer
  import bas_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic [ENTRY_WIDTH-1:0] entry,
  input  logic                   entry_valid,
  input  logic                   dsk_align,
  input  logic                   dsk_align_lsb,
  input  logic                   dsk_rd_en,
  output logic                   dsk_start_valid,
  output logic [15:0]            dsk_start_num,
  output logic                   dsk_at_start,
  output logic                   dsk_word_avail,
  output logic                   dsk_crc_ok,
  output logic [127:0]           dsk_rd_data,
  output logic [2:0]             sts_lane_num,
  output logic                   sts_crc_err,
  output logic                   sts_overflow,
  input  logic                   scan_en
);

  logic clear;

  assign clear = !rst_n || flush;

  // ================================================================
  // Entry decode
  // ================================================================

  // The reset and flush act only at the last step of each register's
  // next state, because core_rst_n arrives late from the top.
  logic write_word;
  logic write_start;
  logic write_verdict;
  logic write_loss;

  assign write_word    = entry_valid && !entry[ENTRY_START];
  assign write_start   = entry_valid && entry[ENTRY_START];
  assign write_verdict = write_word && entry[ENTRY_VERDICT] && !clear;
  assign write_loss    = entry_valid && entry[ENTRY_LOSS];

  // ================================================================
  // Recorded starts
  // ================================================================

  logic        latest_valid_q;
  logic [5:0]  latest_addr_q;
  logic [15:0] latest_num_q;
  logic [2:0]  latest_lane_q;
  logic        older_valid_q;
  logic [5:0]  older_addr_q;
  logic        older_lsb_q;
  logic [5:0]  wr_addr_q;

  // Entries were lost just before a flagged entry, so the starts recorded
  // before it are forgotten. An align can then only pick a frame that
  // begins after the loss, because the align also clears sts_overflow.
  always_ff @(posedge clk) begin
    if (clear) begin
      latest_valid_q <= 1'b0;
      older_valid_q  <= 1'b0;
    end else if (write_start) begin
      latest_valid_q <= 1'b1;
      older_valid_q  <= latest_valid_q && !write_loss;
    end else if (write_loss) begin
      latest_valid_q <= 1'b0;
      older_valid_q  <= 1'b0;
    end
  end

  logic start_clk;

  bas_clock_gate u_clock_gate_start (
    .clk       (clk),
    .enable    (write_start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      latest_addr_q <= '0;
      latest_num_q  <= '0;
      latest_lane_q <= '0;
      older_addr_q  <= '0;
      older_lsb_q   <= 1'b0;
    end else begin
      latest_addr_q <= wr_addr_q;
      latest_num_q  <= entry[15:0];
      latest_lane_q <= entry[18:16];
      older_addr_q  <= latest_addr_q;
      older_lsb_q   <= latest_num_q[0];
    end
  end

  // ================================================================
  // Align
  // ================================================================

  logic [1:0] match_latest;
  logic [1:0] match_older;

  // Matches for each value of dsk_align_lsb, which arrives late
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      match_latest[l] = latest_valid_q && latest_num_q[0] == l[0];
      match_older[l]  = older_valid_q && older_lsb_q == l[0];
    end
  end

  // ================================================================
  // Pointers and occupancy
  // ================================================================

  logic [5:0] rd_addr_q;
  logic [6:0] occupancy_q;
  logic [6:0] since_start_q;
  logic       read;
  logic [6:0] since_start_next;
  logic [6:0] since_align;
  logic [6:0] older_occupancy;
  logic [6:0] occupancy_next;
  logic [5:0] rd_addr_next;

  // A read in the cycle of an align is ignored
  assign read = dsk_rd_en && dsk_word_avail && !dsk_align;

  // An align takes the starts recorded before its edge: a marker taken in
  // the cycle of an align is recorded after it. since_align is the count
  // of words written since the latest of those starts, this cycle's write
  // included (a marker cycle writes no word).
  assign since_align      = (write_word && since_start_q != 7'd127) ? since_start_q + 7'd1 : since_start_q;
  assign since_start_next = write_start ? 7'd0 : since_align;

  assign older_occupancy = since_align[6] ? 7'd127 : since_align + 7'd64;

  logic [6:0] occupancy_hold;
  logic [6:0] occupancy_read;
  logic [5:0] rd_addr_inc;

  assign occupancy_hold = (write_word && occupancy_q != 7'd127) ? occupancy_q + 7'd1 : occupancy_q;
  assign occupancy_read = write_word ? occupancy_q : occupancy_q - 7'd1;
  assign rd_addr_inc    = rd_addr_q + 6'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_addr_q <= '0;
    end else if (write_word) begin
      wr_addr_q <= wr_addr_q + 6'd1;
    end
  end

  // ================================================================
  // Status
  // ================================================================

  logic       overflow_q;
  logic       word_avail_q;
  logic       at_start_q;
  logic       crc_ok_q;
  logic       crc_err_q;
  logic       latest_valid_next;
  logic [5:0] latest_addr_next;

  assign latest_valid_next = write_start || (latest_valid_q && !write_loss);
  assign latest_addr_next  = write_start ? wr_addr_q : latest_addr_q;

  // Status of each outcome. A flagged entry taken in the cycle of an align
  // counts after it, as a write does. A write to a full buffer overflows
  // even when a read takes a word in the same cycle: the read then meets
  // the write of its own address, and the regfiles' read and write clocks
  // are gated apart, so the word that it returns is not known.
  logic over_latest;
  logic over_older;
  logic over_read;
  logic over_hold;
  logic avail_latest;
  logic avail_older;
  logic avail_read;
  logic avail_hold;
  logic start_latest;
  logic start_older;
  logic start_read;
  logic start_hold;

  assign over_latest  = since_align > 7'd64 || write_loss;
  assign over_older   = older_occupancy > 7'd64 || write_loss;
  assign over_read    = occupancy_hold > 7'd64 || write_loss;
  assign over_hold    = occupancy_hold > 7'd64 || write_loss;
  assign avail_latest = since_align != 7'd0;
  assign avail_older  = older_occupancy != 7'd0;
  assign avail_read   = occupancy_read != 7'd0;
  assign avail_hold   = occupancy_hold != 7'd0;
  assign start_latest = latest_valid_next && latest_addr_q == latest_addr_next;
  assign start_older  = latest_valid_next && older_addr_q == latest_addr_next;
  assign start_read   = latest_valid_next && rd_addr_inc == latest_addr_next;
  assign start_hold   = latest_valid_next && rd_addr_q == latest_addr_next;

  // ================================================================
  // Next state
  // ================================================================

  // dsk_align, dsk_align_lsb and dsk_rd_en arrive late from the top (run
  // lane-r1 missed setup by 8.7 ps through the start-number compare), so
  // every outcome is worked out from registered state and the three ports
  // only select in the last multiplexers. The kept nets stop synthesis from
  // merging the ports back into the outcome logic. An outcome holds the
  // occupancy, read address, overflow, word-available and at-start bits.
  localparam int OUTCOME_WIDTH = 16;

  logic [OUTCOME_WIDTH-1:0] outcome_latest;
  logic [OUTCOME_WIDTH-1:0] outcome_older;
  logic [OUTCOME_WIDTH-1:0] outcome_miss;
  logic [OUTCOME_WIDTH-1:0] outcome_read;

  (* keep *) logic [OUTCOME_WIDTH-1:0] outcome_hold;
  (* keep *) logic [OUTCOME_WIDTH-1:0] outcome_idle_read;
  (* keep *) logic [OUTCOME_WIDTH-1:0] outcome_align [2];

  logic [OUTCOME_WIDTH-1:0] outcome_next;

  assign outcome_latest = {since_align, latest_addr_q, over_latest, avail_latest, start_latest};
  assign outcome_older  = {older_occupancy, older_addr_q, over_older, avail_older, start_older};
  assign outcome_miss   = {occupancy_hold, rd_addr_q, 1'b1, avail_hold, start_hold};
  assign outcome_read   = {occupancy_read, rd_addr_inc, overflow_q || over_read, avail_read, start_read};
  assign outcome_hold   = {occupancy_hold, rd_addr_q, overflow_q || over_hold, avail_hold, start_hold};

  // A read needs a word, and an align without a matching start overflows
  assign outcome_idle_read = word_avail_q ? outcome_read : outcome_hold;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (match_latest[l]) begin
        outcome_align[l] = outcome_latest;
      end else if (match_older[l]) begin
        outcome_align[l] = outcome_older;
      end else begin
        outcome_align[l] = outcome_miss;
      end
    end
  end

  always_comb begin
    if (dsk_align) begin
      outcome_next = dsk_align_lsb ? outcome_align[1] : outcome_align[0];
    end else begin
      outcome_next = dsk_rd_en ? outcome_idle_read : outcome_hold;
    end
  end

  logic overflow_next;
  logic word_avail_next;
  logic at_start_next;

  assign {occupancy_next, rd_addr_next, overflow_next, word_avail_next, at_start_next} = outcome_next;

  always_ff @(posedge clk) begin
    if (clear) begin
      occupancy_q   <= '0;
      rd_addr_q     <= '0;
      since_start_q <= '0;
    end else begin
      occupancy_q   <= occupancy_next;
      rd_addr_q     <= rd_addr_next;
      since_start_q <= since_start_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      overflow_q   <= 1'b0;
      word_avail_q <= 1'b0;
      at_start_q   <= 1'b0;
    end else begin
      overflow_q   <= overflow_next;
      word_avail_q <= word_avail_next;
      at_start_q   <= at_start_next;
    end
  end

  // The verdict is kept through a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_ok_q  <= 1'b0;
      crc_err_q <= 1'b0;
    end else begin
      if (write_verdict) begin
        crc_ok_q <= entry[ENTRY_CRC_OK];
      end
      crc_err_q <= write_verdict && !entry[ENTRY_CRC_OK];
    end
  end

  // ================================================================
  // Buffer and read register
  // ================================================================

  logic [127:0] sram_rd_data;
  logic         read_done_q;

  // The read enable comes straight from the port, so the release register
  // at the top reaches the read ports in one cycle.
  bas_sram_deskew u_sram (
    .clk     (clk),
    .wr_en   (write_word && !clear),
    .wr_addr (wr_addr_q),
    .wr_data (entry[127:0]),
    .rd_en   (dsk_rd_en),
    .rd_addr (rd_addr_q),
    .rd_data (sram_rd_data),
    .scan_en (scan_en)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read && !flush;
    end
  end

  logic         rd_data_clk;
  logic [127:0] rd_data_q;

  bas_clock_gate u_clock_gate_rd_data (
    .clk       (clk),
    .enable    (read_done_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    if (!rst_n) begin
      rd_data_q <= '0;
    end else begin
      rd_data_q <= sram_rd_data;
    end
  end

  // ================================================================
  // Outputs
  // ================================================================

  assign dsk_start_valid = latest_valid_q;
  assign dsk_start_num   = latest_num_q;
  assign dsk_at_start    = at_start_q;
  assign dsk_word_avail  = word_avail_q;
  assign dsk_crc_ok      = crc_ok_q;
  assign dsk_rd_data     = rd_data_q;
  assign sts_lane_num    = latest_lane_q;
  assign sts_crc_err     = crc_err_q;
  assign sts_overflow    = overflow_q;

endmodule
