// ----------------------------------------------------------------
// bas_lane_tb.sv : Partition testbench at the deskew ports
// ----------------------------------------------------------------

`timescale 1ns/1ps

module bas_lane_tb;

  import bas_tb_pkg::*;

  // ==============================================================
  // Ports of the partition
  // ==============================================================

  logic         lane_clk;
  logic         lane_rst_n;
  logic [131:0] rx_data;
  logic         rx_valid;
  logic         core_clk;
  logic         core_rst_n;
  wire          dsk_start_valid;
  wire  [15:0]  dsk_start_num;
  wire          dsk_at_start;
  wire          dsk_word_avail;
  wire          dsk_crc_ok;
  logic         dsk_align;
  logic         dsk_align_lsb;
  logic         dsk_rd_en;
  wire  [127:0] dsk_rd_data;
  wire          sts_block_lock;
  wire          sts_am_lock;
  wire  [2:0]   sts_lane_num;
  wire          sts_flush;
  wire          sts_crc_err;
  wire          sts_overflow;
  logic         scan_en;
  logic         scan_mode;
  logic [1:0]   scan_in;
  wire  [1:0]   scan_out;

  bas_lane dut (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .dsk_start_valid (dsk_start_valid),
    .dsk_start_num   (dsk_start_num),
    .dsk_at_start    (dsk_at_start),
    .dsk_word_avail  (dsk_word_avail),
    .dsk_crc_ok      (dsk_crc_ok),
    .dsk_align       (dsk_align),
    .dsk_align_lsb   (dsk_align_lsb),
    .dsk_rd_en       (dsk_rd_en),
    .dsk_rd_data     (dsk_rd_data),
    .sts_block_lock  (sts_block_lock),
    .sts_am_lock     (sts_am_lock),
    .sts_lane_num    (sts_lane_num),
    .sts_flush       (sts_flush),
    .sts_crc_err     (sts_crc_err),
    .sts_overflow    (sts_overflow),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==============================================================
  // Settings and state
  // ==============================================================

  localparam int          LANE_NUMBER = 5;
  localparam real         LANE_PERIOD = 5.119;
  localparam logic [15:0] FIRST_FRAME = 16'h7FFC;

  // Entries of a frame: its marker and 64 lane words
  localparam int          FRAME_ENTRIES = 65;

  string       test_name;
  real         core_period;
  real         watchdog_ns;
  int          errors;
  bit          finished;
  bit          config_done;
  bit          core_hold;

  logic [57:0] scrambler;
  logic [31:0] tx_crc;
  logic [15:0] tx_number;
  int          tx_block;
  int          idle_count;
  int          gap_blocks;
  logic [63:0] junk_state;

  // Frame and index of the last PHY word sent, idle words counted on
  logic [15:0] sent_frame;
  int          sent_index;

  // rx_valid goes low after PHY word hold_word of frame hold_number, and
  // a held lane sends only the words it is allowed
  bit          hold_armed;
  logic [15:0] hold_number;
  int          hold_word;
  bit          holding;
  int          allow;

  // Block cut_block (1 to 129) of frame cut_number goes out as an idle
  // block, which cuts the frame
  bit          cut_armed;
  logic [15:0] cut_number;
  int          cut_block;

  // Idle block gap_block (1 to gap_blocks) before the AM of frame
  // gap_number goes out as a data block
  bit          gap_armed;
  logic [15:0] gap_number;
  int          gap_block;

  // What the transmitter sends: frames, words of all zeros, or words of an
  // idle block and an AM
  localparam int TX_FRAMES  = 0;
  localparam int TX_ZEROS   = 1;
  localparam int TX_MARKERS = 2;
  int          tx_mode;
  int          tx_words;

  // Time at which sts_block_lock was last seen rising, and whether the
  // order of the two locks is watched
  bit          watch_locks;
  realtime     block_lock_ns;
  logic        block_lock_was;
  logic        am_lock_was;

  // Core edges since the start, the edge from which dsk_start_num showed
  // start_seen, and the edge at which the latest AM went out
  int          core_edges;
  int          start_edge;
  logic [15:0] start_seen;
  int          am_edge;
  logic [15:0] am_number;

  // ==============================================================
  // Reporting
  // ==============================================================

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 25)
      finish_run();
  endtask

  task automatic finish_run();
    finished = 1;
    $display("RUN %s: %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(real delay);
    if (delay > 0.0)
      #(delay);
  endtask

  // ==============================================================
  // Frame contents
  // ==============================================================

  function automatic logic [63:0] data_half(logic [15:0] number, int half);
    logic [63:0] value;
    value = next_random({32'h5A17_C3E1, number, 16'(half)} | 64'h1);
    return next_random(next_random(value));
  endfunction

  function automatic logic [127:0] data_word(logic [15:0] number, int word);
    return {data_half(number, 2 * word + 1), data_half(number, 2 * word)};
  endfunction

  // ==============================================================
  // Lane transmitter
  // ==============================================================

  // Frames with gap_blocks idle blocks between them, an even number, so
  // every AM starts a PHY word. PHY word w of a frame carries blocks 2w and
  // 2w+1: word 0 makes the marker entry and word w (1 to 64) lane word w-1.
  task automatic next_block(output logic [1:0] header, output logic [63:0] payload);
    logic [127:0] word;
    logic [15:0]  number;
    int           block;
    number = tx_number;
    block  = -1;
    if (tx_block < 0) begin
      if (idle_count >= gap_blocks) begin
        block    = 0;
        tx_block = 0;
        header   = SYNC_CONTROL;
        payload  = am_payload(LANE_NUMBER, tx_number);
        tx_crc   = 32'hFFFF_FFFF;
      end else begin
        header  = SYNC_CONTROL;
        payload = idle_payload();
        idle_count++;
        if (gap_armed && number == gap_number && idle_count == gap_block) begin
          header    = SYNC_DATA;
          payload   = data_half(number, 200);
          gap_armed = 1'b0;
        end
      end
    end else begin
      tx_block++;
      block = tx_block;
      if (tx_block <= 128) begin
        word    = data_word(tx_number, (tx_block - 1) / 2);
        header  = SYNC_DATA;
        payload = word[64 * ((tx_block - 1) % 2) +: 64];
        tx_crc  = crc_update(tx_crc, payload);
      end else begin
        header     = SYNC_CONTROL;
        payload    = crc_payload(~tx_crc);
        tx_block   = -1;
        idle_count = 0;
        tx_number++;
      end
    end

    if (cut_armed && number == cut_number && block == cut_block) begin
      header    = SYNC_CONTROL;
      payload   = idle_payload();
      cut_armed = 1'b0;
    end
  endtask

  initial begin
    lane_clk = 1'b0;
    wait (config_done);
    #(1.3);
    forever begin
      #(LANE_PERIOD / 2.0);
      lane_clk = ~lane_clk;
    end
  end

  // A word with rx_valid low carries junk
  always @(posedge lane_clk) begin
    logic [1:0]   header;
    logic [63:0]  payload;
    logic [63:0]  line;
    logic [131:0] word;
    if (holding && allow == 0) begin
      junk_state = next_random(junk_state);
      rx_valid <= 1'b0;
      rx_data  <= {junk_state[3:0], junk_state, ~junk_state};
    end else if (tx_mode == TX_ZEROS) begin
      tx_words++;
      rx_valid <= 1'b1;
      rx_data  <= '0;
    end else if (tx_mode == TX_MARKERS) begin
      tx_words++;
      for (int slot = 0; slot < 2; slot++) begin
        payload   = slot == 0 ? idle_payload() : am_payload(LANE_NUMBER, tx_number);
        line      = scramble(scrambler, payload);
        scrambler = scrambler_after(line);
        word[66 * slot +: 66] = {line, SYNC_CONTROL};
      end
      rx_valid <= 1'b1;
      rx_data  <= word;
    end else begin
      if (holding)
        allow--;
      if (tx_block < 0 && idle_count >= gap_blocks) begin
        sent_frame = tx_number;
        sent_index = 0;
        am_edge    = core_edges;
        am_number  = tx_number;
      end else begin
        sent_index++;
      end
      for (int slot = 0; slot < 2; slot++) begin
        next_block(header, payload);
        line      = scramble(scrambler, payload);
        scrambler = scrambler_after(line);
        word[66 * slot +: 66] = {line, header};
      end
      rx_valid <= 1'b1;
      rx_data  <= word;
      if (hold_armed && sent_frame == hold_number && sent_index == hold_word) begin
        holding    = 1'b1;
        hold_armed = 1'b0;
      end
    end
  end

  // The block aligner keeps the latest PHY word until the next one comes,
  // so a hold leaves `words` lane words of the frame in the partition when
  // it starts after PHY word words + 1. A frame already past that word is a
  // fault of the bench's timing.
  task automatic hold_at(logic [15:0] number, int words);
    if (sent_frame > number || (sent_frame == number && sent_index > words))
      fail($sformatf("bench timing: frame %h is past PHY word %0d", number, words + 1));
    hold_number = number;
    hold_word   = words + 1;
    hold_armed  = 1'b1;
    wait (holding);
  endtask

  task automatic send_words(int count);
    allow = count;
    wait (allow == 0);
  endtask

  task automatic release_hold();
    holding = 1'b0;
    allow   = 0;
  endtask

  // A frame whose AM is at least one PHY word away
  function automatic logic [15:0] next_frame();
    return tx_number + 16'd1;
  endfunction

  // ==============================================================
  // Core clock and deskew port
  // ==============================================================

  // The core clock stops low while core_hold is set
  initial begin
    core_clk = 1'b0;
    wait (config_done);
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_hold)
        core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_edges++;

  // AM lock rises two lane edges after block lock at the earliest, through
  // the descrambler's lock register and its own, and the two cross through
  // equal synchronizers. A lead of one lane period leaves room for the
  // phase of the core clock.
  always @(posedge core_clk) begin
    if (watch_locks) begin
      if (sts_block_lock === 1'b1 && block_lock_was !== 1'b1)
        block_lock_ns = $realtime;
      if (sts_am_lock === 1'b1 && am_lock_was !== 1'b1
          && (sts_block_lock !== 1'b1 || $realtime - block_lock_ns < LANE_PERIOD))
        fail($sformatf("sts_am_lock rose with sts_block_lock %b, high for %0.3f ns",
                       sts_block_lock, sts_block_lock === 1'b1 ? $realtime - block_lock_ns : 0.0));
    end
    block_lock_was = sts_block_lock;
    am_lock_was    = sts_am_lock;
  end

  // The lane side takes about six lane cycles and the crossing about
  // seven core cycles, so 100 ns leaves every entry in the deskew buffer
  task automatic settle();
    wait_ns(100.0);
    @(posedge core_clk);
  endtask

  // Inputs change a tenth of a period after the edge, as from a flop
  task automatic drive_align(logic lsb);
    @(posedge core_clk);
    #(0.1 * core_period);
    dsk_align     = 1'b1;
    dsk_align_lsb = lsb;
    @(posedge core_clk);
    #(0.1 * core_period);
    dsk_align     = 1'b0;
    dsk_align_lsb = 1'b0;
  endtask

  // Returns at the edge after the one at which a new start was recorded
  task automatic wait_new_start(output logic [15:0] number);
    logic [15:0] previous;
    previous = dsk_start_num;
    do
      @(posedge core_clk);
    while (dsk_start_num === previous || dsk_start_valid !== 1'b1);
    number = dsk_start_num;
  endtask

  task automatic check_outputs(logic overflow, logic avail, logic at_start, string name);
    if (sts_overflow !== overflow || dsk_word_avail !== avail || dsk_at_start !== at_start)
      fail($sformatf("%s: sts_overflow %b, dsk_word_avail %b, dsk_at_start %b, expected %b %b %b",
                     name, sts_overflow, dsk_word_avail, dsk_at_start, overflow, avail, at_start));
  endtask

  // Outputs are checked half a cycle after the edge one cycle past the
  // align, once the port's one cycle of latency has passed and before the
  // next lane word can reach the buffer
  task automatic expect_after_align(logic overflow, logic avail, logic at_start, string name);
    @(posedge core_clk);
    #(0.5 * core_period);
    check_outputs(overflow, avail, at_start, name);
  endtask

  task automatic align_and_check(logic lsb, logic overflow, logic avail, logic at_start, string name);
    drive_align(lsb);
    expect_after_align(overflow, avail, at_start, name);
  endtask

  // One read at least two cycles after the last, checked when its data
  // has reached dsk_rd_data
  task automatic read_word(logic [15:0] number, int word);
    int waited;
    waited = 0;
    while (dsk_word_avail !== 1'b1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (dsk_word_avail !== 1'b1) begin
      fail($sformatf("dsk_word_avail low for 200 cycles while word %0d of frame %h is due", word, number));
      return;
    end
    #(0.1 * core_period);
    dsk_rd_en = 1'b1;
    @(posedge core_clk);
    #(0.1 * core_period);
    dsk_rd_en = 1'b0;
    @(posedge core_clk);
    #(0.5 * core_period);
    if (dsk_rd_data !== data_word(number, word))
      fail($sformatf("word %0d of frame %h reads %h, expected %h", word, number, dsk_rd_data, data_word(number, word)));
    @(posedge core_clk);
  endtask

  task automatic read_words(logic [15:0] number, int first, int count);
    for (int w = first; w < first + count; w++)
      read_word(number, w);
  endtask

  task automatic expect_start(logic [15:0] number, string name);
    if (dsk_start_valid !== 1'b1 || dsk_start_num !== number)
      fail($sformatf("%s: dsk_start_valid %b, dsk_start_num %h, expected 1 and %h",
                     name, dsk_start_valid, dsk_start_num, number));
  endtask

  // ==============================================================
  // Runs
  // ==============================================================

  // Aligns placed against the latest and the older recorded start
  task automatic run_align();
    logic [15:0] number;
    int          waited;

    // Older start with no word written since the latest: its frame of 64
    // words is exactly the occupancy, which is not yet an overflow
    wait_new_start(number);
    drive_align(~number[0]);
    expect_after_align(1'b0, 1'b1, 1'b1, "align to the older start with no word since the latest");
    waited = 0;
    while (sts_overflow !== 1'b1 && waited < 20) begin
      @(posedge core_clk);
      waited++;
    end
    if (sts_overflow !== 1'b1)
      fail("no overflow at the first word written after an align to the older start");

    // Latest start with no word written since: nothing to read yet
    wait_new_start(number);
    drive_align(number[0]);
    expect_after_align(1'b0, 1'b0, 1'b1, "align to the latest start with no word since it");
    core_cycles(20);
    if (dsk_word_avail !== 1'b1 || sts_overflow !== 1'b0)
      fail($sformatf("dsk_word_avail %b, sts_overflow %b after a word of the aligned frame",
                     dsk_word_avail, sts_overflow));

    // Older start after words of the latest frame: an overflow at once. The
    // two starts share an address, so the pointer is at the latest start.
    wait_new_start(number);
    core_cycles(20);
    drive_align(~number[0]);
    expect_after_align(1'b1, 1'b1, 1'b1, "align to the older start after words of the latest frame");
  endtask

  // Frames read at the top's fastest release rate, word by word. Each frame
  // is read out before the next start arrives, and the align to that start
  // finds an empty buffer, so dsk_word_avail must stay low through it.
  task automatic read_frame(logic [15:0] number);
    for (int w = 0; w < 64; w++) begin
      while (dsk_word_avail !== 1'b1)
        @(posedge core_clk);
      if (w == 0 && dsk_at_start !== 1'b1)
        fail($sformatf("dsk_at_start low before word 0 of frame %h", number));
      read_word(number, w);
      core_cycles(1);
    end
  endtask

  task automatic run_read();
    logic [15:0] number;
    wait_new_start(number);
    #(0.1 * core_period);
    dsk_align     = 1'b1;
    dsk_align_lsb = number[0];
    @(posedge core_clk);
    #(0.1 * core_period);
    dsk_align     = 1'b0;
    dsk_align_lsb = 1'b0;
    expect_after_align(1'b0, 1'b0, 1'b1, "align to the latest start");
    read_frame(number);
    for (int f = 0; f < 2; f++) begin
      if (dsk_word_avail !== 1'b0)
        fail("dsk_word_avail high after the whole frame was read");
      wait_new_start(number);
      #(0.1 * core_period);
      dsk_align     = 1'b1;
      dsk_align_lsb = number[0];
      for (int c = 0; c < 2; c++) begin
        @(posedge core_clk);
        #(0.1 * core_period);
        dsk_align     = 1'b0;
        dsk_align_lsb = 1'b0;
        #(0.4 * core_period);
        if (dsk_word_avail !== 1'b0)
          fail($sformatf("dsk_word_avail high %0d cycles after an align to a start with no word written", c + 1));
      end
      read_frame(number);
    end
    core_cycles(40);
    if (dsk_crc_ok !== 1'b1 || sts_overflow !== 1'b0 || sts_lane_num !== 3'(LANE_NUMBER))
      fail($sformatf("after the frames: dsk_crc_ok %b, sts_overflow %b, sts_lane_num %0d",
                     dsk_crc_ok, sts_overflow, sts_lane_num));
  endtask

  // A first start alone: the other bit 0 matches no start, so the align
  // leaves the pointer and overflows
  task automatic check_only_start(logic [15:0] number, string name);
    hold_at(number, 16);
    settle();
    expect_start(number, name);
    align_and_check(~number[0], 1'b1, 1'b1, 1'b1, {"align to a missing older start, ", name});
    align_and_check(number[0], 1'b0, 1'b1, 1'b1, {"align to the only start, ", name});
    read_words(number, 0, 16);
    release_hold();
  endtask

  // The lane is held a counted number of words into each frame, so the
  // occupancy after an align is known exactly. Last, a lane reset: an
  // align before any new start finds no start at all.
  task automatic run_occupancy();
    int          counts [10];
    int          k;
    logic [15:0] number;
    counts = '{0, 1, 2, 15, 16, 17, 32, 48, 63, 64};

    number = dsk_start_num;
    check_only_start(number, "first start after the reset");

    for (int c = 0; c < 10; c++) begin
      k      = counts[c];
      number = next_frame();
      hold_at(number, k);
      settle();
      expect_start(number, $sformatf("%0d words into frame %h", k, number));
      if (k == 64) begin
        align_and_check(number[0], 1'b0, 1'b1, 1'b1, "align to the latest start after its 64 words");
        align_and_check(~number[0], 1'b1, 1'b1, 1'b1, "align to the older start after 64 words of the latest");
        release_hold();
        continue;
      end
      align_and_check(number[0], 1'b0, k != 0, 1'b1, $sformatf("align to the latest start %0d words into it", k));
      align_and_check(~number[0], k != 0, 1'b1, 1'b1, $sformatf("align to the older start %0d words into the latest", k));
      align_and_check(number[0], 1'b0, k != 0, 1'b1, $sformatf("align again to the latest start %0d words into it", k));
      read_words(number, 0, k);
      core_cycles(2);
      check_outputs(1'b0, 1'b0, k == 0, $sformatf("after reading the %0d words of frame %h", k, number));
      release_hold();
    end

    // Lane reset with the lane held, so no start comes until the checks end
    number = next_frame();
    hold_at(number, 10);
    settle();
    #(0.37 * core_period);
    lane_rst_n = 1'b0;
    wait_ns(30.0);
    lane_rst_n = 1'b1;
    wait (sts_flush === 1'b1);
    wait (sts_flush === 1'b0);
    core_cycles(4);
    if (dsk_start_valid !== 1'b0 || dsk_word_avail !== 1'b0)
      fail($sformatf("after a lane reset: dsk_start_valid %b, dsk_word_avail %b", dsk_start_valid, dsk_word_avail));
    align_and_check(number[0], 1'b1, 1'b0, 1'b0, "align with bit 0 of the last frame after a lane reset");
    align_and_check(~number[0], 1'b1, 1'b0, 1'b0, "align with bit 0 of the frame before after a lane reset");
    release_hold();
    wait_new_start(number);
    check_only_start(number, "first start after a lane reset");
  endtask

  // The core clock stops while the lane sends a counted number of words.
  // A flagged word makes the buffer forget its starts, and a flagged marker
  // is the only start.
  task automatic run_loss();
    logic [15:0] number;

    // Eleven words while the core clock stops: the eleventh is dropped and
    // the word after it is flagged
    number = next_frame();
    hold_at(number, 20);
    settle();
    align_and_check(number[0], 1'b0, 1'b1, 1'b1, "align to the latest start 20 words into it");
    core_hold = 1'b1;
    wait_ns(2.0 * core_period);
    send_words(EB_DEPTH + 1);
    wait_ns(10.0 * LANE_PERIOD);
    core_hold = 1'b0;
    settle();
    check_outputs(1'b0, 1'b1, 1'b1, "after the core clock ran again, before the flagged word");
    expect_start(number, "after the core clock ran again, before the flagged word");
    send_words(1);
    settle();
    if (sts_overflow !== 1'b1 || dsk_start_valid !== 1'b0)
      fail($sformatf("after a flagged word: sts_overflow %b, dsk_start_valid %b, expected 1 and 0",
                     sts_overflow, dsk_start_valid));
    align_and_check(number[0], 1'b1, 1'b1, 1'b0, "align after a flagged word forgot the starts");
    release_hold();

    // The next start stands alone
    number = next_frame();
    hold_at(number, 8);
    settle();
    expect_start(number, "first start after a flagged word");
    align_and_check(~number[0], 1'b1, 1'b1, 1'b0, "align to a missing older start after a flagged word");
    align_and_check(number[0], 1'b0, 1'b1, 1'b1, "align to the only start after a flagged word");
    read_words(number, 0, 8);
    release_hold();

    // Words 53 to 63 while the core clock stops: word 63 is dropped and the
    // next marker is flagged
    number = next_frame();
    hold_at(number, 53);
    settle();
    align_and_check(number[0], 1'b0, 1'b1, 1'b1, "align to the latest start 53 words into it");
    core_hold = 1'b1;
    wait_ns(2.0 * core_period);
    send_words(EB_DEPTH + 1);
    wait_ns(10.0 * LANE_PERIOD);
    core_hold = 1'b0;
    settle();
    check_outputs(1'b0, 1'b1, 1'b1, "after the core clock ran again, before the flagged marker");
    number = number + 16'd1;
    hold_number = number;
    hold_word   = 1;
    hold_armed  = 1'b1;
    holding     = 1'b0;
    wait (holding);
    settle();
    expect_start(number, "a flagged marker");
    if (sts_overflow !== 1'b1)
      fail("no overflow after a flagged marker");
    align_and_check(~number[0], 1'b1, 1'b1, 1'b0, "align to the frame before a flagged marker");
    align_and_check(number[0], 1'b0, 1'b0, 1'b1, "align to a flagged marker");
    release_hold();
    hold_at(number + 16'd1, 2);
    settle();
    align_and_check(number[0], 1'b1, 1'b1, 1'b1, "align to a flagged marker as the older start");
    release_hold();
  endtask

  // The elastic buffer filled with the core clock stopped, at every pointer
  // value: EB_DEPTH words are all kept, and one more is dropped, which the
  // next word's flag shows
  task automatic run_fill();
    logic [15:0] first;
    logic [15:0] number;
    int          entries;
    int          position;
    int          word;
    bit          extra;
    first = dsk_start_num;
    for (int i = 0; i < 4 * EB_DEPTH; i++) begin
      number   = next_frame();
      position = i / 2;
      extra    = i % 2;

      // Entries written since the reset up to this frame's marker, which
      // is one more: every frame sends 65 and every earlier odd pass drops one
      entries = FRAME_ENTRIES * int'(number - first) - i / 2 + 1;
      word    = 2;
      while ((entries + word) % (2 * EB_DEPTH) != position)
        word++;

      hold_at(number, word);
      settle();
      align_and_check(number[0], 1'b0, 1'b1, 1'b1, $sformatf("align %0d words into frame %h", word, number));
      read_words(number, 0, word);
      core_hold = 1'b1;
      wait_ns(2.0 * core_period);
      send_words(EB_DEPTH + extra);
      wait_ns(10.0 * LANE_PERIOD);
      core_hold = 1'b0;
      settle();
      if (sts_overflow !== 1'b0)
        fail($sformatf("overflow after %0d words with the core clock stopped at pointer %0d", EB_DEPTH + extra, position));
      read_words(number, word, EB_DEPTH);
      if (extra) begin
        send_words(1);
        settle();
        if (sts_overflow !== 1'b1)
          fail($sformatf("no overflow after %0d words with the core clock stopped at pointer %0d", EB_DEPTH + 1, position));
        release_hold();
      end else begin
        release_hold();
        read_words(number, word + EB_DEPTH, 2);
        if (sts_overflow !== 1'b0)
          fail($sformatf("overflow after %0d words with the core clock stopped at pointer %0d", EB_DEPTH, position));
      end
    end
  endtask

  // One core edge, with the outputs looked at a tenth of a period after it
  task automatic next_edge();
    @(posedge core_clk);
    #(0.1 * core_period);
    if (dsk_start_num !== start_seen) begin
      start_seen = dsk_start_num;
      start_edge = core_edges;
    end
  endtask

  // Frames of 70 PHY words and no reads. An align to frame n is placed
  // edge by edge around the edge that takes the marker of n+1, once n's 64
  // words are written. At that edge and on either side of it, the lane
  // must end at n's start with 64 words and overflow at the next write.
  task automatic run_align_marker();
    logic [15:0] number;
    int          latency;
    int          target;
    int          align_edge;
    int          offset;
    int          waited;
    logic [4:0]  hit;
    logic        overflow;
    logic        avail;
    logic        at_start;
    string       side;
    string       edges;
    string       name;

    // Edges from the AM's PHY word to the edge that takes its marker. It
    // moves with the phase of the two clocks, so every try measures it
    // again for the next.
    number     = dsk_start_num;
    start_seen = number;
    while (start_seen === number)
      next_edge();
    if (am_number !== start_seen)
      fail($sformatf("bench timing: start %h recorded with the AM of %h the latest sent", start_seen, am_number));
    latency = start_edge - am_edge;

    // One align a frame, aimed at the first edge not yet met from two
    // before the marker's edge to two after it, until all five are met
    hit = '0;
    for (int t = 0; t < 16 && hit != '1; t++) begin
      target = -2;
      while (hit[target + 2])
        target++;
      number     = dsk_start_num;
      start_seen = number;
      wait (am_number === number + 16'd1);
      align_edge = am_edge + latency + target;

      next_edge();
      if (core_edges >= align_edge)
        fail($sformatf("bench timing: edge %0d for the align is past", align_edge));
      while (core_edges < align_edge - 1)
        next_edge();
      dsk_align     = 1'b1;
      dsk_align_lsb = number[0];
      next_edge();
      align_edge    = core_edges;
      dsk_align     = 1'b0;
      dsk_align_lsb = 1'b0;
      next_edge();
      overflow = sts_overflow;
      avail    = dsk_word_avail;
      at_start = dsk_at_start;

      waited = 0;
      while (sts_overflow !== 1'b1 && waited < 20) begin
        next_edge();
        waited++;
      end

      // The marker's edge is known once word 0 of n+1 has come. That word
      // is written about five edges after the marker, so an align more than
      // two edges after the marker is not judged.
      if (start_seen !== number + 16'd1) begin
        fail($sformatf("marker of frame %h not taken 20 cycles after the align", number + 16'd1));
        continue;
      end
      latency = start_edge - am_edge;
      offset  = align_edge - start_edge;
      if (offset > 2)
        continue;
      side  = "after";
      edges = "edges";
      if (offset < 0)
        side = "before";
      if (offset * offset == 1)
        edges = "edge";
      if (offset == 0)
        name = $sformatf("align to frame %h at the edge that takes the marker of %h", number, number + 16'd1);
      else
        name = $sformatf("align to frame %h %0d %s %s the one that takes the marker of %h", number,
                         offset < 0 ? -offset : offset, edges, side, number + 16'd1);
      if (overflow !== 1'b0 || avail !== 1'b1 || at_start !== 1'b1)
        fail($sformatf("%s: sts_overflow %b, dsk_word_avail %b, dsk_at_start %b, expected 0 1 1",
                       name, overflow, avail, at_start));
      if (sts_overflow !== 1'b1 || dsk_word_avail !== 1'b1)
        fail($sformatf("%s: sts_overflow %b, dsk_word_avail %b after the next word written, expected 1 1",
                       name, sts_overflow, dsk_word_avail));
      if (offset >= -2)
        hit[offset + 2] = 1'b1;
    end
    if (hit != '1)
      fail($sformatf("aligns 2 edges after the marker's edge down to 2 before it: hit %b, expected 11111", hit));
  endtask

  // A read and a write of one address in one cycle. The lane is aligned
  // to frame n with its 64 words in the buffer, and the marker and word 0
  // of n+1 wait in the EB while the core clock stops, so the core side
  // takes them at two consecutive edges once the clock runs again. Word 0
  // then goes to the address of n's word 0. The first try reads in the
  // cycle of that write, which must overflow. The second reads one edge
  // earlier, in the marker's cycle, which must return n's word 0 with no
  // overflow. Edges are counted from the first after the restart, which
  // fixes them, since the held lane side stands still.
  task automatic collide_try(bit with_write, inout int marker_delay);
    logic [15:0] number;
    int          restart_edge;
    string       name;

    number = next_frame();
    hold_at(number, 64);
    settle();
    align_and_check(number[0], 1'b0, 1'b1, 1'b1, $sformatf("align to frame %h after its 64 words", number));

    core_hold = 1'b1;
    wait_ns(2.0 * core_period);
    hold_number = number + 16'd1;
    hold_word   = 2;
    hold_armed  = 1'b1;
    holding     = 1'b0;
    wait (holding);
    wait_ns(10.0 * LANE_PERIOD);
    restart_edge = core_edges;
    start_seen   = number;
    core_hold    = 1'b0;

    if (with_write) begin
      name = $sformatf("read of word 0 of frame %h in the cycle that writes word 0 of %h", number, number + 16'd1);
      while (start_seen === number && core_edges - restart_edge < 40)
        next_edge();
      if (start_seen !== number + 16'd1) begin
        fail($sformatf("marker of frame %h not taken 40 cycles after the restart", number + 16'd1));
        release_hold();
        return;
      end
      marker_delay = start_edge - restart_edge;
    end else begin
      name = $sformatf("read of word 0 of frame %h in the cycle that takes the marker of %h", number, number + 16'd1);
      while (core_edges - restart_edge < marker_delay - 1)
        next_edge();
    end

    dsk_rd_en = 1'b1;
    next_edge();
    dsk_rd_en = 1'b0;
    if (!with_write && start_edge - restart_edge != marker_delay)
      fail($sformatf("bench timing: marker of frame %h taken %0d edges after the restart, expected %0d",
                     number + 16'd1, start_edge - restart_edge, marker_delay));
    @(posedge core_clk);
    #(0.5 * core_period);
    if (with_write && sts_overflow !== 1'b1)
      fail($sformatf("%s: no overflow, and the read returned %s", name,
                     dsk_rd_data === data_word(number, 0) ? "the word of the aligned frame"
                     : dsk_rd_data === data_word(number + 16'd1, 0) ? "the word written in its cycle"
                     : "another word"));
    if (!with_write && (sts_overflow !== 1'b0 || dsk_rd_data !== data_word(number, 0)))
      fail($sformatf("%s: sts_overflow %b, dsk_rd_data %h, expected 0 and %h", name,
                     sts_overflow, dsk_rd_data, data_word(number, 0)));
    release_hold();
  endtask

  task automatic run_collide();
    int marker_delay;
    marker_delay = 0;
    collide_try(1'b1, marker_delay);
    collide_try(1'b0, marker_delay);
  endtask

  // Block cut_block of the next frame goes out as an idle block, so the
  // frame is cut after `words` lane words. The marker of the frame after it
  // carries the loss flag and is then the only start. The lane is held
  // between steps, so every occupancy is known.
  task automatic cut_frame(int block, int words, string name);
    logic [15:0] number;
    number     = next_frame();
    cut_number = number;
    cut_block  = block;
    cut_armed  = 1'b1;

    hold_at(number, 0);
    settle();
    expect_start(number, {"start of the frame to be cut, ", name});
    align_and_check(number[0], 1'b0, 1'b0, 1'b1, {"align to the frame to be cut, ", name});
    release_hold();

    // The cut itself sets nothing, the next marker does
    hold_at(number, 64);
    settle();
    expect_start(number, {"after the cut, ", name});
    check_outputs(1'b0, 1'b1, 1'b1, {"after the cut, ", name});
    release_hold();

    hold_at(number + 16'd1, 0);
    settle();
    expect_start(number + 16'd1, {"marker after the cut, ", name});
    check_outputs(1'b1, 1'b1, 1'b0, {"marker after the cut, ", name});
    if (sts_am_lock !== 1'b1)
      fail({"no AM lock at the marker after the cut, ", name});

    // The cut frame's start is gone, and the pointer stays at it with the
    // frame's words up to the cut
    align_and_check(number[0], 1'b1, 1'b1, 1'b0, {"align to the cut frame, ", name});
    read_words(number, 0, words);
    core_cycles(2);
    check_outputs(1'b1, 1'b0, 1'b1, {"after reading the words of the cut frame, ", name});

    send_words(8);
    settle();
    expect_start(number + 16'd1, {"8 words after the cut, ", name});
    align_and_check(~number[0], 1'b0, 1'b1, 1'b1, {"align to the frame after the cut, 8 words into it, ", name});
    read_words(number + 16'd1, 0, 8);
    core_cycles(2);
    check_outputs(1'b0, 1'b0, 1'b0, {"after reading 8 words of the frame after the cut, ", name});
    release_hold();
  endtask

  task automatic run_cut();
    cut_frame(43, 21, "idle block in place of data block 43");
    cut_frame(129, 63, "idle block in place of the CRC block");
  endtask

  task automatic send_mode(int mode, int words);
    @(posedge lane_clk);
    tx_words = 0;
    tx_mode  = mode;
    wait (tx_words >= words);
  endtask

  // Idle block `block` before the next frame goes out as a data block,
  // which drops the AM lock until the frame's AM. That AM is taken with no
  // loss flag, so the frame before stays recorded. The lane is held after
  // the marker, as hold_at does, while sts_am_lock is watched.
  task automatic gap_fault(int block, string name);
    logic [15:0] number;
    bit          am_lock_low;
    int          waited;
    number      = next_frame();
    gap_number  = number;
    gap_block   = block;
    gap_armed   = 1'b1;
    hold_number = number;
    hold_word   = 1;
    hold_armed  = 1'b1;
    am_lock_low = 1'b0;
    waited      = 0;
    while (!holding || waited < 100) begin
      @(posedge core_clk);
      if (sts_am_lock !== 1'b1)
        am_lock_low = 1'b1;
      if (holding)
        waited++;
    end
    expect_start(number, {"frame after ", name});
    if (!am_lock_low)
      fail({"sts_am_lock stayed high across ", name});
    if (sts_am_lock !== 1'b1)
      fail({"no AM lock at the frame after ", name});
    align_and_check(~number[0], 1'b0, 1'b1, 1'b1, {"align to the frame before ", name});
    release_hold();
  endtask

  // Frames with four idle blocks between them. Data blocks between frames,
  // then a block lock loss and a re-lock with an AM in every word of the
  // search.
  task automatic run_relock();
    logic [15:0] number;
    int          waited;

    // The two blocks of a PHY word are examined in turn, so the data block
    // goes first after an idle block of the same word, then at the start of
    // a word entered between frames
    gap_fault(2, "a data block after an idle block in its PHY word");
    gap_fault(3, "a data block starting a PHY word between frames");

    // Words of zeros end the block lock mid-frame, and every further one
    // slips the offset, since a word of zeros fails at every offset. The
    // frame is abandoned and the search then sees an idle block and an AM
    // in every word, so AMs fall in the 32 words that declare the lock.
    number = next_frame();
    while (tx_number !== number || tx_block < 20)
      @(posedge lane_clk);
    send_mode(TX_ZEROS, 20);
    if (sts_block_lock !== 1'b0)
      fail("sts_block_lock high after 20 words of zeros");
    if (sts_am_lock !== 1'b0)
      fail("sts_am_lock high after 20 words of zeros");
    tx_number++;
    tx_block   = -1;
    idle_count = 0;
    send_mode(TX_MARKERS, 1);
    waited = 0;
    while (sts_block_lock !== 1'b1 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (sts_block_lock !== 1'b1)
      fail("no block lock within 5000 cycles of the search");
    waited = 0;
    while (sts_am_lock !== 1'b1 && waited < 30) begin
      @(posedge core_clk);
      waited++;
    end
    if (sts_am_lock !== 1'b1)
      fail("no AM lock within 30 cycles of block lock with an AM in every word");

    // Frames again, the first with a flagged marker, which is the only start
    send_mode(TX_FRAMES, 0);
    number = tx_number;
    hold_at(number, 16);
    settle();
    expect_start(number, "first frame after a re-lock");
    align_and_check(number[0], 1'b0, 1'b1, 1'b1, "align to the first frame after a re-lock");
    align_and_check(~number[0], 1'b1, 1'b1, 1'b1, "align to a missing older start after a re-lock");
    read_words(number, 0, 16);
    release_hold();
  endtask

  // ==============================================================
  // Main sequence
  // ==============================================================

  initial begin
    errors        = 0;
    finished      = 1'b0;
    config_done   = 1'b0;
    core_hold     = 1'b0;
    payload_bits  = 64;
    scrambler     = '1;
    tx_crc        = '1;
    tx_number     = FIRST_FRAME;
    tx_block      = -1;
    junk_state    = 64'h0123_4567_89AB_CDEF;
    sent_frame    = FIRST_FRAME - 16'd1;
    sent_index    = 65;
    hold_armed    = 1'b0;
    hold_number   = '0;
    hold_word     = 0;
    holding       = 1'b0;
    allow         = 0;
    cut_armed     = 1'b0;
    cut_number    = '0;
    cut_block     = 0;
    gap_armed     = 1'b0;
    gap_number    = '0;
    gap_block     = 0;
    tx_mode       = TX_FRAMES;
    tx_words      = 0;
    watch_locks   = 1'b0;
    block_lock_ns = 0.0;
    core_edges    = 0;
    start_edge    = 0;
    start_seen    = '0;
    am_edge       = 0;
    am_number     = '0;
    rx_valid      = 1'b0;
    rx_data       = '0;
    lane_rst_n    = 1'b1;
    core_rst_n    = 1'b1;
    dsk_align     = 1'b0;
    dsk_align_lsb = 1'b0;
    dsk_rd_en     = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "align";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    gap_blocks  = test_name == "align_marker" ? 10 : test_name == "relock" ? 4 : 2;
    idle_count  = gap_blocks;
    watchdog_ns = test_name == "fill" ? 60000.0 : 20000.0;
    config_done = 1'b1;

    fork
      begin
        wait_ns(watchdog_ns);
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    // Resets, the core one synchronous to its clock
    #(2.1);
    lane_rst_n = 1'b0;
    @(posedge core_clk);
    #(0.1 * core_period);
    core_rst_n = 1'b0;
    #(20.3);
    lane_rst_n = 1'b1;
    core_cycles(4);
    #(0.1 * core_period);
    core_rst_n = 1'b1;

    while (!(sts_block_lock === 1'b1 && sts_am_lock === 1'b1 && dsk_start_valid === 1'b1))
      @(posedge core_clk);
    if (sts_flush !== 1'b0)
      fail("sts_flush high with both resets released and the lane locked");
    watch_locks = 1'b1;

    case (test_name)
      "align":        run_align();
      "read":         run_read();
      "occupancy":    run_occupancy();
      "loss":         run_loss();
      "fill":         run_fill();
      "align_marker": run_align_marker();
      "cut":          run_cut();
      "relock":       run_relock();
      "collide":      run_collide();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
