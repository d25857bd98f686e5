// ------------------------------------------------------------------
// frame_bank.sv : Double frame bank, fill and strobe unload
// ------------------------------------------------------------------

module frame_bank
  import bas_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Group from the crossbar
  input  logic [255:0] group_levels,
  input  logic [63:0]  group_dead,
  input  group_tag_t   group_tag,

  // Shot strobe port
  input  logic         shot_strobe,

  // Unload into the output FIFO
  input  logic         read_space,
  output logic         read_issue,
  output logic         unload_valid,
  output logic         unload_first,
  output logic         unload_last,
  output logic [255:0] unload_data,
  input  logic         unload_done,

  // Status and events
  output logic [1:0]   bank_a_state,
  output logic [1:0]   bank_b_state,
  output logic         frame_delivered,
  output logic         frame_dropped,
  output logic         strobe_missed,
  output logic         crc_failed,
  output logic [15:0]  strobe_margin,
  output logic [15:0]  fill_cycles
);

  // ----------------------------------------------------------------
  // Bank state
  // ----------------------------------------------------------------

  logic [1:0]  state_q [2];
  logic [1:0]  verdict_q;
  logic [15:0] age_q [2];
  logic        fill_target_q;
  logic        fill_active_q;
  logic        unload_bank_q;

  assign bank_a_state = state_q[0];
  assign bank_b_state = state_q[1];

  // ----------------------------------------------------------------
  // Fill decisions
  // ----------------------------------------------------------------

  logic group_first;
  logic group_last;
  logic target_empty;
  logic fill_start;
  logic fill_write;
  logic fill_end;
  logic fill_cancel;

  assign group_first  = group_tag.valid && group_tag.group == 8'd0;
  assign group_last   = group_tag.valid && group_tag.group == 8'd255;
  assign target_empty = state_q[fill_target_q] == BANK_EMPTY;
  assign fill_start   = group_first && target_empty;
  assign fill_write   = fill_start || (group_tag.valid && !group_first && fill_active_q);
  assign fill_end     = fill_write && group_last;
  assign fill_cancel  = group_tag.discard && fill_active_q;

  // ----------------------------------------------------------------
  // Strobe decisions
  // ----------------------------------------------------------------

  // Both registers reset high, so a strobe already high when the reset
  // ends is not taken as an event.
  logic strobe_q;
  logic strobe_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q      <= 1'b1;
      strobe_last_q <= 1'b1;
    end else begin
      strobe_q      <= shot_strobe;
      strobe_last_q <= strobe_q;
    end
  end

  logic strobe_event;
  logic any_unloading;
  logic [1:0] full;
  logic oldest;
  logic unload_start;

  assign strobe_event  = strobe_q && !strobe_last_q;
  assign any_unloading = state_q[0] == BANK_UNLOADING || state_q[1] == BANK_UNLOADING;
  assign full[0]       = state_q[0] == BANK_FULL;
  assign full[1]       = state_q[1] == BANK_FULL;

  // With both banks full, the older one is the next fill target.
  assign oldest        = (full[0] && full[1]) ? fill_target_q : full[1];
  assign unload_start  = strobe_event && !any_unloading && (full[0] || full[1]);

  // ----------------------------------------------------------------
  // State update
  // ----------------------------------------------------------------

  logic [15:0] fill_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q[0]      <= BANK_EMPTY;
      state_q[1]      <= BANK_EMPTY;
      verdict_q       <= '0;
      age_q[0]        <= '0;
      age_q[1]        <= '0;
      fill_target_q   <= 1'b0;
      fill_active_q   <= 1'b0;
      unload_bank_q   <= 1'b0;
      fill_count_q    <= '0;
      fill_cycles     <= '0;
      strobe_margin   <= '0;
      frame_delivered <= 1'b0;
      frame_dropped   <= 1'b0;
      strobe_missed   <= 1'b0;
      crc_failed      <= 1'b0;
    end else begin
      frame_delivered <= unload_start;
      frame_dropped   <= group_first && !target_empty;
      strobe_missed   <= strobe_event && !unload_start;
      crc_failed      <= fill_end && !group_tag.verdict;

      for (int b = 0; b < 2; b++) begin
        if (state_q[b] == BANK_FULL && age_q[b] != 16'hFFFF) begin
          age_q[b] <= age_q[b] + 16'd1;
        end
      end

      // Fill
      if (fill_start) begin
        state_q[fill_target_q] <= BANK_FILLING;
        fill_active_q          <= 1'b1;
      end

      if (fill_end) begin
        state_q[fill_target_q]   <= BANK_FULL;
        verdict_q[fill_target_q] <= group_tag.verdict;
        age_q[fill_target_q]     <= '0;
        fill_target_q            <= !fill_target_q;
        fill_active_q            <= 1'b0;
        fill_cycles              <= fill_count_q;
      end

      if (fill_cancel) begin
        state_q[fill_target_q] <= BANK_EMPTY;
        fill_active_q          <= 1'b0;
      end

      // Fill time, counted so that a frame written on consecutive cycles
      // gives 256
      if (fill_start) begin
        fill_count_q <= 16'd2;
      end else if (fill_active_q && fill_count_q != 16'hFFFF) begin
        fill_count_q <= fill_count_q + 16'd1;
      end

      // Unload
      if (unload_start) begin
        state_q[oldest] <= BANK_UNLOADING;
        unload_bank_q   <= oldest;
        strobe_margin   <= age_q[oldest];
      end

      if (unload_done) begin
        state_q[unload_bank_q] <= BANK_EMPTY;
      end
    end
  end

  // ----------------------------------------------------------------
  // Write register
  // ----------------------------------------------------------------

  logic         write_clk;
  logic [255:0] write_data_q;
  logic [7:0]   write_addr_q;
  logic [1:0]   write_bank_q;

  bas_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (fill_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Dead apertures are given level 0
  always_ff @(posedge write_clk) begin
    for (int o = 0; o < 64; o++) begin
      write_data_q[4*o +: 4] <= group_dead[o] ? 4'd0 : group_levels[4*o +: 4];
    end
    write_addr_q <= group_tag.group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_q <= '0;
    end else begin
      write_bank_q[0] <= fill_write && !fill_target_q;
      write_bank_q[1] <= fill_write && fill_target_q;
    end
  end

  // ----------------------------------------------------------------
  // Unload reads
  // ----------------------------------------------------------------

  logic [7:0] read_count_q;
  logic       read_done_q;
  logic [7:0] read_addr;

  assign read_issue = state_q[unload_bank_q] == BANK_UNLOADING && !read_done_q && read_space;

  // Even groups first, then odd groups
  assign read_addr  = {read_count_q[6:0], read_count_q[7]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count_q <= '0;
      read_done_q  <= 1'b1;
    end else if (unload_start) begin
      read_count_q <= '0;
      read_done_q  <= 1'b0;
    end else if (read_issue) begin
      read_count_q <= read_count_q + 8'd1;
      read_done_q  <= read_count_q == 8'd255;
    end
  end

  logic read_bank_q;
  logic read_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_valid <= 1'b0;
      unload_first <= 1'b0;
      unload_last  <= 1'b0;
      read_bank_q  <= 1'b0;
      read_zero_q  <= 1'b0;
    end else begin
      unload_valid <= read_issue;
      unload_first <= read_count_q == 8'd0;
      unload_last  <= read_count_q == 8'd255;
      read_bank_q  <= unload_bank_q;
      read_zero_q  <= !verdict_q[unload_bank_q];
    end
  end

  // ----------------------------------------------------------------
  // Bank SRAMs
  // ----------------------------------------------------------------

  // A bank never fills and unloads at once, so its port is either the
  // write register or the unload read.
  logic         bank_a_enable;
  logic         bank_b_enable;
  logic [7:0]   bank_a_addr;
  logic [7:0]   bank_b_addr;
  logic [255:0] bank_a_data;
  logic [255:0] bank_b_data;

  assign bank_a_enable = write_bank_q[0] || (read_issue && !unload_bank_q);
  assign bank_b_enable = write_bank_q[1] || (read_issue && unload_bank_q);
  assign bank_a_addr   = write_bank_q[0] ? write_addr_q : read_addr;
  assign bank_b_addr   = write_bank_q[1] ? write_addr_q : read_addr;

  bas_sram_bank u_bank_a_low (
    .clk     (clk),
    .enable  (bank_a_enable),
    .write   (write_bank_q[0]),
    .addr    (bank_a_addr),
    .wr_data (write_data_q[127:0]),
    .rd_data (bank_a_data[127:0]),
    .scan_en (scan_en)
  );

  bas_sram_bank u_bank_a_high (
    .clk     (clk),
    .enable  (bank_a_enable),
    .write   (write_bank_q[0]),
    .addr    (bank_a_addr),
    .wr_data (write_data_q[255:128]),
    .rd_data (bank_a_data[255:128]),
    .scan_en (scan_en)
  );

  bas_sram_bank u_bank_b_low (
    .clk     (clk),
    .enable  (bank_b_enable),
    .write   (write_bank_q[1]),
    .addr    (bank_b_addr),
    .wr_data (write_data_q[127:0]),
    .rd_data (bank_b_data[127:0]),
    .scan_en (scan_en)
  );

  bas_sram_bank u_bank_b_high (
    .clk     (clk),
    .enable  (bank_b_enable),
    .write   (write_bank_q[1]),
    .addr    (bank_b_addr),
    .wr_data (write_data_q[255:128]),
    .rd_data (bank_b_data[255:128]),
    .scan_en (scan_en)
  );

  // A frame with a failed verdict is unloaded as zeros
  assign unload_data = read_zero_q ? '0 : (read_bank_q ? bank_b_data : bank_a_data);

endmodule
