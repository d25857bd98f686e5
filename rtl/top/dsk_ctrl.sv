// ------------------------------------------------------------------
// dsk_ctrl.sv : Deskew alignment, release and map port control
// ------------------------------------------------------------------

module dsk_ctrl
  import bas_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,

  // Partition status
  input  logic [LANES-1:0]            lane_start_valid,
  input  logic [LANES-1:0][15:0]      lane_start_num,
  input  logic [LANES-1:0]            lane_at_start,
  input  logic [LANES-1:0]            lane_word_avail,
  input  logic [LANES-1:0]            lane_crc_ok,
  input  logic [LANES-1:0]            lane_block_lock,
  input  logic [LANES-1:0]            lane_am_lock,
  input  logic [LANES-1:0][2:0]       lane_number,
  input  logic [LANES-1:0]            lane_flush,
  input  logic [LANES-1:0]            lane_overflow,

  // Partition control
  output logic                        dsk_align,
  output logic                        dsk_align_lsb,
  output logic                        dsk_rd_en,

  // Merge slice sequence start, one cycle before the merge register loads
  output logic                        merge_start,

  // Map port
  output logic                        map_enable,
  output logic                        map_write,
  output logic [7:0]                  map_addr,
  output group_tag_t                  map_tag,

  // Map commit
  input  logic                        commit_request,
  input  logic [7:0]                  commit_group,
  output logic                        commit_done,

  // Status
  output logic                        aligned,
  output logic                        align_loss,
  output logic [LANES-1:0]            block_lock,
  output logic [LANES-1:0]            am_lock,
  output logic [LANES-1:0]            flush
);

  // ----------------------------------------------------------------
  // Partition status registers
  // ----------------------------------------------------------------

  // The partitions are spread along the south edge, so every status
  // input is registered once before it is compared.
  logic [LANES-1:0]       start_valid_q;
  logic [LANES-1:0][15:0] start_num_q;
  logic [LANES-1:0]       at_start_q;
  logic [LANES-1:0]       word_avail_q;
  logic [LANES-1:0]       crc_ok_q;
  logic [LANES-1:0]       block_lock_q;
  logic [LANES-1:0]       am_lock_q;
  logic [LANES-1:0][2:0]  lane_number_q;
  logic [LANES-1:0]       flush_q;
  logic [LANES-1:0]       overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid_q <= '0;
      start_num_q   <= '0;
      at_start_q    <= '0;
      word_avail_q  <= '0;
      crc_ok_q      <= '0;
      block_lock_q  <= '0;
      am_lock_q     <= '0;
      lane_number_q <= '0;
      flush_q       <= '0;
      overflow_q    <= '0;
    end else begin
      start_valid_q <= lane_start_valid;
      start_num_q   <= lane_start_num;
      at_start_q    <= lane_at_start;
      word_avail_q  <= lane_word_avail;
      crc_ok_q      <= lane_crc_ok;
      block_lock_q  <= lane_block_lock;
      am_lock_q     <= lane_am_lock;
      lane_number_q <= lane_number;
      flush_q       <= lane_flush;
      overflow_q    <= lane_overflow;
    end
  end

  assign block_lock = block_lock_q;
  assign am_lock    = am_lock_q;
  assign flush      = flush_q;

  // ----------------------------------------------------------------
  // Lane checks
  // ----------------------------------------------------------------

  logic [LANES-1:0] number_match;
  logic [LANES-1:0] lane_number_ok;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    assign number_match[i]   = start_num_q[i] == start_num_q[0];
    assign lane_number_ok[i] = lane_number_q[i] == 3'(i);
  end

  logic all_started;
  logic same_number;
  logic numbers_ok;
  logic all_locked;
  logic any_flush;
  logic any_overflow;
  logic all_avail;
  logic all_at_start;
  logic verdict;

  assign all_started  = &start_valid_q;
  assign same_number  = &number_match;
  assign numbers_ok   = &lane_number_ok;
  assign all_locked   = &block_lock_q & &am_lock_q;
  assign any_flush    = |flush_q;
  assign any_overflow = |overflow_q;
  assign all_avail    = &word_avail_q;
  assign all_at_start = &at_start_q;
  assign verdict      = &crc_ok_q;

  // ----------------------------------------------------------------
  // Alignment and release
  // ----------------------------------------------------------------

  logic        aligned_q;
  logic [5:0]  word_q;
  logic [1:0]  since_q;
  logic [15:0] excluded_num_q;
  logic        excluded_valid_q;
  logic        discard_pending_q;
  logic        tail_q;

  // A read or an align reaches the status inputs of this block within
  // three cycles, so releases and overflow checks wait for since_q to
  // reach three.
  logic settled;
  logic lane_fault;
  logic release_slot;
  logic start_fail;
  logic release_word;
  logic leave;
  logic excluded;
  logic can_align;
  logic slice_next;
  logic map_tag_discard;
  logic commit_slot;

  assign settled      = since_q == 2'd3;
  assign lane_fault   = !all_locked || any_flush || !numbers_ok || (any_overflow && settled);
  assign release_slot = aligned_q && settled && all_avail && !lane_fault && enable;
  assign start_fail   = release_slot && word_q == 6'd0 && !(all_at_start && same_number);

  // A waiting commit holds merge word 0 back, so it waits at most one frame.
  assign release_word = release_slot && !start_fail && !(word_q == 6'd0 && commit_request);
  assign leave        = aligned_q && (lane_fault || !enable || start_fail);

  assign excluded  = excluded_valid_q && start_num_q[0] == excluded_num_q;
  assign can_align = enable && !aligned_q && !discard_pending_q && all_started && same_number
                     && numbers_ok && all_locked && !any_flush && !excluded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q         <= 1'b0;
      word_q            <= '0;
      since_q           <= '0;
      excluded_num_q    <= '0;
      excluded_valid_q  <= 1'b0;
      discard_pending_q <= 1'b0;
      tail_q            <= 1'b0;
      dsk_align         <= 1'b0;
      dsk_align_lsb     <= 1'b0;
      dsk_rd_en         <= 1'b0;
      merge_start       <= 1'b0;
      align_loss        <= 1'b0;
    end else begin
      dsk_align     <= can_align;
      dsk_align_lsb <= start_num_q[0][0];
      dsk_rd_en     <= release_word;
      merge_start   <= dsk_rd_en;
      align_loss    <= leave;

      if (release_word || can_align) begin
        since_q <= '0;
      end else if (!settled) begin
        since_q <= since_q + 2'd1;
      end

      if (can_align) begin
        aligned_q <= 1'b1;
      end else if (leave) begin
        aligned_q <= 1'b0;
      end

      // Merge word count; a frame left part way is discarded
      if (leave) begin
        word_q <= '0;
      end else if (release_word) begin
        word_q <= word_q + 6'd1;
      end

      // A partition ignores a read that it takes during a flush, and the
      // flush reaches flush_q here by the cycle after that read is taken.
      // The frame is therefore whole only once the tail has passed, two
      // cycles after the release of merge word 63; until then a leave
      // discards it.
      if (release_word && word_q == 6'd63) begin
        tail_q <= 1'b1;
      end else if (leave || since_q != 2'd0) begin
        tail_q <= 1'b0;
      end

      if (leave && (word_q != 6'd0 || tail_q)) begin
        discard_pending_q <= 1'b1;
      end else if (map_tag_discard) begin
        discard_pending_q <= 1'b0;
      end

      // Frame numbers not to align to again: the latest frame released
      // or refused at its word 0 check
      if (!enable) begin
        excluded_valid_q <= 1'b0;
      end else if ((release_word || start_fail) && word_q == 6'd0) begin
        excluded_valid_q <= 1'b1;
        excluded_num_q   <= start_num_q[0];
      end
    end
  end

  assign aligned = aligned_q;

  // ----------------------------------------------------------------
  // Map port
  // ----------------------------------------------------------------

  // Slice k of a merge word reads its map entry k cycles after the
  // release, so the entry reaches the crossbar beside its data. A discard
  // goes down the same tag stream in place of the next slice, so a frame
  // left in its tail never shows the bank its group 255.
  assign slice_next      = map_tag.valid && map_tag.group[1:0] != 2'd3 && !discard_pending_q;
  assign map_tag_discard = !release_word && !slice_next && discard_pending_q;
  assign commit_slot     = !release_word && !slice_next && !discard_pending_q
                           && commit_request && !map_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_enable <= 1'b0;
      map_write  <= 1'b0;
      map_tag    <= '0;
    end else begin
      map_enable <= release_word || slice_next || commit_slot;
      map_write  <= commit_slot;

      if (release_word) begin
        map_tag.valid    <= 1'b1;
        map_tag.discard  <= 1'b0;
        map_tag.verdict  <= verdict;
        map_tag.group    <= {word_q, 2'd0};
      end else if (slice_next) begin
        map_tag.group    <= map_tag.group + 8'd1;
      end else begin
        map_tag.valid    <= 1'b0;
        map_tag.discard  <= map_tag_discard;
        map_tag.verdict  <= 1'b0;
        map_tag.group    <= commit_group;
      end
    end
  end

  assign map_addr    = map_tag.group;
  assign commit_done = map_write;

endmodule
