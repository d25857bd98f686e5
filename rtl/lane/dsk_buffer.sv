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

  // dsk_align_lsb arrives last of all (run lane-r1 missed setup by 8.7 ps
  // from it through the match compare), so each next state that depends on
  // it is worked out for both of its values from registered state and the
  // port picks one in the last multiplexer. Index l is the value assumed.
  logic       align;
  logic [1:0] match_latest;
  logic [1:0] match_older;
  logic [1:0] align_miss;

  assign align = dsk_align;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      match_latest[l] = latest_valid_q && latest_num_q[0] == l[0];
      match_older[l]  = older_valid_q && older_lsb_q == l[0];
      align_miss[l]   = align && !match_latest[l] && !match_older[l];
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
  logic [6:0] older_occupancy;
  logic [6:0] occupancy_next;
  logic [5:0] rd_addr_next;

  // A read in the cycle of an align is ignored
  assign read = dsk_rd_en && dsk_word_avail && !dsk_align;

  always_comb begin
    if (write_start) begin
      since_start_next = '0;
    end else if (write_word && since_start_q != 7'd127) begin
      since_start_next = since_start_q + 7'd1;
    end else begin
      since_start_next = since_start_q;
    end
  end

  assign older_occupancy = since_start_next[6] ? 7'd127 : since_start_next + 7'd64;

  // dsk_align, dsk_align_lsb and dsk_rd_en arrive late from the top, so
  // every outcome is worked out from registered state first and the three
  // ports only pick one of them in the last multiplexer.
  logic [6:0] occupancy_hold;
  logic [6:0] occupancy_read;

  assign occupancy_hold = (write_word && occupancy_q != 7'd127) ? occupancy_q + 7'd1 : occupancy_q;
  assign occupancy_read = write_word ? occupancy_q : occupancy_q - 7'd1;

  logic [5:0] rd_addr_inc;

  assign rd_addr_inc = rd_addr_q + 6'd1;

  logic [1:0] sel_latest;
  logic [1:0] sel_older;
  logic       sel_read;

  assign sel_latest = {2{align}} & match_latest;
  assign sel_older  = {2{align}} & ~match_latest & match_older;
  assign sel_read   = !align && read;

  (* keep *) logic [6:0] occupancy_next_l [2];
  (* keep *) logic [5:0] rd_addr_next_l   [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (sel_latest[l]) begin
        occupancy_next_l[l] = since_start_next;
        rd_addr_next_l[l]   = latest_addr_q;
      end else if (sel_older[l]) begin
        occupancy_next_l[l] = older_occupancy;
        rd_addr_next_l[l]   = older_addr_q;
      end else if (sel_read) begin
        occupancy_next_l[l] = occupancy_read;
        rd_addr_next_l[l]   = rd_addr_inc;
      end else begin
        occupancy_next_l[l] = occupancy_hold;
        rd_addr_next_l[l]   = rd_addr_q;
      end
    end
  end

  assign occupancy_next = dsk_align_lsb ? occupancy_next_l[1] : occupancy_next_l[0];
  assign rd_addr_next   = dsk_align_lsb ? rd_addr_next_l[1]   : rd_addr_next_l[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_addr_q <= '0;
    end else if (write_word) begin
      wr_addr_q <= wr_addr_q + 6'd1;
    end
  end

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
  // counts after it, as a write does.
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

  assign over_latest  = since_start_next > 7'd64 || write_loss;
  assign over_older   = older_occupancy > 7'd64 || write_loss;
  assign over_read    = occupancy_read > 7'd64 || write_loss;
  assign over_hold    = occupancy_hold > 7'd64 || write_loss;
  assign avail_latest = since_start_next != 7'd0;
  assign avail_older  = older_occupancy != 7'd0;
  assign avail_read   = occupancy_read != 7'd0;
  assign avail_hold   = occupancy_hold != 7'd0;
  assign start_latest = latest_valid_next && latest_addr_q == latest_addr_next;
  assign start_older  = latest_valid_next && older_addr_q == latest_addr_next;
  assign start_read   = latest_valid_next && rd_addr_inc == latest_addr_next;
  assign start_hold   = latest_valid_next && rd_addr_q == latest_addr_next;

  logic overflow_next;
  logic word_avail_next;
  logic at_start_next;

  (* keep *) logic [1:0] overflow_next_l;
  (* keep *) logic [1:0] word_avail_next_l;
  (* keep *) logic [1:0] at_start_next_l;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (sel_latest[l]) begin
        overflow_next_l[l]   = over_latest;
        word_avail_next_l[l] = avail_latest;
        at_start_next_l[l]   = start_latest;
      end else if (sel_older[l]) begin
        overflow_next_l[l]   = over_older;
        word_avail_next_l[l] = avail_older;
        at_start_next_l[l]   = start_older;
      end else if (sel_read) begin
        overflow_next_l[l]   = overflow_q || over_read;
        word_avail_next_l[l] = avail_read;
        at_start_next_l[l]   = start_read;
      end else begin
        overflow_next_l[l]   = (overflow_q && !align) || align_miss[l] || over_hold;
        word_avail_next_l[l] = avail_hold;
        at_start_next_l[l]   = start_hold;
      end
    end
  end

  assign overflow_next   = overflow_next_l[dsk_align_lsb];
  assign word_avail_next = word_avail_next_l[dsk_align_lsb];
  assign at_start_next   = at_start_next_l[dsk_align_lsb];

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
    .rd_data (sram_rd_data)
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
