// ----------------------------------------------------------------
// bas_tb.sv : Self-checking top-level testbench of bas_top
// ----------------------------------------------------------------

`timescale 1ns/1ps

module bas_tb;

  import bas_tb_pkg::*;

  // ==============================================================
  // Ports of the tile
  // ==============================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         lane_clk    [LANES];
  logic         lane_rst_n  [LANES];
  logic [131:0] rx_data     [LANES];
  logic         rx_valid    [LANES];
  wire  [255:0] tx_data;
  wire          tx_valid;
  wire          tx_first;
  wire          tx_last;
  logic         tx_ready;
  logic         shot_strobe;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  wire          apb_pready;
  wire  [31:0]  apb_prdata;
  wire          apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  bas_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane0_clk       (lane_clk[0]),
    .lane0_rst_n     (lane_rst_n[0]),
    .lane0_rx_data   (rx_data[0]),
    .lane0_rx_valid  (rx_valid[0]),
    .lane1_clk       (lane_clk[1]),
    .lane1_rst_n     (lane_rst_n[1]),
    .lane1_rx_data   (rx_data[1]),
    .lane1_rx_valid  (rx_valid[1]),
    .lane2_clk       (lane_clk[2]),
    .lane2_rst_n     (lane_rst_n[2]),
    .lane2_rx_data   (rx_data[2]),
    .lane2_rx_valid  (rx_valid[2]),
    .lane3_clk       (lane_clk[3]),
    .lane3_rst_n     (lane_rst_n[3]),
    .lane3_rx_data   (rx_data[3]),
    .lane3_rx_valid  (rx_valid[3]),
    .lane4_clk       (lane_clk[4]),
    .lane4_rst_n     (lane_rst_n[4]),
    .lane4_rx_data   (rx_data[4]),
    .lane4_rx_valid  (rx_valid[4]),
    .lane5_clk       (lane_clk[5]),
    .lane5_rst_n     (lane_rst_n[5]),
    .lane5_rx_data   (rx_data[5]),
    .lane5_rx_valid  (rx_valid[5]),
    .lane6_clk       (lane_clk[6]),
    .lane6_rst_n     (lane_rst_n[6]),
    .lane6_rx_data   (rx_data[6]),
    .lane6_rx_valid  (rx_valid[6]),
    .lane7_clk       (lane_clk[7]),
    .lane7_rst_n     (lane_rst_n[7]),
    .lane7_rx_data   (rx_data[7]),
    .lane7_rx_valid  (rx_valid[7]),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_first        (tx_first),
    .tx_last         (tx_last),
    .tx_ready        (tx_ready),
    .shot_strobe     (shot_strobe),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_pready      (apb_pready),
    .apb_prdata      (apb_prdata),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==============================================================
  // Test inputs from the reference model
  // ==============================================================

  logic [127:0] frames_mem    [PATTERNS * LANES * 64];
  logic [511:0] map_mem       [MAPS * ENTRIES];
  logic [3:0]   map_index_mem [MAPS * GROUPS];
  logic [255:0] expected_mem  [PATTERNS * MAPS * TXWORDS];
  logic [255:0] check_frame   [TXWORDS];
  logic [131:0] check_lane    [67];
  logic [23:0]  strobe_plan   [14];

  localparam logic [15:0] CHECK_FRAME      = 16'hFFFE;
  localparam int          CHECK_MAP        = 2;
  localparam int          CHECK_LANE       = 3;
  localparam logic [15:0] CHECK_LANE_FRAME = 16'h1234;
  localparam logic [15:0] FRAME_BASE       = 16'hFFEE;

  // Bank full after the latest AM word, and the strobe window as 2T less a loss
  localparam real         FULL_AFTER_AM    = 385.0;
  localparam real         WINDOW_LOSS      = 590.0;

  // Lane resets timed against the release of merge word 63, the first to
  // flush TAIL_FIRST cycles after it and each further one a cycle later, all
  // within TAIL_FRAMES frames. The release is nine cycles before the bank
  // counts as full (tile specification, section 1.3).
  localparam int          TAIL_TRIES       = 6;
  localparam int          TAIL_FIRST       = -3;
  localparam int          TAIL_FRAMES      = 24;
  localparam int          RELEASE_TO_FULL  = 9;

  // Enables for an align in the cycle of the next frame's marker. The first
  // is written ALIGN_FROM after lane 5's AM of that next frame and each
  // further try one cycle later.
  localparam int          ALIGN_TRIES      = 10;
  localparam real         ALIGN_FROM       = 27.0;

  // Tries for a read of word 0 in the cycle that writes word 0 of the next
  // frame. Try t leaves COLLIDE_FIRST + t lane words of the aligned frame in
  // every elastic buffer ahead of the next marker. Fewer than two words
  // cannot be left, since word 63 may share its PHY word with the CRC block,
  // and more than eight would fill the elastic buffer.
  localparam int          COLLIDE_TRIES    = 6;
  localparam int          COLLIDE_FIRST    = 2;

  // Entries that wait in the elastic buffer through a stop of the core clock
  // are written from the fifth edge after the restart, since the first edge
  // samples the settled pointer (interface specification, section 3.4)
  localparam int          RESTART_TO_ENTRY = 5;

  // ==============================================================
  // Run settings
  // ==============================================================

  string       test_name;
  real         core_period;
  real         apb_period;
  real         apb_load_period;
  real         lane_period  [LANES];
  real         lane_phase   [LANES];
  real         skew_a       [LANES];
  real         skew_b       [LANES];
  int          gap_every    [LANES];
  real         frame_period;
  real         frame_start;
  int          skew_switch;
  int          pause_frame;
  real         pause_ns;
  int          last_frame;
  real         pipeline_ns;
  real         strobe_delay;
  int          ready_mode;
  real         watchdog_ns;
  logic [63:0] seed;
  bit          config_done;
  bit          core_hold;
  bit          verbose;

  // ==============================================================
  // Bench state
  // ==============================================================

  int          errors;
  bit          finished;

  logic [57:0] scrambler   [LANES];
  int          tx_block    [LANES];
  int          tx_seq      [LANES];
  int          next_seq    [LANES];
  int          idle_count  [LANES];
  logic [31:0] tx_crc      [LANES];
  int          word_count  [LANES];
  int          sync_burst  [LANES];
  int          sync_late   [LANES];
  bit          rx_hold     [LANES];
  int          rx_allow    [LANES];
  bit          hold_armed  [LANES];
  int          hold_seq;
  int          hold_block;
  int          header_count [LANES];
  int          bad_header  [LANES];
  real         first_word  [LANES];

  real         am_time     [MAXF][LANES];
  int          am_count    [MAXF];
  real         am_first    [MAXF];
  real         am_last     [MAXF];
  int          fault_kind  [MAXF];
  int          fault_lane  [MAXF];
  int          fault_block [MAXF];
  int          fault_count [MAXF];
  bit          blank       [MAXF];
  int          expect_kind [MAXF];
  bit          delivered   [MAXF];
  bit          strobed     [MAXF];
  bit          frame_held  [MAXF];
  real         held_ns     [MAXF];
  real         release_seen  [MAXF];
  bit          release_known [MAXF];

  int          grp_old       [GROUPS];
  int          grp_new       [GROUPS];
  real         grp_new_from  [GROUPS];
  int          grp_first_new [GROUPS];

  int          strobe_first;
  int          strobe_last;
  bit          strobe_run;
  bit          strobes_done;
  int          strobes_since_reset;
  int          delivered_since_reset;
  real         last_strobe_time;
  real         enable_time;
  real         quiet_from;
  real         quiet_to;

  real         last_core_edge;
  bit          monitor_on;
  bit          reset_window;
  int          edges_since_fall;
  int          edges_since_rise;
  bit          frame_cut;
  bit          hold_pending;
  logic [258:0] hold_value;
  int          word_index;
  logic [255:0] frame_words [TXWORDS];
  int          candidates [$];
  int          last_seq;
  int          frames_seen;
  int          cut_frames;
  int          transfers;
  real         last_transfer;

  logic [63:0] ready_random;
  int          stall_left;
  bit          ready_hold;

  bit          apb_abort;
  bit          apb_start_now;
  real         apb_start_time;
  real         apb_end_time;
  real         apb_drive;
  int          apb_started;

  // ==============================================================
  // Reporting
  // ==============================================================

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 25 && !finished)
      finish_run();
  endtask

  task automatic finish_run();
    finished = 1;
    $display("RUN %s: %0d frames checked, %0d cut, %0d errors", test_name, frames_seen, cut_frames, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic wait_ns(real delay);
    if (delay > 0.0)
      #(delay);
  endtask

  task automatic wait_until(real time_ns);
    wait_ns(time_ns - $realtime);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [63:0] random64();
    seed = next_random(seed);
    return seed;
  endfunction

  function automatic real random_real(real low, real high);
    logic [63:0] value;
    seed  = next_random(seed);
    value = seed;
    return low + (high - low) * real'(value[31:0]) / 4294967296.0;
  endfunction

  // ==============================================================
  // Frames and expected words
  // ==============================================================

  function automatic logic [15:0] frame_number(int seq);
    return FRAME_BASE + 16'(seq);
  endfunction

  function automatic logic [127:0] lane_word(int lane, logic [15:0] number, int word);
    int pattern;
    pattern = int'(number) % PATTERNS;
    return frames_mem[(pattern * LANES + lane) * 64 + word] ^ tag_mask(number, word);
  endfunction

  function automatic logic [511:0] map_entry(int map_id, int group);
    return map_mem[map_id * ENTRIES + int'(map_index_mem[map_id * GROUPS + group])];
  endfunction

  function automatic logic [255:0] expected_word(logic [15:0] number, int n, int map_id);
    logic [255:0] word;
    logic [511:0] entry;
    logic [63:0]  dead;
    logic [3:0]   tag;
    logic [7:0]   group;
    int           pattern;
    group   = tx_group(n);
    pattern = int'(number) % PATTERNS;
    word    = expected_mem[(pattern * MAPS + map_id) * TXWORDS + n];
    entry   = map_entry(map_id, int'(group));
    dead    = entry[415:352];
    tag     = frame_tag(number, group);
    for (int o = 0; o < payload_bits; o++)
      if (!dead[o])
        word[4*o +: 4] = word[4*o +: 4] ^ tag;
    return word;
  endfunction

  // Block b of a frame as {payload, header}: AM, data blocks 1 to 128, CRC,
  // with crc running over the data blocks before b
  function automatic logic [65:0] frame_block(int lane, logic [15:0] number, int b, logic [31:0] crc);
    logic [127:0] word;
    if (b == 0)
      return {am_payload(lane, number), SYNC_CONTROL};
    if (b <= 128) begin
      word = lane_word(lane, number, (b - 1) / 2);
      return {word[64 * ((b - 1) % 2) +: 64], SYNC_DATA};
    end
    return {crc_payload(~crc), SYNC_CONTROL};
  endfunction

  function automatic logic [31:0] frame_crc(int b, logic [31:0] crc, logic [63:0] payload);
    if (b == 0)
      return 32'hFFFF_FFFF;
    if (b <= 128)
      return crc_update(crc, payload);
    return crc;
  endfunction

  function automatic real frame_avail(int seq);
    return frame_start + seq * frame_period + (seq >= pause_frame ? pause_ns : 0.0);
  endfunction

  function automatic real lane_skew(int lane, int seq);
    return seq >= skew_switch ? skew_b[lane] : skew_a[lane];
  endfunction

  // ==============================================================
  // Lane transmitters
  // ==============================================================

  // A frame with a short gap goes out as soon as its idle blocks are sent
  function automatic int idles_before(int lane, int seq);
    if (fault_lane[seq] != lane)
      return 2;
    if (fault_kind[seq] == FAULT_NO_IDLE)
      return 0;
    if (fault_kind[seq] == FAULT_ONE_IDLE)
      return 1;
    return 2;
  endfunction

  task automatic next_block(int lane, real slot_time, output logic [1:0] header, output logic [63:0] payload);
    int          seq;
    int          idles;
    int          crc_bit;
    real         due;
    if (tx_block[lane] < 0) begin
      seq = next_seq[lane];
      idles = seq < MAXF ? idles_before(lane, seq) : 2;
      due   = seq < MAXF ? frame_avail(seq) + lane_skew(lane, seq) : 0.0;
      if (idles < 2)
        due = due - 4.0 * lane_period[lane];
      if (seq <= last_frame && seq < MAXF && idle_count[lane] >= idles && slot_time >= due) begin
        tx_block[lane]      = 0;
        tx_seq[lane]        = seq;
        next_seq[lane]      = seq + 1;
        am_time[seq][lane]  = $realtime;
        if (am_count[seq] == 0)
          am_first[seq] = $realtime;
        am_last[seq]        = $realtime;
        am_count[seq]++;
        {payload, header} = frame_block(lane, frame_number(seq), 0, 32'h0);
        tx_crc[lane] = frame_crc(0, 32'h0, payload);
        if (fault_lane[seq] == lane) begin
          case (fault_kind[seq])
            FAULT_HIDE_AM:   payload[40] = ~payload[40];
            FAULT_LANE_NUM:  payload[10:8] = payload[10:8] ^ 3'(fault_count[seq]);
            FAULT_FRAME_NUM: payload[31:16] = payload[31:16] ^ 16'(fault_count[seq]);
            default:         ;
          endcase
        end
      end else begin
        header  = SYNC_CONTROL;
        payload = idle_payload();
        if (idle_count[lane] == 0 && fault_lane[tx_seq[lane]] == lane && fault_kind[tx_seq[lane]] == FAULT_GAP_CRC)
          payload = crc_payload(32'h0);
        if (idle_count[lane] < 1000)
          idle_count[lane]++;
      end
    end else begin
      tx_block[lane]++;
      seq = tx_seq[lane];
      {payload, header} = frame_block(lane, frame_number(seq), tx_block[lane], tx_crc[lane]);
      tx_crc[lane] = frame_crc(tx_block[lane], tx_crc[lane], payload);
      crc_bit = tx_block[lane] == 129 ? 45 : 13;
      if (fault_lane[seq] == lane && fault_block[seq] == tx_block[lane]) begin
        case (fault_kind[seq])
          FAULT_CRC:       payload[crc_bit] = ~payload[crc_bit];
          FAULT_SYNC:      sync_burst[lane] = fault_count[seq];
          FAULT_SYNC_LATE: sync_late[lane] = fault_count[seq];
          FAULT_SCRAMBLER: scrambler[lane] = '1;
          FAULT_CTRL_SYNC: header = SYNC_CONTROL;
          default:         ;
        endcase
      end
      if (tx_block[lane] == 129) begin
        tx_block[lane]   = -1;
        idle_count[lane] = 0;
      end
    end
    if (sync_burst[lane] > 0) begin
      header = 2'b00;
      sync_burst[lane]--;
    end
  endtask

  task automatic phy_word(int lane, output logic [131:0] word);
    logic [1:0]  header;
    logic [63:0] payload;
    logic [63:0] line;
    for (int slot = 0; slot < 2; slot++) begin
      next_block(lane, $realtime + slot * lane_period[lane] / 2.0, header, payload);
      if (slot == 1 && sync_late[lane] > 0) begin
        header = 2'b11;
        sync_late[lane]--;
      end
      if (header_count[lane] == bad_header[lane])
        header = 2'b11;
      header_count[lane]++;
      line = scramble(scrambler[lane], payload);
      scrambler[lane] = scrambler_after(line);
      word[66 * slot +: 66] = {line, header};
    end
  endtask

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    real high_ns;
    real low_ns;

    initial begin
      lane_clk[i] = 1'b0;
      wait (config_done);
      high_ns = $floor(lane_period[i] * 500.0 + 0.5) / 1000.0;
      low_ns  = lane_period[i] - high_ns;
      #(lane_phase[i]);
      forever begin
        lane_clk[i] = 1'b1;
        #(high_ns);
        lane_clk[i] = 1'b0;
        #(low_ns);
      end
    end

    // A word with rx_valid low carries junk, which must be ignored. A held
    // lane still sends the words it is allowed.
    always @(posedge lane_clk[i]) begin
      logic [131:0] word;
      logic [191:0] junk;
      if ((rx_hold[i] && rx_allow[i] == 0) || (gap_every[i] != 0 && word_count[i] % gap_every[i] == gap_every[i] - 1)) begin
        junk = {random64(), random64(), random64()};
        rx_valid[i] <= 1'b0;
        rx_data[i]  <= junk[131:0];
      end else begin
        if (rx_hold[i])
          rx_allow[i]--;
        if (header_count[i] == 0)
          first_word[i] = $realtime;
        phy_word(i, word);
        rx_valid[i] <= 1'b1;
        rx_data[i]  <= word;
        if (hold_armed[i] && tx_seq[i] == hold_seq && tx_block[i] >= hold_block) begin
          rx_hold[i]    = 1'b1;
          hold_armed[i] = 1'b0;
        end
      end
      word_count[i]++;
    end
  end

  // ==============================================================
  // Core and APB clocks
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

  initial begin
    apb_pclk = 1'b0;
    wait (config_done);
    #(0.37);
    forever begin
      #(apb_period / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  always @(posedge core_clk)
    last_core_edge = $realtime;

  // ==============================================================
  // Transmitter side: ready and strobe
  // ==============================================================

  always @(posedge core_clk) begin
    logic [63:0] value;
    if (ready_hold) begin
      tx_ready <= 1'b0;
    end else if (ready_mode == 0) begin
      tx_ready <= 1'b1;
    end else begin
      ready_random = next_random(ready_random);
      value        = ready_random;
      if (stall_left > 0) begin
        stall_left--;
        tx_ready <= 1'b0;
      end else if (value[15:0] < 16'd400) begin
        stall_left = 20 + int'(value[21:16]);
        tx_ready <= 1'b0;
      end else begin
        tx_ready <= value[41:40] != 2'b00;
      end
    end
  end

  function automatic bit strobe_allowed(real when);
    return !(when >= quiet_from && when <= quiet_to);
  endfunction

  // Procedural inputs change a tenth of a period after the edge, as from a flop
  task automatic pulse_strobe();
    @(posedge core_clk);
    if (strobe_allowed($realtime) && core_rst_n) begin
      last_strobe_time = $realtime + core_period;
      if (verbose)
        $display("NOTE %0.3f ns: strobe", last_strobe_time);
      #(0.1 * core_period);
      shot_strobe = 1'b1;
      strobes_since_reset++;
      core_cycles(3);
      #(0.1 * core_period);
      shot_strobe = 1'b0;
      core_cycles(1);
    end
  endtask

  function automatic real lane_period_max();
    real longest;
    longest = 0.0;
    for (int i = 0; i < LANES; i++)
      if (lane_period[i] > longest)
        longest = lane_period[i];
    return longest;
  endfunction

  function automatic real link_full(int seq);
    return am_last[seq] + 65.0 * lane_period_max() + pipeline_ns + held_ns[seq];
  endfunction

  // Bank full: the frame's last PHY word plus the lane and core pipeline, and
  // no sooner than 256 crossbar cycles after its first word, the enable or the
  // previous frame
  function automatic real full_estimate(int seq);
    real when;
    real crossbar;
    when     = link_full(seq);
    crossbar = am_last[seq] + lane_period_max() + pipeline_ns + 256.0 * core_period;
    if (crossbar > when)
      when = crossbar;
    crossbar = enable_time + pipeline_ns + 256.0 * core_period;
    if (crossbar > when)
      when = crossbar;
    if (seq > 0 && am_count[seq - 1] == LANES && link_full(seq - 1) + 260.0 * core_period > when)
      when = link_full(seq - 1) + 260.0 * core_period;
    return when;
  endfunction

  function automatic real strobe_time(int seq);
    real when;
    when = full_estimate(seq) + strobe_delay;
    // Strobes keep at least one unload apart, as a fixed strobe phase would
    if (when < last_strobe_time + 265.0 * core_period)
      when = last_strobe_time + 265.0 * core_period;
    return when;
  endfunction

  initial begin
    wait (config_done);
    forever begin
      wait (strobe_run);
      for (int seq = strobe_first; seq <= strobe_last; seq++) begin
        while (am_count[seq] < LANES)
          @(posedge core_clk);
        wait_until(strobe_time(seq));
        // A hold of the lanes within the frame moves the estimate on
        while (frame_held[seq] || $realtime < strobe_time(seq) - 0.01) begin
          wait (!frame_held[seq]);
          wait_until(strobe_time(seq));
        end
        strobed[seq] = 1'b1;
        pulse_strobe();
      end
      strobes_done = 1'b1;
      strobe_run   = 1'b0;
    end
  end

  // ==============================================================
  // Transmitter monitor
  // ==============================================================

  // The port sees a core reset at the fourth edge after core_rst_n falls, or
  // at the first in test mode, and stays in reset at least five edges past the rise
  always @(negedge core_rst_n) begin
    reset_window     = 1'b1;
    edges_since_fall = 0;
    edges_since_rise = 0;
  end

  always @(tx_valid)
    if (monitor_on && $realtime != last_core_edge)
      fail($sformatf("tx_valid changed to %b between core clock edges (last edge %0.3f ns)", tx_valid, last_core_edge));

  // Samples at an edge show the outputs of the edge before
  always @(posedge core_clk) begin
    bit port_reset;
    if (reset_window) begin
      edges_since_fall++;
      if (core_rst_n)
        edges_since_rise++;
    end
    port_reset = reset_window && edges_since_fall > (scan_mode ? 1 : 4);
    if (reset_window && core_rst_n && edges_since_rise > 5)
      reset_window = 1'b0;
    if (monitor_on) begin
      if (port_reset) begin
        if (tx_valid !== 1'b0)
          fail($sformatf("tx_valid is %b after the fourth core clock edge of a core reset (%0d edges since core_rst_n fell)",
                         tx_valid, edges_since_fall - 1));
        if (word_index != 0)
          close_frame(1'b1);
        word_index   = 0;
        frame_cut    = 1'b1;
        hold_pending = 1'b0;
      end else begin
        if ($isunknown({tx_valid, tx_first, tx_last}))
          fail("tx_valid, tx_first or tx_last unknown");
        if (hold_pending && {tx_valid, tx_first, tx_last, tx_data} !== hold_value)
          fail("tx word or flags changed before it was taken");
        if (tx_valid === 1'b1 && tx_ready)
          take_word(tx_data, tx_first, tx_last);
        hold_pending = tx_valid === 1'b1 && !tx_ready;
        hold_value   = {tx_valid, tx_first, tx_last, tx_data};
      end
      if (tx_valid === 1'b0 && (tx_first !== 1'b0 || tx_last !== 1'b0))
        fail($sformatf("tx_first %b and tx_last %b while tx_valid is low", tx_first, tx_last));
    end
  end

  function automatic bit word_matches(int seq, int n, logic [255:0] data);
    int group;
    if (blank[seq])
      return data == '0;
    group = int'(tx_group(n));
    return data == expected_word(frame_number(seq), n, grp_old[group])
        || data == expected_word(frame_number(seq), n, grp_new[group]);
  endfunction

  task automatic start_frame();
    candidates = {};
    for (int seq = last_seq + 1; seq < MAXF; seq++)
      if (am_count[seq] == LANES)
        candidates.push_back(seq);
    word_index = 0;
  endtask

  // Words narrow the set of sent frames that the delivered frame can be
  task automatic narrow(int n, logic [255:0] data);
    int kept [$];
    foreach (candidates[c])
      if (word_matches(candidates[c], n, data))
        kept.push_back(candidates[c]);
    if (kept.size() == 0 && candidates.size() != 0) begin
      if (data == '0)
        fail($sformatf("tx word %0d is all zero, and frame %0d is not expected blank", n, candidates[0]));
      else
        fail($sformatf("tx word %0d (group %0d) matches no sent frame: seen %h, first candidate frame %0d (number %h) expects %h",
                       n, tx_group(n), data, candidates[0], frame_number(candidates[0]),
                       expected_word(frame_number(candidates[0]), n, grp_old[tx_group(n)])));
    end else if (candidates.size() == 0 && n == 0) begin
      fail("tx frame starts with no frame sent that it could be");
    end
    candidates = kept;
  endtask

  task automatic close_frame(bit cut);
    int          seq;
    int          group;
    logic [15:0] number;
    bit          old_match;
    bit          new_match;
    if (candidates.size() == 0)
      return;
    seq = candidates[0];
    if (cut) begin
      cut_frames++;
      $display("NOTE %0.3f ns: frame %0d cut after %0d words by a core reset", $realtime, seq, word_index);
      last_seq = seq;
      return;
    end
    number = frame_number(seq);
    if (expect_kind[seq] == EXPECT_NEVER)
      fail($sformatf("frame %0d (number %h) was delivered but must not be", seq, number));
    if (!blank[seq]) begin
      for (int n = 0; n < TXWORDS; n++) begin
        group = int'(tx_group(n));
        if (grp_old[group] == grp_new[group])
          continue;
        old_match = frame_words[n] == expected_word(number, n, grp_old[group]);
        new_match = frame_words[n] == expected_word(number, n, grp_new[group]);
        if (new_match && !old_match && grp_first_new[group] > seq)
          grp_first_new[group] = seq;
        if (old_match && !new_match) begin
          if (grp_first_new[group] < seq)
            fail($sformatf("group %0d of frame %0d uses its old map entry after frame %0d used the new one",
                           group, seq, grp_first_new[group]));
          if (am_first[seq] > grp_new_from[group])
            fail($sformatf("group %0d of frame %0d uses its old map entry although its commit ended at %0.3f ns",
                           group, seq, grp_new_from[group]));
        end
      end
    end
    delivered[seq] = 1'b1;
    delivered_since_reset++;
    frames_seen++;
    last_seq = seq;
    $display("NOTE %0.3f ns: frame %0d (number %h) delivered%s", $realtime, seq, number, blank[seq] ? " blank" : "");
  endtask

  task automatic take_word(logic [255:0] data, logic first, logic last);
    transfers++;
    last_transfer = $realtime;
    if (first) begin
      if (word_index != 0)
        fail($sformatf("tx_first at word %0d of a frame with no core reset", word_index));
      start_frame();
    end else if (word_index == 0) begin
      fail(frame_cut ? "the first word after a core reset has no tx_first" : "frame starts without tx_first");
      start_frame();
    end
    frame_cut = 1'b0;
    if (last !== (word_index == TXWORDS - 1))
      fail($sformatf("tx_last is %b at word %0d", last, word_index));
    frame_words[word_index] = data;
    narrow(word_index, data);
    word_index++;
    if (word_index == TXWORDS) begin
      close_frame(1'b0);
      word_index = 0;
    end
  endtask

  // ==============================================================
  // APB master
  // ==============================================================

  function automatic bit core_register(logic [11:0] address);
    logic [5:0] word;
    word = address[7:2];
    return address[11:8] == 4'd0 && address[1:0] == 2'd0
        && ((word >= REG_CTRL[7:2] && word <= REG_FILL_CYCLES[7:2]) || word == REG_MAP_COMMIT[7:2]);
  endfunction

  // A core-domain access cannot end before its request, sampled at the
  // setup edge at the earliest, has passed three core flops and the
  // acknowledge register, and the acknowledge two APB flops
  bit  round_trip_on;
  int  round_trip_core;
  int  round_trip_apb;
  real round_trip_end;

  always @(posedge core_clk)
    if (round_trip_on && round_trip_core < 4)
      round_trip_core++;

  always @(posedge apb_pclk) begin
    if (round_trip_on && round_trip_core == 4 && round_trip_apb < 2) begin
      round_trip_apb++;
      if (round_trip_apb == 2)
        round_trip_end = $realtime;
    end
  end

  // One process drives the bus, so the access sequence exists once
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0]  apb_request_strobe;
  logic [31:0] apb_response_data;
  bit          apb_response_error;
  bit          apb_response_hung;

  initial begin
    int  waits;
    real drive;
    apb_request = 1'b0;
    forever begin
      wait (apb_request);
      // Signals change a tenth of a period after the edge; back-to-back accesses
      // start their setup phase on the edge that completed the previous one, and
      // an access asked for at once drives its setup phase wherever the clock is
      if (apb_start_now) begin
        apb_drive = 0.0;
      end else if ($realtime > apb_end_time + apb_drive + 0.001) begin
        @(posedge apb_pclk);
        apb_drive = 0.1 * apb_period;
        #(apb_drive);
      end
      drive = apb_drive > 0.0 ? apb_drive : 0.1 * apb_period;
      apb_start_time = $realtime - apb_drive;
      apb_start_now  = 1'b0;
      apb_started++;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_request_write;
      apb_paddr   = apb_request_address;
      apb_pwdata  = apb_request_write ? apb_request_data : 32'h0;
      apb_pstrb   = apb_request_write ? apb_request_strobe : 4'h0;
      @(posedge apb_pclk);
      round_trip_end  = 1.0e30;
      round_trip_core = 0;
      round_trip_apb  = 0;
      round_trip_on   = core_register(apb_request_address);
      #(drive);
      if (!apb_abort)
        apb_penable = 1'b1;
      waits = 0;
      @(posedge apb_pclk);
      while (apb_pready !== 1'b1 && !apb_abort && waits <= 400) begin
        waits++;
        @(posedge apb_pclk);
      end
      apb_response_data  = apb_prdata;
      apb_response_error = apb_abort ? 1'b1 : apb_pslverr;
      apb_response_hung  = waits > 400;
      if (round_trip_on && !apb_response_error && !apb_response_hung && round_trip_end >= $realtime)
        fail($sformatf("APB access to %h ended %0.3f ns after its setup phase, before its request and acknowledge could pass their synchronizers",
                       apb_request_address, $realtime - apb_start_time));
      round_trip_on = 1'b0;
      if (!apb_abort && !apb_request_write && waits <= 400 && $isunknown({apb_pslverr, apb_prdata}))
        fail($sformatf("APB read of %h returns unknown bits", apb_request_address));
      if (waits > 400) begin
        // A hung bus is recovered with an APB reset, so the run can go on
        fail($sformatf("APB access to %h started at %0.1f ns does not end (apb_pready low for 400 cycles)",
                       apb_request_address, apb_start_time));
        apb_response_error = 1'b1;
        #(drive);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_presetn = 1'b0;
        repeat (3)
          @(posedge apb_pclk);
        apb_presetn = 1'b1;
        repeat (4)
          @(posedge apb_pclk);
      end
      apb_end_time = $realtime;
      apb_drive    = 0.1 * apb_period;
      apb_request  = 1'b0;
      #(apb_drive);
      if (!apb_request) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = wdata;
    apb_request_strobe  = strobe;
    apb_request         = 1'b1;
    wait (!apb_request);
    rdata = apb_response_data;
    error = apb_response_error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, 4'hF, unused, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, 32'h0, 4'h0, data, error);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error && !apb_response_hung)
      fail($sformatf("APB write of %h to %h ends with pslverr", data, address));
  endtask

  task automatic read_ok(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error && !apb_response_hung)
      fail($sformatf("APB read of %h ends with pslverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s reads %h, expected %h", name, data & mask, value));
  endtask

  // Core-domain reads right after a core reset may end with pslverr
  task automatic read_retry(logic [11:0] address, output logic [31:0] data, output int tries);
    bit error;
    tries = 0;
    do begin
      apb_read(address, data, error);
      tries++;
    end while (error && tries < 40);
    if (error)
      fail($sformatf("APB read of %h still ends with pslverr after %0d tries", address, tries));
  endtask

  // Poll LANE_STATUS until a time, collecting the bits seen high and seen low
  task automatic watch_lanes(real end_time, output logic [23:0] seen_high, output logic [23:0] seen_low,
                             output logic [23:0] last);
    logic [31:0] value;
    seen_high = '0;
    seen_low  = '0;
    last      = '0;
    do begin
      read_ok(REG_LANE_STATUS, value);
      seen_high |= value[23:0];
      seen_low  |= ~value[23:0];
      last       = value[23:0];
    end while ($realtime < end_time);
  endtask

  // Poll LANE_STATUS until it reads a value, or fail at a time
  task automatic wait_lanes(logic [23:0] value, real end_time, string event_name);
    logic [31:0] data;
    do
      read_ok(REG_LANE_STATUS, data);
    while (data[23:0] !== value && $realtime < end_time);
    if (data[23:0] !== value)
      fail($sformatf("LANE_STATUS reads %h %s, expected %h", data[23:0], event_name, value));
  endtask

  // ==============================================================
  // Map loading
  // ==============================================================

  task automatic stage_entry(logic [511:0] entry);
    for (int w = 0; w < 16; w++)
      write_ok(REG_MAP_STAGE + 12'(4 * w), entry[32 * w +: 32]);
  endtask

  task automatic load_map(int map_id);
    int last_group;
    bit used;
    last_group = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      used = 1'b0;
      for (int g = 0; g < GROUPS; g++)
        used |= int'(map_index_mem[map_id * GROUPS + g]) == e;
      if (!used)
        continue;
      stage_entry(map_mem[map_id * ENTRIES + e]);
      for (int g = 0; g < GROUPS; g++) begin
        if (int'(map_index_mem[map_id * GROUPS + g]) == e) begin
          write_ok(REG_MAP_COMMIT, 32'(g));
          last_group = g;
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      grp_old[g]       = map_id;
      grp_new[g]       = map_id;
      grp_new_from[g]  = 1.0e30;
      grp_first_new[g] = MAXF;
    end
    expect_register(REG_MAP_COMMIT, 32'hFF, 32'(last_group), "MAP_COMMIT after the map load");
  endtask

  // Commit a group to another map's entry while frames may be flowing
  task automatic commit_group(int group, int map_id);
    grp_new[group] = map_id;
    stage_entry(map_entry(map_id, group));
    write_ok(REG_MAP_COMMIT, 32'(group));
    grp_new_from[group] = $realtime;
  endtask

  // ==============================================================
  // Common sequence steps
  // ==============================================================

  function automatic int first_unsent();
    for (int seq = 0; seq < MAXF; seq++)
      if (am_count[seq] == 0)
        return seq;
    return MAXF;
  endfunction

  // Wait until a lane has sent a block of a frame, or has gone past the frame
  task automatic wait_block(int lane, int seq, int block);
    while (!(next_seq[lane] > seq && (tx_seq[lane] != seq || tx_block[lane] < 0 || tx_block[lane] >= block)))
      @(posedge core_clk);
  endtask

  // Every lane holds rx_valid low from the PHY word after the one that
  // carries block `block` of frame seq. Each lane starts its hold at its
  // own clock, so every lane stops at the same place in the frame.
  task automatic hold_lanes(int seq, int block);
    frame_held[seq] = 1'b1;
    hold_seq   = seq;
    hold_block = block;
    for (int i = 0; i < LANES; i++)
      hold_armed[i] = 1'b1;
    for (int i = 0; i < LANES; i++)
      wait (rx_hold[i]);
  endtask

  // The frame is late by the time held, less the words sent meanwhile
  task automatic release_lanes(int seq, real held_from, int words);
    held_ns[seq] += $realtime - held_from - words * lane_period_max();
    for (int i = 0; i < LANES; i++)
      rx_hold[i] = 1'b0;
    frame_held[seq] = 1'b0;
  endtask

  // The lanes are held in frame seq until the elastic buffers are empty,
  // the core clock stops, and each lane then sends exactly `words` PHY
  // words of data blocks, which make as many EB entries
  task automatic counted_stop(int seq, int block, int words);
    real held_from;
    hold_lanes(seq, block);
    held_from = $realtime;
    wait_ns(80.0);
    core_hold = 1'b1;
    wait_ns(2.0 * core_period);
    for (int i = 0; i < LANES; i++)
      rx_allow[i] = words;
    for (int i = 0; i < LANES; i++)
      wait (rx_allow[i] == 0);
    wait_ns(20.0 * lane_period_max());
    core_hold = 1'b0;
    core_cycles(20);
    release_lanes(seq, held_from, words);
  endtask

  // Enable once a lane has sent the AM of frame seq, so seq is the first aligned
  task automatic enable_at(int seq, real offset);
    while (am_count[seq] == 0)
      @(posedge core_clk);
    wait_until(am_first[seq] + offset);
    write_ok(REG_CTRL, 32'h1);
    enable_time = $realtime;
  endtask

  task automatic start_traffic(int frames, output int first);
    first = first_unsent() + 1;
    strobe_first = first;
    strobe_last  = first + frames - 1;
    last_frame   = strobe_last + 1;
    for (int seq = first; seq <= strobe_last; seq++)
      if (expect_kind[seq] == EXPECT_UNSET)
        expect_kind[seq] = EXPECT_MUST;
    enable_at(first, 30.0);
    strobes_done = 1'b0;
    strobe_run   = 1'b1;
    $display("NOTE %0.3f ns: crossbar enabled for frames %0d to %0d", $realtime, first, strobe_last);
  endtask

  task automatic drain();
    wait (strobes_done);
    wait_until(last_strobe_time + 300.0 * core_period);
    while (word_index != 0 || $realtime - last_transfer < 20.0 * core_period)
      core_cycles(10);
  endtask

  task automatic check_counters(int dropped_expected, int losses_expected, int crc_fails_expected);
    logic [31:0] value [5];
    int          missed_expected;
    read_ok(REG_DELIVERED, value[0]);
    read_ok(REG_DROPPED, value[1]);
    read_ok(REG_MISSED, value[2]);
    read_ok(REG_CRC_FAILS, value[3]);
    read_ok(REG_ALIGN_LOSSES, value[4]);
    missed_expected = strobes_since_reset - delivered_since_reset;
    $display("frames delivered %0d dropped %0d strobes missed %0d crc fails %0d align losses %0d",
             value[0], value[1], value[2], value[3], value[4]);
    if (value[0] != 32'(delivered_since_reset))
      fail($sformatf("FRAMES_DELIVERED is %0d, %0d frames were seen", value[0], delivered_since_reset));
    if (value[2] != 32'(missed_expected))
      fail($sformatf("STROBES_MISSED is %0d, expected %0d of %0d strobes", value[2], missed_expected, strobes_since_reset));
    if (dropped_expected >= 0 && value[1] != 32'(dropped_expected))
      fail($sformatf("FRAMES_DROPPED is %0d, expected %0d", value[1], dropped_expected));
    if (crc_fails_expected >= 0 && value[3] != 32'(crc_fails_expected))
      fail($sformatf("CRC_FAILS is %0d, expected %0d", value[3], crc_fails_expected));
    if (losses_expected >= 0 && value[4] != 32'(losses_expected))
      fail($sformatf("ALIGN_LOSSES is %0d, expected %0d", value[4], losses_expected));
  endtask

  task automatic check_delivery();
    for (int seq = strobe_first; seq <= strobe_last; seq++) begin
      if (expect_kind[seq] == EXPECT_MUST && !delivered[seq])
        fail($sformatf("frame %0d (number %h) was not delivered", seq, frame_number(seq)));
    end
    if (word_index != 0)
      fail($sformatf("a frame is left unfinished at word %0d", word_index));
  endtask

  // Assert away from the clock edge, so an asynchronous output would show
  task automatic core_reset_pulse(real width);
    @(posedge core_clk);
    #(0.37 * core_period);
    core_rst_n = 1'b0;
    wait_ns(width);
    core_rst_n = 1'b1;
    strobes_since_reset   = 0;
    delivered_since_reset = 0;
  endtask

  // ==============================================================
  // Bench self-check against the model's lanes and frames
  // ==============================================================

  task automatic self_check();
    logic [1:0]   header;
    logic [63:0]  payload;
    logic [63:0]  line;
    logic [57:0]  state;
    logic [31:0]  crc;
    logic [131:0] word;
    int           block;
    int           mismatches;
    mismatches = 0;
    state = '1;
    crc   = '1;
    block = 0;
    for (int w = 0; w < 67; w++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (block < 2 || block >= 132) begin
          header  = SYNC_CONTROL;
          payload = idle_payload();
        end else begin
          {payload, header} = frame_block(CHECK_LANE, CHECK_LANE_FRAME, block - 2, crc);
          crc = frame_crc(block - 2, crc, payload);
        end
        line  = scramble(state, payload);
        state = scrambler_after(line);
        word[66 * slot +: 66] = {line, header};
        block++;
      end
      if (word !== check_lane[w])
        mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("bench lane transmitter differs from the model in %0d PHY words", mismatches));
    mismatches = 0;
    for (int n = 0; n < TXWORDS; n++)
      if (expected_word(CHECK_FRAME, n, CHECK_MAP) !== check_frame[n])
        mismatches++;
    if (mismatches != 0)
      fail($sformatf("bench expected words differ from the model in %0d words", mismatches));
  endtask

  // ==============================================================
  // Run settings
  // ==============================================================

  task automatic configure();
    real period;
    int  variant;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    core_period     = period;
    apb_period      = 10.0;
    apb_load_period = 1.5;
    frame_period    = 66.0 * 5.119;
    frame_start     = 600.0;
    skew_switch     = MAXF;
    pause_frame     = MAXF;
    pause_ns        = 0.0;
    last_frame      = MAXF;
    pipeline_ns     = 50.0;
    strobe_delay    = 40.0;
    ready_mode      = 0;
    watchdog_ns     = 30000.0;
    seed            = 64'h9E37_79B9_7F4A_7C15;
    for (int c = 0; c < test_name.len(); c++)
      seed = (seed ^ 64'(test_name[c])) * 64'h0000_0100_0000_01B3;
    if ($value$plusargs("seed=%d", variant))
      seed = (seed ^ 64'(variant)) * 64'h0000_0100_0000_01B3;
    if (seed == 0)
      seed = 1;
    ready_random = seed ^ 64'h5555;
    for (int i = 0; i < LANES; i++) begin
      lane_period[i] = 5.119;
      lane_phase[i]  = random_real(0.0, 5.119);
      skew_a[i]      = random_real(0.0, 20.0);
      skew_b[i]      = skew_a[i];
      gap_every[i]   = 0;
    end
    case (test_name)
      "throughput": begin
        watchdog_ns = 100000.0;
        for (int i = 0; i < LANES; i++)
          lane_period[i] = 3.2;
      end
      "skew": begin
        for (int i = 0; i < LANES; i++) begin
          skew_a[i] = 250.0 * i / 7.0;
          skew_b[i] = 250.0 * (7 - i) / 7.0;
        end
      end
      "ppm": begin
        // 0.4% either way is 40 times the specification's offset
        frame_period = 67.0 * 5.12;
        watchdog_ns  = 50000.0;
        for (int i = 0; i < LANES; i++) begin
          lane_period[i] = (i % 2 == 0) ? 5.12 * 0.996 : 5.12 * 1.004;
          lane_phase[i]  = random_real(0.0, lane_period[i]);
          gap_every[i]   = (i % 2 == 0) ? 97 : 0;
        end
      end
      "errors": begin
        for (int i = 0; i < LANES; i++)
          skew_a[i] = (i == 4) ? 0.0 : 100.0;
        skew_b = skew_a;
      end
      "reset_lane": begin
        watchdog_ns = 40000.0;
        for (int i = 0; i < LANES; i++)
          skew_a[i] = (i == 3) ? 0.0 : 100.0 + random_real(0.0, 4.0);
        skew_b = skew_a;
      end
      "align": begin
        // Lane clocks at 5.12 ns and in phase, with frames of 75 PHY words
        // (384 ns), so each frame meets the core clock at the same phase.
        // The phase puts each AM slot 0.2 ns after the frame's start, so in
        // the second part the skews of 3.0 to 4.8 ns hold the other lanes
        // exactly one PHY word behind lane 5.
        frame_period = 75.0 * 5.12;
        watchdog_ns  = 40000.0;
        for (int i = 0; i < LANES; i++) begin
          lane_period[i] = 5.12;
          lane_phase[i]  = 1.16;
          skew_a[i]      = (i == 5) ? 0.0 : 100.0 + random_real(0.0, 4.0);
          skew_b[i]      = (i == 5) ? 0.0 : random_real(3.0, 4.8);
        end
      end
      "backpressure": begin
        // A slow unload takes up to about 800 cycles, so frames come every microsecond
        frame_period = 1000.0;
        ready_mode   = 1;
      end
      "reset_apb": begin
        apb_load_period = 10.0;
        watchdog_ns     = 40000.0;
      end
      default: ;
    endcase
    void'($value$plusargs("strobe_delay=%f", strobe_delay));
    void'($value$plusargs("apb_load_ns=%f", apb_load_period));
    apb_period = apb_load_period;
  endtask

  // ==============================================================
  // Runs
  // ==============================================================

  task automatic run_workload();
    int          first;
    logic [31:0] margin;
    // The map was loaded with a fast APB clock, which is back at its 10 ns
    // period before the enable write, so the power window starts with every
    // clock at its constraint period
    start_traffic(12, first);
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    drain();
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    check_delivery();
    check_counters(0, 0, 0);
    read_ok(REG_MARGIN, margin);
    $display("strobe margin %0d cycles", margin[15:0]);
    if (real'(margin[15:0]) * core_period > 2.0 * frame_period - WINDOW_LOSS)
      fail($sformatf("STROBE_MARGIN %0d is past the strobe window", margin[15:0]));
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS aligned bit");
    expect_register(REG_LANE_STATUS, 32'hFF_FFFF, 32'h00_FFFF, "LANE_STATUS");
  endtask

  task automatic run_throughput();
    int          first;
    int          count;
    int          map_id;
    logic [31:0] cycles;
    real         held_from;
    start_traffic(4, first);

    // Commits of different entries back to back on a fast APB clock, while
    // the crossbar reads the map in every cycle of a frame
    while (am_count[first] < LANES)
      @(posedge core_clk);
    apb_period = apb_load_period;
    count = 0;
    for (int g = 7; g < GROUPS && count < 8; g += 31) begin
      map_id = 1 + count % 2;
      if (map_entry(map_id, g) == map_entry(0, g))
        continue;
      grp_new[g] = map_id;
      stage_entry(map_entry(map_id, g));
      write_ok(REG_MAP_COMMIT, 32'(g));
      grp_new_from[g] = $realtime;
      count++;
    end
    apb_period = 10.0;
    $display("NOTE %0.3f ns: %0d commits during traffic", $realtime, count);
    drain();
    check_delivery();
    check_counters(0, 0, 0);
    read_ok(REG_FILL_CYCLES, cycles);
    $display("FIGURE frame_cycles %0d", cycles[15:0]);
    if (cycles[15:0] != 16'd256)
      fail($sformatf("FILL_CYCLES is %0d with the crossbar setting the pace, expected 256", cycles[15:0]));

    // Every lane held within a frame for longer than FILL_CYCLES can count,
    // which must then saturate. No frame follows, so the held one is the
    // latest filled.
    write_ok(REG_CTRL, 32'h0);
    pulse_strobe();
    core_cycles(400);
    start_traffic(1, first);
    last_frame = first;
    hold_lanes(first, 70);
    held_from = $realtime;
    wait_ns(66000.0);
    release_lanes(first, held_from, 0);
    drain();
    check_delivery();
    check_counters(0, -1, 0);
    read_ok(REG_FILL_CYCLES, cycles);
    if (cycles[15:0] != 16'hFFFF)
      fail($sformatf("FILL_CYCLES is %0d after a fill of more than 66,000 cycles, expected 65535 (saturated)", cycles[15:0]));
  endtask

  // The skew turns round over a pause of two frame periods while aligned
  task automatic run_skew();
    int first;
    first = first_unsent() + 1;
    skew_switch = first + 5;
    pause_frame = first + 5;
    pause_ns    = 2.0 * frame_period;
    start_traffic(10, first);
    drain();
    check_delivery();
    check_counters(0, 0, 0);
  endtask

  // Lanes at opposite offsets. Then the core clock stops for two microseconds
  // with the crossbar disabled, so every elastic buffer fills and drops
  // entries, and the tile must align again on complete frames. Last, the
  // core clock stops while the tile is aligned.
  task automatic run_ppm();
    int          first;
    int          held;
    real         hold_end;
    logic [31:0] losses_before;
    logic [31:0] losses_after;
    start_traffic(20, first);
    drain();
    check_delivery();
    check_counters(0, 0, 0);

    // The frame after the last strobed one may be full already
    write_ok(REG_CTRL, 32'h0);
    pulse_strobe();
    core_cycles(400);
    last_frame = MAXF;
    wait_block(0, first_unsent(), 40);
    core_hold = 1'b1;
    wait_ns(2000.0);
    core_hold = 1'b0;
    core_cycles(20);
    expect_register(REG_LANE_STATUS, 32'hFF_FFFF, 32'h00_FFFF, "LANE_STATUS after the core clock stopped");
    start_traffic(6, first);
    drain();
    check_delivery();
    check_counters(0, 1, 0);

    // Stop in the middle of a frame for about five frame periods. The loss
    // flag takes the tile out of alignment, so the frame in progress and
    // those sent during the stop are never delivered, and the tile aligns
    // again on the first frame sent after it.
    write_ok(REG_CTRL, 32'h0);
    pulse_strobe();
    core_cycles(400);
    first = first_unsent() + 1;
    held  = first + 3;
    for (int seq = held; seq <= held + 5; seq++)
      expect_kind[seq] = EXPECT_NEVER;
    start_traffic(3, first);
    last_frame = held + 9;
    wait_block(0, held, 60);
    core_hold = 1'b1;
    wait_ns(1750.0);
    core_hold = 1'b0;
    hold_end  = $realtime;
    $display("NOTE %0.3f ns: core clock ran again after stopping in frame %0d", hold_end, held);
    while (am_count[held + 6] < LANES)
      @(posedge core_clk);
    if (am_last[held + 5] > hold_end - 100.0 || am_first[held + 6] < hold_end + 100.0)
      fail($sformatf("bench timing: frames %0d and %0d are not clear of the end of the core clock stop",
                     held + 5, held + 6));
    wait (strobes_done);
    strobe_first = held + 6;
    strobe_last  = held + 8;
    expect_kind[held + 6] = EXPECT_MUST;
    expect_kind[held + 7] = EXPECT_MUST;
    expect_kind[held + 8] = EXPECT_MAY;
    strobes_done = 1'b0;
    strobe_run   = 1'b1;

    // Stop again just after lane 0 sent an AM, whose marker is then already
    // in the elastic or the deskew buffer. The loss makes the deskew buffer
    // forget that start, so its frame is never delivered either.
    held = held + 9;
    for (int seq = held; seq <= held + 5; seq++)
      expect_kind[seq] = EXPECT_NEVER;
    last_frame = held + 9;
    wait_block(0, held, 2);
    core_hold = 1'b1;
    wait_ns(1900.0);
    core_hold = 1'b0;
    hold_end  = $realtime;
    $display("NOTE %0.3f ns: core clock ran again after stopping at the AM of frame %0d", hold_end, held);
    while (am_count[held + 6] < LANES)
      @(posedge core_clk);
    if (am_last[held + 5] > hold_end - 100.0 || am_first[held + 6] < hold_end + 100.0)
      fail($sformatf("bench timing: frames %0d and %0d are not clear of the end of the core clock stop",
                     held + 5, held + 6));
    wait (strobes_done);
    strobe_first = held + 6;
    strobe_last  = held + 8;
    for (int seq = strobe_first; seq <= strobe_last; seq++)
      expect_kind[seq] = EXPECT_MUST;
    strobes_done = 1'b0;
    strobe_run   = 1'b1;
    drain();
    strobe_first = first;
    check_delivery();
    check_counters(0, 4, 0);

    // Short stops of about one to two buffer depths, around the point at
    // which the elastic buffer fills. Each frame stopped in is lost whole or
    // delivered whole, and the next frame is always delivered.
    write_ok(REG_CTRL, 32'h0);
    pulse_strobe();
    core_cycles(400);
    first = first_unsent() + 1;
    for (int k = 0; k < 6; k++) begin
      expect_kind[first + 2 * k + 1] = EXPECT_MAY;
      expect_kind[first + 2 * k + 2] = EXPECT_MUST;
    end
    start_traffic(13, first);
    for (int k = 0; k < 6; k++) begin
      wait_block(0, first + 2 * k + 1, 60);
      core_hold = 1'b1;
      wait_ns(25.0 + 10.0 * k);
      core_hold = 1'b0;
    end
    drain();
    check_delivery();
    check_counters(0, -1, 0);
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS aligned bit after the core clock stopped while aligned");

    // Stops with a counted number of entries: the lanes are held, the core
    // clock stops, and every lane sends exactly EB_DEPTH or EB_DEPTH + 1
    // words. A full buffer loses nothing, and one entry more is dropped,
    // which discards the frame. Each frame makes 65 entries, so successive
    // stops meet the pointers at successive values modulo 4, and the stops
    // that drop an entry move on one word a frame to do the same.
    write_ok(REG_CTRL, 32'h0);
    pulse_strobe();
    core_cycles(400);
    for (int i = 0; i < LANES; i++)
      gap_every[i] = 0;
    read_ok(REG_ALIGN_LOSSES, losses_before);
    first = first_unsent() + 1;
    for (int k = 0; k < 4; k++) begin
      expect_kind[first + k]     = EXPECT_MUST;
      expect_kind[first + 4 + k] = EXPECT_NEVER;
    end
    expect_kind[first + 8] = EXPECT_MUST;
    start_traffic(9, first);
    for (int k = 0; k < 4; k++)
      counted_stop(first + k, 70, EB_DEPTH);
    for (int k = 0; k < 4; k++)
      counted_stop(first + 4 + k, 70 + 2 * k, EB_DEPTH + 1);
    drain();
    check_delivery();
    check_counters(0, -1, 0);
    read_ok(REG_ALIGN_LOSSES, losses_after);
    if (losses_after - losses_before != 32'd4)
      fail($sformatf("ALIGN_LOSSES rose by %0d over four stops with one entry more than the elastic buffer holds, expected 4",
                     losses_after - losses_before));
  endtask

  task automatic set_fault(int seq, int kind, int lane, int block, int count, int outcome);
    fault_kind[seq]  = kind;
    fault_lane[seq]  = lane;
    fault_block[seq] = block;
    fault_count[seq] = count;
    blank[seq]       = kind == FAULT_CRC || kind == FAULT_SCRAMBLER;
    expect_kind[seq] = outcome;
  endtask

  task automatic run_errors();
    int          first;
    logic [23:0] seen_high;
    logic [23:0] seen_low;
    logic [23:0] last;
    logic [31:0] losses;
    first = first_unsent() + 1;
    set_fault(first + 2,  FAULT_CRC,       5, 77, 0, EXPECT_MUST);
    set_fault(first + 4,  FAULT_SYNC,      1, 60, 1, EXPECT_NEVER);
    expect_kind[first + 5] = EXPECT_MAY;
    set_fault(first + 7,  FAULT_SCRAMBLER, 3, 40, 0, EXPECT_MUST);
    set_fault(first + 9,  FAULT_SYNC,      6, 20, 40, EXPECT_NEVER);
    expect_kind[first + 10] = EXPECT_MAY;
    expect_kind[first + 11] = EXPECT_MAY;
    expect_kind[first + 12] = EXPECT_MAY;
    // Lane 4 leads by 100 ns, so its hidden AM also cuts the frame before
    expect_kind[first + 13] = EXPECT_NEVER;
    set_fault(first + 14, FAULT_HIDE_AM,   4, 0, 0, EXPECT_NEVER);
    expect_kind[first + 15] = EXPECT_MAY;

    // Invalid headers in second blocks only: 40 lose block lock, 15 keep it
    set_fault(first + 18, FAULT_SYNC_LATE, 6, 20, 40, EXPECT_NEVER);
    for (int k = 19; k <= 21; k++)
      expect_kind[first + k] = EXPECT_MAY;
    set_fault(first + 23, FAULT_SYNC_LATE, 1, 20, 15, EXPECT_NEVER);
    expect_kind[first + 24] = EXPECT_MAY;

    // Wrong logical lane number, then wrong frame number, on two frames each
    expect_kind[first + 25] = EXPECT_MAY;
    set_fault(first + 26, FAULT_LANE_NUM,  2, 0, 4, EXPECT_NEVER);
    set_fault(first + 27, FAULT_LANE_NUM,  2, 0, 4, EXPECT_NEVER);
    expect_kind[first + 28] = EXPECT_MAY;
    set_fault(first + 31, FAULT_FRAME_NUM, 6, 0, 16'h0100, EXPECT_NEVER);
    set_fault(first + 32, FAULT_FRAME_NUM, 6, 0, 16'h0100, EXPECT_NEVER);
    expect_kind[first + 33] = EXPECT_MAY;

    // An AM straight after a CRC block loses AM lock, one idle block is enough
    expect_kind[first + 35] = EXPECT_MAY;
    set_fault(first + 36, FAULT_NO_IDLE,   6, 0, 0, EXPECT_NEVER);
    expect_kind[first + 37] = EXPECT_MAY;
    set_fault(first + 39, FAULT_ONE_IDLE,  0, 0, 0, EXPECT_MUST);

    // CRC errors on one lane at the last data block, in the CRC field and at the first block
    set_fault(first + 40, FAULT_CRC,       0, 128, 0, EXPECT_MUST);
    set_fault(first + 41, FAULT_CRC,       0, 129, 0, EXPECT_MUST);
    set_fault(first + 42, FAULT_CRC,       0, 1,   0, EXPECT_MUST);

    // A CRC block between frames also loses AM lock
    set_fault(first + 44, FAULT_GAP_CRC,   6, 0, 0, EXPECT_MAY);
    expect_kind[first + 45] = EXPECT_MAY;

    // A data block with a control header cuts lane 4's frame after ten
    // words, while the tile still works on the frame before. AM lock returns
    // at the next AM, with the cut frame's start still recorded, and the
    // next frame must be delivered.
    expect_kind[first + 46] = EXPECT_MAY;
    set_fault(first + 47, FAULT_CTRL_SYNC, 4, 21, 0, EXPECT_NEVER);
    start_traffic(50, first);

    wait_block(4, first + 14, 4);
    watch_lanes(am_time[first + 14][4] + 250.0, seen_high, seen_low, last);
    if (seen_low[4] || !seen_low[12])
      fail($sformatf("after lane 4 sent an unrecognised AM, block lock was %s and AM lock was %s",
                     seen_low[4] ? "lost" : "kept", seen_low[12] ? "lost" : "kept"));

    wait_block(6, first + 18, 20);
    watch_lanes($realtime + 500.0, seen_high, seen_low, last);
    if (!seen_low[6] || !seen_low[14])
      fail($sformatf("40 invalid headers in second blocks of lane 6: block lock %s, AM lock %s",
                     seen_low[6] ? "lost" : "kept", seen_low[14] ? "lost" : "kept"));
    wait_block(1, first + 23, 20);
    watch_lanes($realtime + 250.0, seen_high, seen_low, last);
    if (seen_low[1] || !seen_low[9])
      fail($sformatf("15 invalid headers in second blocks of lane 1: block lock %s, AM lock %s",
                     seen_low[1] ? "lost" : "kept", seen_low[9] ? "lost" : "kept"));

    wait_block(2, first + 27, 4);
    expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS aligned bit while lane 2 carries lane number 6");
    wait_block(6, first + 32, 4);
    expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS aligned bit while lane 6 carries another frame number");

    wait_block(6, first + 36, 4);
    watch_lanes($realtime + 200.0, seen_high, seen_low, last);
    if (seen_low[6] || !seen_low[14])
      fail($sformatf("after an AM straight after a CRC block on lane 6, block lock was %s and AM lock was %s",
                     seen_low[6] ? "lost" : "kept", seen_low[14] ? "lost" : "kept"));

    wait_block(4, first + 47, 21);
    watch_lanes($realtime + 150.0, seen_high, seen_low, last);
    if (seen_low[4] || !seen_low[12])
      fail($sformatf("after a data block with a control header on lane 4, block lock was %s and AM lock was %s",
                     seen_low[4] ? "lost" : "kept", seen_low[12] ? "lost" : "kept"));
    drain();
    check_delivery();
    check_counters(0, -1, 5);

    // An align on the cut frame before its lane's flagged marker arrives
    // adds one exit
    read_ok(REG_ALIGN_LOSSES, losses);
    if (losses < 32'd10 || losses > 32'd11)
      fail($sformatf("ALIGN_LOSSES is %0d, expected 10 or 11", losses));
    expect_register(REG_LANE_STATUS, 32'hFF_FFFF, 32'h00_FFFF, "LANE_STATUS after the errors");
  endtask

  task automatic run_map();
    int          first;
    int          count;
    int          committed [20];
    real         longest;
    logic [31:0] data;
    bit          error;
    start_traffic(10, first);

    // Staging byte strobes, unmapped and read-only addresses
    write_ok(REG_MAP_STAGE + 12'h3C, 32'hAAAA_AAAA);
    apb_access(1'b1, REG_MAP_STAGE + 12'h3C, 32'h5555_5555, 4'b0101, data, error);
    expect_register(REG_MAP_STAGE + 12'h3C, 32'hFFFF_FFFF, 32'hAA55_AA55, "MAP_STAGE15 after a byte-strobe write");
    apb_read(12'h100, data, error);
    if (!error)
      fail("read of unmapped address 0x100 ends without pslverr");
    apb_write(REG_ID, 32'h0, error);
    if (!error)
      fail("write to read-only ID ends without pslverr");

    // Commits spread over the frames in flight, all to one staged entry
    while (am_count[first + 1] < LANES)
      @(posedge core_clk);
    count = 0;
    for (int g = 0; g < GROUPS && count < 20; g++) begin
      if (map_index_mem[GROUPS + g] == 4'd0) begin
        committed[count] = g;
        count++;
      end
    end
    stage_entry(map_entry(1, committed[0]));
    longest = 0.0;
    for (int j = 0; j < count; j++) begin
      grp_new[committed[j]] = 1;
      write_ok(REG_MAP_COMMIT, 32'(committed[j]));
      grp_new_from[committed[j]] = $realtime;
      if (apb_end_time - apb_start_time > longest)
        longest = apb_end_time - apb_start_time;
    end
    $display("NOTE %0d commits during traffic, longest %0.1f ns", count, longest);
    if (longest > frame_period + 20.0 * apb_period)
      fail($sformatf("a commit during traffic took %0.1f ns, more than one frame", longest));
    drain();
    check_delivery();
    check_counters(0, 0, 0);
    for (int j = 0; j < count; j++)
      if (grp_first_new[committed[j]] > strobe_last)
        fail($sformatf("group %0d never used its new map entry", committed[j]));

    // Core-domain accesses back to back on a fast APB clock, each with its own value
    apb_period = apb_load_period;
    for (int j = 0; j < 6 && j < count; j++) begin
      write_ok(REG_MAP_COMMIT, 32'(committed[j]));
      expect_register(REG_MAP_COMMIT, 32'hFF, 32'(committed[j]), "MAP_COMMIT read straight after its write");
      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL between commits");
      expect_register(REG_LANE_STATUS, 32'hFF_FFFF, 32'h00_FFFF, "LANE_STATUS between commits");
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID between commits");
    end
    apb_period = 10.0;

    // Core-domain reads on an APB clock four times the core clock's rate,
    // where an acknowledge that skipped a synchronizer flop would end the
    // access early. Each read starts after the last handshake has returned
    // to zero, so its request rises straight away, and at another phase of
    // the core clock.
    wait_ns(30.0);
    apb_period = 0.25;
    for (int j = 0; j < 8; j++) begin
      wait_ns(10.0 + 0.25 * j);
      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL on a 0.25 ns APB clock");
      wait_ns(10.0);
      expect_register(REG_LANE_STATUS, 32'hFF_FFFF, 32'h00_FFFF, "LANE_STATUS on a 0.25 ns APB clock");
    end
    wait_ns(2.0);
    apb_period = 10.0;
  endtask

  task automatic run_backpressure();
    int first;
    start_traffic(6, first);
    drain();
    check_delivery();
    check_counters(0, 0, 0);
  endtask

  // Strobes placed against the window measured from STROBE_MARGIN and FILL_CYCLES
  task automatic run_strobe();
    int          first;
    int          count;
    int          seq;
    int          kind;
    int          outcome;
    logic [31:0] margin;
    logic [31:0] fill;
    logic [31:0] delivered_count;
    real         full1;
    real         late_edge;
    real         when;
    real         offset;
    int          dropped_expected;
    bit          listed;
    count            = int'(strobe_plan[0][7:0]);
    dropped_expected = int'(strobe_plan[0][15:8]);
    first = first_unsent() + 1;
    strobe_first = first;
    strobe_last  = first + count - 1;
    last_frame   = strobe_last + 1;
    enable_at(first, 30.0);

    // Window middle for the first two frames, then measure on the second
    for (int i = 0; i < 2; i++) begin
      while (am_count[first + i] < LANES)
        @(posedge core_clk);
      wait_until(strobe_time(first + i));
      strobed[first + i] = 1'b1;
      pulse_strobe();
    end
    core_cycles(4);
    read_ok(REG_DELIVERED, delivered_count);
    if (delivered_count != 32'd2)
      fail($sformatf("%0d of the two strobes in the estimated window started an unload", delivered_count));
    read_ok(REG_MARGIN, margin);
    read_ok(REG_FILL_CYCLES, fill);
    full1     = last_strobe_time - margin[15:0] * core_period;
    late_edge = 2.0 * frame_period - (fill[15:0] - 1) * core_period - 262.0 * core_period;
    $display("NOTE bank full %0.1f ns after the latest AM, window %0.1f ns, fill %0d cycles",
             full1 - am_last[first + 1], late_edge, fill[15:0]);
    if (full1 - am_last[first + 1] < FULL_AFTER_AM - 20.0 || full1 - am_last[first + 1] > FULL_AFTER_AM + 20.0)
      fail($sformatf("bank full %0.1f ns after the start of the latest AM word, about %0.0f ns expected",
                     full1 - am_last[first + 1], FULL_AFTER_AM));
    if (late_edge < 2.0 * frame_period - WINDOW_LOSS - 12.0 || late_edge > 2.0 * frame_period - WINDOW_LOSS + 12.0)
      fail($sformatf("strobe window of %0.1f ns, about %0.1f ns expected at a %0.1f ns frame period",
                     late_edge, 2.0 * frame_period - WINDOW_LOSS, frame_period));

    for (int i = 2; i < count; i++) begin
      seq  = first + i;
      kind = int'(strobe_plan[1 + i][11:8]);
      case (kind)
        1:       offset = 5.0 * core_period;
        2:       offset = late_edge - 5.0 * core_period;
        3:       offset = -10.0;
        4:       offset = late_edge + 10.0;
        default: offset = late_edge / 2.0;
      endcase
      // The strobe is sampled one edge after it is driven
      when = full1 + (i - 1) * frame_period + offset - core_period;
      wait_until(when - core_period);
      strobed[seq] = 1'b1;
      pulse_strobe();
      if (kind == 1) begin
        read_ok(REG_MARGIN, margin);
        if (margin[15:0] > 16'd8)
          fail($sformatf("STROBE_MARGIN %0d at the early edge, expected about 5", margin[15:0]));
      end
    end
    for (int i = 0; i < count; i++) begin
      outcome = int'(strobe_plan[1 + i][7:0]);
      if (outcome != 0)
        expect_kind[first + outcome - 1] = EXPECT_MUST;
    end
    for (int i = 0; i < count; i++) begin
      listed = 1'b0;
      for (int j = 0; j < count; j++)
        listed |= int'(strobe_plan[1 + j][7:0]) == i + 1;
      if (!listed)
        expect_kind[first + i] = EXPECT_NEVER;
    end
    strobes_done = 1'b1;
    drain();
    check_delivery();
    check_counters(dropped_expected, 0, 0);
  endtask

  // Core reset pulse at an offset into a core-domain write, then the first access after it
  task automatic reset_around_write(logic [11:0] address, logic [31:0] data, real offset, real width);
    bit          error;
    real         reset_time;
    real         start_time;
    real         end_time;
    logic [31:0] value;
    int          tries;
    int          count;
    reset_time = 0.0;
    fork
      begin
        apb_write(address, data, error);
        start_time = apb_start_time;
        end_time   = apb_end_time;
      end
      begin
        // Offsets count from the edge that starts the setup phase
        count = apb_started;
        wait (apb_started != count);
        wait_until(apb_start_time + offset);
        reset_time = $realtime;
        core_rst_n = 1'b0;
        wait_ns(width);
        core_rst_n = 1'b1;
      end
    join
    // The APB side learns of a core reset through its synchronizer, so only an
    // access ending more than three APB cycles after the fall must report it
    if (!error && end_time - reset_time > 3.0 * apb_period)
      fail($sformatf("access to %h met a core reset at %0.3f ns and ended %0.1f ns later without pslverr",
                     address, reset_time, end_time - reset_time));
    if (error && end_time < reset_time)
      fail($sformatf("access to %h ended with pslverr before the core reset", address));
    read_retry(address, value, tries);
    // A request raised before the reset may be taken once before it, never
    // after, and one that ended without error was cleared by the reset
    if (offset >= 2.0 * apb_period || (!error && end_time > reset_time)) begin
      if (address == REG_MAP_COMMIT && value[7:0] != 8'd0)
        fail($sformatf("MAP_COMMIT reads %0d after a core reset %0.1f ns into its commit: the commit was taken after the reset",
                       value[7:0], offset));
      if (address == REG_CTRL && value[0] != 1'b0)
        fail($sformatf("CTRL enable is set after a core reset %0.1f ns into its write: the write was taken after the reset",
                       offset));
    end
    $display("NOTE reset %0.1f ns wide at +%0.1f ns on %h: access %0.1f ns, pslverr %b, readback %h after %0d tries",
             width, reset_time - start_time, address, end_time - start_time, error, value, tries);
    strobes_since_reset   = 0;
    delivered_since_reset = 0;
  endtask

  task automatic run_reset_core();
    int          first;
    int          tries;
    logic [31:0] value;
    bit          error;
    int          groups [8];
    real         fractions [8];
    real         widths [8];
    real         commit_ns;
    int          transfers_before;
    start_traffic(3, first);

    // Cut the unload of the second frame
    while (!delivered[first])
      @(posedge core_clk);
    while (word_index < 100)
      @(posedge core_clk);
    quiet_from = $realtime - 10.0;
    quiet_to   = $realtime + 200.0;
    core_reset_pulse(20.0);
    apb_read(REG_CTRL, value, error);
    if (!error && value[0] != 1'b0)
      fail("CTRL enable is set after a core reset");
    read_retry(REG_LANE_STATUS, value, tries);
    if (value[15:0] != 16'hFFFF)
      fail($sformatf("block and AM lock not kept through a core reset: LANE_STATUS %h", value));
    read_retry(REG_DELIVERED, value, tries);
    if (value != 0)
      fail($sformatf("FRAMES_DELIVERED is %0d after a core reset", value));
    for (int seq = first + 1; seq < MAXF; seq++)
      if (expect_kind[seq] == EXPECT_MUST)
        expect_kind[seq] = EXPECT_MAY;
    wait (strobes_done);

    // Length of an undisturbed commit, to place the pulses within it
    groups = '{3, 77, 130, 201, 18, 250, 99, 164};
    grp_new[groups[0]] = 1;
    stage_entry(map_entry(1, groups[0]));
    write_ok(REG_MAP_COMMIT, 32'(groups[0]));
    commit_ns = apb_end_time - apb_start_time;
    $display("NOTE commit takes %0.1f ns", commit_ns);

    // Resets from the setup phase to just after the access, short and long
    fractions = '{0.05, 0.25, 0.4, 0.55, 0.7, 0.85, 0.95, 1.1};
    widths    = '{0.3, 2.0, 40.0, 0.3, 2.0, 0.3, 40.0, 2.0};
    for (int v = 0; v < 8; v++) begin
      grp_new[groups[v]] = 1;
      stage_entry(map_entry(1, groups[v]));
      reset_around_write(REG_MAP_COMMIT, 32'(groups[v]), fractions[v] * commit_ns, widths[v]);
      write_ok(REG_MAP_COMMIT, 32'(groups[v]));
      grp_new_from[groups[v]] = $realtime;
      expect_register(REG_MAP_COMMIT, 32'hFF, 32'(groups[v]), "MAP_COMMIT after a repeated commit");
    end
    reset_around_write(REG_CTRL, 32'h1, 0.4 * commit_ns, 0.3);
    reset_around_write(REG_CTRL, 32'h1, 0.7 * commit_ns, 40.0);

    // An access that starts while the core is in reset, and a strobe that is
    // already high when the reset ends, which is no event
    fork
      begin
        core_rst_n = 1'b0;
        wait_ns(200.0);
        core_rst_n = 1'b1;
      end
      begin
        wait_ns(50.0);
        apb_read(REG_STATUS, value, error);
        if (!error)
          fail("an access during a core reset ends without pslverr");
      end
      begin
        wait_ns(100.0);
        shot_strobe = 1'b1;
        wait_ns(140.0);
        shot_strobe = 1'b0;
      end
    join
    strobes_since_reset   = 0;
    delivered_since_reset = 0;
    read_retry(REG_MISSED, value, tries);
    if (value != 0)
      fail($sformatf("STROBES_MISSED is %0d after a strobe held high through the end of a core reset", value));

    // Traffic again with the committed groups
    start_traffic(4, first);
    drain();
    check_delivery();
    check_counters(0, 0, 0);

    // Cut an unload with tx_ready low, so the word on the port must be held
    // up to the fourth edge of the reset
    start_traffic(2, first);
    while (word_index < 40)
      @(posedge core_clk);
    ready_hold = 1'b1;
    core_cycles(3);
    if (tx_valid !== 1'b1)
      fail("tx_valid is low during an unload with tx_ready low");
    quiet_from = $realtime - 10.0;
    quiet_to   = $realtime + 200.0;
    core_reset_pulse(0.3);
    core_cycles(12);
    ready_hold = 1'b0;
    if (cut_frames != 2)
      fail($sformatf("%0d frames were cut by the two core resets during an unload, expected 2", cut_frames));

    // Test mode with scan_en low: the tile runs, and core_rst_n acts straight from its port
    wait_ns(200.3);
    scan_mode = 1'b1;
    core_cycles(4);
    expect_register(REG_LANE_STATUS, 32'hFF_FFFF, 32'h00_FFFF, "LANE_STATUS in test mode");
    start_traffic(3, first);
    while (!delivered[first])
      @(posedge core_clk);
    while (word_index < 60)
      @(posedge core_clk);
    quiet_from = $realtime - 10.0;
    quiet_to   = $realtime + 400.0;
    for (int seq = first + 1; seq < MAXF; seq++)
      if (expect_kind[seq] == EXPECT_MUST)
        expect_kind[seq] = EXPECT_MAY;
    fork
      core_reset_pulse(120.0);
      begin
        core_cycles(30);
        apb_read(REG_STATUS, value, error);
        if (!error)
          fail("an access during a core reset in test mode ends without pslverr");
      end
    join
    transfers_before = transfers;
    core_cycles(2);
    read_ok(REG_CTRL, value);
    if (value[0] != 1'b0)
      fail("CTRL enable is set after a core reset in test mode");
    wait (strobes_done);
    core_cycles(300);
    if (transfers != transfers_before)
      fail($sformatf("%0d words left the tile after a core reset in test mode", transfers - transfers_before));
    wait_ns(0.3);
    scan_mode = 1'b0;
    core_cycles(4);
    expect_register(REG_DELIVERED, 32'hFFFF_FFFF, 32'h0, "FRAMES_DELIVERED after a core reset in test mode");
    expect_register(REG_STATUS, 32'h1F, 32'h0, "STATUS after a core reset in test mode");
    expect_register(REG_MAP_COMMIT, 32'hFF, 32'h0, "MAP_COMMIT after a core reset in test mode");
    if (cut_frames != 3)
      fail($sformatf("%0d frames cut after a core reset in test mode during an unload, expected 3", cut_frames));
  endtask

  task automatic lane_reset(int lane, real width);
    logic [31:0] value;
    bit          error;
    #(0.3);
    lane_rst_n[lane] = 1'b0;
    wait_ns(width);
    lane_rst_n[lane] = 1'b1;
    apb_read(REG_LANE_STATUS, value, error);
    if (error)
      fail($sformatf("access in the first cycle after lane %0d reset ends with pslverr", lane));
    if (value[lane] !== 1'b0)
      fail($sformatf("lane %0d block lock still shown right after its reset: LANE_STATUS %h", lane, value));
  endtask

  // A lane reset with rx_valid low until the lane side has long left reset,
  // so the headers are counted from a known word. Header number bad (from 0)
  // is made invalid. Returns the time the first word was driven.
  task automatic reset_for_lock(int lane, int bad, output real first_time);
    rx_hold[lane] = 1'b1;
    @(posedge lane_clk[lane]);
    #(0.3);
    lane_rst_n[lane] = 1'b0;
    wait_ns(20.0);
    lane_rst_n[lane] = 1'b1;
    repeat (16)
      @(posedge lane_clk[lane]);
    #(0.3);
    header_count[lane] = 0;
    bad_header[lane]   = bad;
    rx_hold[lane]      = 1'b0;
    @(posedge lane_clk[lane]);
    #(0.1);
    first_time = first_word[lane];
  endtask

  // Block lock needs exactly 64 valid headers after a lane reset. An invalid
  // 64th header slips the offset, and the search must then pass all 65 other
  // offsets, at most two slips a word, before it can lock again.
  task automatic check_lock_count(int lane);
    logic [31:0] value;
    real         first_time;
    real         quiet_until;
    real         seen;
    real         late;
    logic [23:0] seen_high;
    logic [23:0] seen_low;
    logic [23:0] last;
    reset_for_lock(lane, 63, first_time);
    quiet_until = first_time + 90.0 * lane_period[lane];
    do begin
      read_ok(REG_LANE_STATUS, value);
      if (value[lane])
        fail($sformatf("lane %0d shows block lock %0.1f ns after its first word, with header 63 invalid",
                       lane, $realtime - first_time));
    end while (!value[lane] && $realtime < quiet_until);
    wait_lanes(24'h0000FF, $realtime + 3000.0, "after the search passed every offset");

    reset_for_lock(lane, 64, first_time);
    late = first_time + 32.0 * lane_period[lane] + 150.0;
    do
      read_ok(REG_LANE_STATUS, value);
    while (!value[lane] && $realtime < late);
    seen = $realtime - first_time;
    if (!value[lane])
      fail($sformatf("lane %0d shows no block lock %0.1f ns after its first word, with headers 0 to 63 valid",
                     lane, seen));
    $display("NOTE lane %0d block lock seen %0.1f ns after the first word, 64 headers take %0.1f ns",
             lane, seen, 32.0 * lane_period[lane]);
    watch_lanes($realtime + 300.0, seen_high, seen_low, last);
    if (seen_low[lane])
      fail($sformatf("lane %0d lost block lock after one invalid header in its first window", lane));
    bad_header[lane] = -1;
  endtask

  // Bounds on the delay from a lane's AM to the release of merge word 63,
  // from the frames whose release edge was read back. The delay lies above
  // low and at most at high.
  task automatic release_delay(int first, int last, int lane, bit checked, output real low, output real high);
    low  = -1.0e6;
    high = 1.0e6;
    for (int f = first; f < last; f++) begin
      if (!release_known[f] || (checked && !delivered[f]))
        continue;
      if (release_seen[f] - am_time[f][lane] - core_period > low)
        low = release_seen[f] - am_time[f][lane] - core_period;
      if (release_seen[f] - am_time[f][lane] < high)
        high = release_seen[f] - am_time[f][lane];
    end
  endtask

  // Release edge for a lane AM and a delay after it: the first core edge at
  // or after their sum
  function automatic real release_after(real am, real delay);
    return last_core_edge + $ceil((am + delay - last_core_edge) / core_period) * core_period;
  endfunction

  // Lane resets placed against the release of merge word 63, from three
  // cycles before it to two after. The release edge of a delivered frame is
  // read back from STROBE_MARGIN. That of a coming frame follows from the
  // lane's AM and a fixed delay, which the frames seen so far bound, and a
  // reset is placed only in a frame whose release edge those bounds fix. A
  // reset costs the lane its next frame as well.
  task automatic tail_resets();
    int          first;
    int          lane;
    int          seq;
    int          next;
    int          tries;
    int          met_before;
    int          met_at;
    int          cycles_low;
    int          cycles_high;
    int          try_frame  [TAIL_TRIES];
    real         width      [TAIL_TRIES];
    real         flush_edge [TAIL_TRIES];
    real         delay_low;
    real         delay_high;
    real         release_first;
    real         release_last;
    logic [31:0] margin;
    logic [31:0] losses_before;
    logic [31:0] losses_after;
    string       span;
    string       outcome;
    write_ok(REG_CTRL, 32'h0);
    pulse_strobe();
    core_cycles(400);
    read_ok(REG_ALIGN_LOSSES, losses_before);
    first = first_unsent() + 1;
    for (int f = first; f < first + TAIL_FRAMES; f++) begin
      expect_kind[f]   = EXPECT_MAY;
      release_known[f] = 1'b0;
    end
    start_traffic(TAIL_FRAMES, first);
    while (am_count[first] < LANES)
      @(posedge core_clk);
    lane = 0;
    for (int i = 1; i < LANES; i++)
      if (am_time[first][i] > am_time[first][lane])
        lane = i;

    tries = 0;
    seq   = first;
    while (tries < TAIL_TRIES && seq < first + TAIL_FRAMES - 2) begin
      while (am_count[seq] < LANES)
        @(posedge core_clk);
      release_delay(first, seq, lane, 1'b0, delay_low, delay_high);
      release_first = release_after(am_time[seq][lane], delay_low + 0.001);
      release_last  = release_after(am_time[seq][lane], delay_high);
      if (release_first == release_last) begin
        // The core-side flush rises at the third core edge after lane_rst_n falls
        wait_until(release_last + (TAIL_FIRST + tries - 3 + 0.37) * core_period);
        lane_rst_n[lane]  = 1'b0;
        flush_edge[tries] = last_core_edge + 3.0 * core_period;
        width[tries]      = 1.0 + (7 * tries) % 20;
        wait_ns(width[tries]);
        lane_rst_n[lane]  = 1'b1;
        try_frame[tries]  = seq;
        expect_kind[seq + 1] = EXPECT_NEVER;
        tries++;
        next = seq + 2;
      end else begin
        expect_kind[seq] = EXPECT_MUST;
        next = seq + 1;
      end

      // The margin is this frame's if its strobe started an unload
      wait (strobed[seq]);
      core_cycles(20);
      if (word_index != 0) begin
        read_ok(REG_MARGIN, margin);
        release_seen[seq]  = last_strobe_time - (margin[15:0] + RELEASE_TO_FULL) * core_period;
        release_known[seq] = 1'b1;
      end
      seq = next;
    end
    if (tries < TAIL_TRIES)
      fail($sformatf("only %0d of %0d lane resets could be placed against the release of merge word 63 in %0d frames",
                     tries, TAIL_TRIES, TAIL_FRAMES));
    expect_kind[seq] = EXPECT_MUST;
    strobe_last = seq;
    last_frame  = seq + 1;
    drain();
    check_delivery();
    check_counters(0, -1, 0);
    read_ok(REG_ALIGN_LOSSES, losses_after);
    if (losses_after - losses_before != 32'(tries))
      fail($sformatf("ALIGN_LOSSES rose by %0d over %0d lane resets, expected %0d",
                     losses_after - losses_before, tries, tries));

    // Each try is placed again from the frames delivered whole. A flush one
    // cycle before the release or in its cycle meets the tail.
    release_delay(first, seq, lane, 1'b1, delay_low, delay_high);
    if (delay_low >= delay_high)
      fail("the release edges of the delivered frames fit no fixed delay after the lane's AM");
    met_before = 0;
    met_at     = 0;
    for (int t = 0; t < tries; t++) begin
      seq = try_frame[t];
      release_first = release_seen[seq];
      release_last  = release_seen[seq];
      if (!release_known[seq] || !delivered[seq]) begin
        release_first = release_after(am_time[seq][lane], delay_low + 0.001);
        release_last  = release_after(am_time[seq][lane], delay_high);
      end
      cycles_low  = int'((flush_edge[t] - release_last) / core_period);
      cycles_high = int'((flush_edge[t] - release_first) / core_period);
      if (cycles_low != TAIL_FIRST + t || cycles_high != TAIL_FIRST + t)
        fail($sformatf("lane reset %0d flushed at %0d to %0d cycles from the release of merge word 63 of frame %0d, aimed at %0d",
                       t, cycles_low, cycles_high, seq, TAIL_FIRST + t));
      if (cycles_low == -1 && cycles_high == -1)
        met_before++;
      if (cycles_low == 0 && cycles_high == 0)
        met_at++;
      span = $sformatf("%0d", cycles_low);
      if (cycles_high != cycles_low)
        span = $sformatf("%0d to %0d", cycles_low, cycles_high);
      outcome = "not delivered";
      if (delivered[seq])
        outcome = "delivered";
      $display("NOTE frame %0d: lane %0d reset %0.0f ns wide, flush at %s cycles from the release of merge word 63, %s",
               seq, lane, width[t], span, outcome);
    end
    $display("NOTE %0d lane resets flushed one cycle before the release of merge word 63 and %0d in its cycle",
             met_before, met_at);
    if (met_before == 0 || met_at == 0)
      fail($sformatf("the lane resets missed the tail of the frame: %0d flushed one cycle before the release of merge word 63, %0d in its cycle",
                     met_before, met_at));
  endtask

  task automatic run_reset_lane();
    int          first;
    logic [23:0] seen_high;
    logic [23:0] seen_low;
    logic [23:0] last;
    first = first_unsent() + 1;
    expect_kind[first + 2] = EXPECT_NEVER;
    expect_kind[first + 3] = EXPECT_MAY;
    expect_kind[first + 4] = EXPECT_MAY;
    expect_kind[first + 6] = EXPECT_NEVER;
    expect_kind[first + 7] = EXPECT_MAY;
    expect_kind[first + 8] = EXPECT_MAY;
    expect_kind[first + 9] = EXPECT_MAY;
    expect_kind[first + 10] = EXPECT_NEVER;
    expect_kind[first + 11] = EXPECT_MAY;
    start_traffic(14, first);
    while (!(tx_seq[3] == first + 2 && tx_block[3] > 60))
      @(posedge core_clk);
    lane_reset(3, 20.0);
    while (!(tx_seq[6] == first + 6 && tx_block[6] > 90))
      @(posedge core_clk);
    lane_reset(6, 0.4);

    // A short reset just after the leading lane's AM, whose marker must not survive it
    wait_block(3, first + 10, 12);
    lane_reset(3, 0.4);
    drain();
    check_delivery();
    check_counters(0, 3, 0);
    tail_resets();

    // Lanes reset one after another and held, then idle blocks only
    for (int i = 0; i < LANES; i++) begin
      #(0.3);
      lane_rst_n[i] = 1'b0;
      wait_ns(40.0 + 7.3 * i);
    end
    wait_ns(100.0);
    watch_lanes($realtime + 300.0, seen_high, seen_low, last);
    if (seen_high[15:0] != 16'h0 || seen_low[23:16] != 8'h0)
      fail($sformatf("LANE_STATUS shows block lock %h, AM lock %h or no flush %h while every lane is in reset",
                     seen_high[7:0], seen_high[15:8], seen_low[23:16]));
    for (int i = 0; i < LANES; i++) begin
      lane_rst_n[i] = 1'b1;
      wait_ns(23.1);
    end
    wait_lanes(24'h0000FF, $realtime + 1500.0, "after every lane left reset with idle blocks only");
    expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS aligned bit with idle blocks only");
    check_lock_count(0);
  endtask

  // The first access after the reset starts either with its setup phase
  // driven as apb_presetn rises or in the cycle after the first edge
  task automatic apb_reset_during_commit(int group, int map_id, real offset, bit at_once);
    logic [511:0] entry;
    logic [31:0]  value;
    bit           error;
    real          rise_time;
    grp_new[group] = map_id;
    entry = map_entry(map_id, group);
    stage_entry(entry);
    fork
      begin
        apb_write(REG_MAP_COMMIT, 32'(group), error);
      end
      begin
        @(posedge apb_pclk);
        wait_ns(offset);
        apb_presetn = 1'b0;
        apb_abort   = 1'b1;
        wait_ns(24.3);
        apb_presetn = 1'b1;
        rise_time   = $realtime;
      end
    join
    apb_abort = 1'b0;
    if (at_once) begin
      apb_start_now = 1'b1;
      apb_read(REG_ID, value, error);
      if (error || value != ID_VALUE)
        fail($sformatf("ID read driven as apb_presetn rises gives %h, pslverr %b", value, error));
    end else begin
      apb_read(REG_CTRL, value, error);
      if (error || value[0] != 1'b1)
        fail($sformatf("CTRL read in the first cycle after an APB reset gives %h, pslverr %b", value, error));
    end
    $display("NOTE apb_presetn rose at %0.3f ns, first access set up at %0.3f ns and ended at %0.3f ns",
             rise_time, apb_start_time, apb_end_time);
    read_ok(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h after an APB reset", value));
    expect_register(REG_MAP_STAGE, 32'hFFFF_FFFF, entry[31:0], "MAP_STAGE0 after an APB reset");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL enable after an APB reset");
  endtask

  // An abandoned commit may land once, and a repeat would bring in the next staging
  task automatic run_reset_apb();
    int          first;
    logic [31:0] value;
    bit          error;
    start_traffic(8, first);
    while (am_count[first + 1] < LANES)
      @(posedge core_clk);
    apb_reset_during_commit(40, 1, 5.0, 1'b1);
    commit_group(41, 2);
    apb_reset_during_commit(120, 1, 32.0, 1'b0);
    commit_group(121, 2);
    drain();
    check_delivery();
    check_counters(0, 0, 0);

    // Test mode: apb_presetn acts straight from its port, and the core keeps its configuration
    wait_ns(0.3);
    scan_mode = 1'b1;
    write_ok(REG_MAP_STAGE, 32'h1234_5678);
    @(posedge apb_pclk);
    wait_ns(0.3 * apb_period);
    apb_presetn = 1'b0;
    wait_ns(24.3);
    apb_presetn   = 1'b1;
    apb_start_now = 1'b1;
    apb_read(REG_ID, value, error);
    if (error || value != ID_VALUE)
      fail($sformatf("ID read as apb_presetn rises in test mode gives %h, pslverr %b", value, error));
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL enable after an APB reset in test mode");
    expect_register(REG_MAP_STAGE, 32'hFFFF_FFFF, 32'h1234_5678, "MAP_STAGE0 after an APB reset in test mode");
    expect_register(REG_LANE_STATUS, 32'hFF_FFFF, 32'h00_FFFF, "LANE_STATUS after an APB reset in test mode");
    wait_ns(0.3);
    scan_mode = 1'b0;

    // Short APB resets late in a core-domain read, then a read of another
    // core register, which must return its own value
    for (int v = 0; v < 4; v++) begin
      fork
        apb_read(REG_CTRL, value, error);
        begin
          @(posedge apb_pclk);
          wait_ns(13.8 + 5.0 * v);
          apb_presetn = 1'b0;
          apb_abort   = 1'b1;
          wait_ns(0.4);
          apb_presetn = 1'b1;
        end
      join
      apb_abort = 1'b0;
      apb_read(REG_MAP_COMMIT, value, error);
      if (error || value[7:0] != 8'd121)
        fail($sformatf("MAP_COMMIT read after an APB reset in a CTRL read gives %h, pslverr %b, expected 79", value, error));
    end
    check_counters(0, 0, 0);
  endtask

  // Lane 5 leads by 100 ns, and the enables fall from before its AM to after the others
  task automatic run_align();
    int  first;
    int  seq;
    real lead_am;
    first = first_unsent() + 1;
    strobe_first = first;
    strobe_last  = first + 16;
    last_frame   = strobe_last + 1;
    strobes_done = 1'b0;
    strobe_run   = 1'b1;
    for (int j = 0; j < 8; j++) begin
      seq = first + 2 * j;
      while (am_count[seq] == 0)
        @(posedge core_clk);
      lead_am = am_time[seq][5];
      wait_until(lead_am - 60.0 + 45.0 * j);
      write_ok(REG_CTRL, 32'h1);
      enable_time = $realtime;
      wait_until(lead_am + 500.0);
      write_ok(REG_CTRL, 32'h0);
    end
    drain();
    check_delivery();
    $display("NOTE %0d frames delivered over 8 enables", frames_seen);
    if (frames_seen < 6)
      fail($sformatf("only %0d frames delivered over 8 enables", frames_seen));
    check_counters(-1, -1, 0);
    align_at_marker();
  endtask

  // Enables stepped by one core cycle a try, so that one align pulse falls
  // in the cycle in which lane 5 takes the marker of the next frame. Each
  // try aligns on frame m, the next frame must be delivered, and the enable
  // is cleared while the frame after is released. The APB clock runs at the
  // core clock's period, so an enable written one nanosecond later reaches
  // the core exactly one cycle later.
  task automatic align_at_marker();
    int    first;
    int    seq;
    int    lost_from;
    string outcome;
    first = first_unsent() + 1;
    pause_ns     = frame_period * $ceil(($realtime + 500.0 - frame_avail(first)) / frame_period);
    pause_frame  = first;
    skew_switch  = first;
    strobe_first = first;
    strobe_last  = first + 3 * ALIGN_TRIES - 1;
    last_frame   = strobe_last + 1;
    for (int t = 0; t < ALIGN_TRIES; t++) begin
      expect_kind[first + 3 * t]     = EXPECT_MAY;
      expect_kind[first + 3 * t + 1] = EXPECT_MUST;
      expect_kind[first + 3 * t + 2] = EXPECT_MAY;
    end
    strobes_done = 1'b0;
    strobe_run   = 1'b1;
    apb_period   = core_period;
    for (int t = 0; t < ALIGN_TRIES; t++) begin
      seq = first + 3 * t;
      while (am_count[seq] < LANES)
        @(posedge core_clk);
      wait_until(am_time[seq][5] + frame_period + ALIGN_FROM + t * core_period);
      write_ok(REG_CTRL, 32'h1);
      enable_time = $realtime;
      wait_until(am_time[seq][5] + 2.0 * frame_period + 250.0);
      write_ok(REG_CTRL, 32'h0);
    end
    apb_period = 10.0;
    drain();
    check_delivery();
    check_counters(-1, -1, 0);

    // Frame m is lost once lane 5's next marker is seen at the word 0
    // check, shortly before the align meets the marker's cycle, so the tries
    // must start before the first loss and go on well past it
    lost_from = ALIGN_TRIES;
    for (int t = 0; t < ALIGN_TRIES; t++) begin
      seq = first + 3 * t;
      outcome = "delivered";
      if (!delivered[seq])
        outcome = "not delivered";
      if (!delivered[seq] && lost_from == ALIGN_TRIES)
        lost_from = t;
      $display("NOTE frame %0d: enable written %0.0f ns after lane 5's AM of frame %0d, %s",
               seq, ALIGN_FROM + t * core_period, seq + 1, outcome);
    end
    if (lost_from == 0 || ALIGN_TRIES - lost_from < 3)
      fail($sformatf("the enables do not reach across lane 5's marker: the aligned frame is lost from try %0d of %0d",
                     lost_from, ALIGN_TRIES));
  endtask

  // The lanes stop `words` lane words before the end of frame seq and the
  // core clock stops. Every lane then sends the rest of seq, the next AM and
  // word 0 of seq + 1 into its elastic buffer, and the enable is written.
  // After the restart the core takes the enable at a fixed edge and aligns
  // to seq while the waiting entries are written one a cycle, so every lane
  // holds seq whole at an occupancy of 64, and each further word waiting
  // moves the write of word 0 of seq + 1 one cycle later against the read
  // of word 0 of seq. When seq is delivered, STROBE_MARGIN gives the release
  // edge of its word 0.
  task automatic collide_try(int words, output int seq, output bit margin_read, output int release_cycles);
    real         held_from;
    real         restart;
    int          started;
    logic [31:0] margin;
    logic [31:0] losses_before;
    logic [31:0] losses_after;
    write_ok(REG_CTRL, 32'h0);
    pulse_strobe();
    core_cycles(400);
    read_ok(REG_ALIGN_LOSSES, losses_before);

    // A delivered seq fills its bank only after the 64 reads from the
    // restart, later than the strobe window allows for a frame right behind
    // seq + 1, so none follows in the try
    seq = first_unsent() + 1;
    expect_kind[seq]     = EXPECT_MAY;
    expect_kind[seq + 1] = EXPECT_MUST;
    strobe_first = seq;
    strobe_last  = seq + 1;
    last_frame   = seq + 1;
    strobes_done = 1'b0;
    strobe_run   = 1'b1;

    // The block aligner keeps the last PHY word it took, so words + 3 PHY
    // words bring in the rest of seq, the CRC and idle blocks, the next AM
    // and word 0 of seq + 1, and the EB holds words + 2 entries
    hold_lanes(seq, 130 - 2 * words);
    held_from = $realtime;
    wait_ns(80.0);
    core_hold = 1'b1;
    wait_ns(2.0 * core_period);
    for (int i = 0; i < LANES; i++)
      rx_allow[i] = words + 3;
    for (int i = 0; i < LANES; i++)
      wait (rx_allow[i] == 0);
    wait_ns(20.0 * lane_period_max());

    // Enable while stopped, restart once the request waits at the core
    started = apb_started;
    fork
      write_ok(REG_CTRL, 32'h1);
      begin
        wait (apb_started != started);
        repeat (6)
          @(posedge apb_pclk);
        core_hold = 1'b0;
        @(posedge core_clk);
        restart     = $realtime;
        enable_time = restart;
      end
    join
    core_cycles(20);
    release_lanes(seq, held_from, words + 3);

    // Release edge of word 0 from the unload of seq
    margin_read    = 1'b0;
    release_cycles = 0;
    wait (strobed[seq]);
    core_cycles(20);
    if (word_index != 0) begin
      read_ok(REG_MARGIN, margin);
      release_cycles = int'((last_strobe_time - restart) / core_period) - int'(margin[15:0]) - RELEASE_TO_FULL - 4 * 63;
      margin_read    = 1'b1;
    end
    drain();

    // The frame is delivered whole or discarded with one exit
    read_ok(REG_ALIGN_LOSSES, losses_after);
    if (delivered[seq] && losses_after != losses_before)
      fail($sformatf("frame %0d with %0d words waiting was delivered, and ALIGN_LOSSES rose by %0d",
                     seq, words, losses_after - losses_before));
    if (!delivered[seq] && losses_after - losses_before != 32'd1)
      fail($sformatf("frame %0d with %0d words waiting was not delivered, and ALIGN_LOSSES rose by %0d, expected 1",
                     seq, words, losses_after - losses_before));
    expect_register(REG_STATUS, 32'h1F, 32'h1, $sformatf("STATUS after frame %0d", seq + 1));
  endtask

  // A frame read ahead of the write of the next frame's word 0 is delivered,
  // and one read in the cycle of that write or after it is discarded. The
  // read of word 0 comes one edge after its release (tile specification,
  // section 1.3) at a fixed edge from the restart, and word 0 of the next
  // frame is written RESTART_TO_ENTRY + words + 1 edges after the restart,
  // so the frames must be lost up to the try in which the two meet and
  // delivered from the next.
  task automatic run_collide();
    int    seq            [COLLIDE_TRIES];
    bit    margin_read    [COLLIDE_TRIES];
    int    release_cycles [COLLIDE_TRIES];
    int    first_delivered;
    int    release_first;
    int    meet;
    string outcome;
    for (int t = 0; t < COLLIDE_TRIES; t++)
      collide_try(COLLIDE_FIRST + t, seq[t], margin_read[t], release_cycles[t]);
    strobe_first = seq[0];
    check_delivery();
    check_counters(0, -1, 0);

    // Release edge of word 0, the same in every delivered try
    first_delivered = COLLIDE_TRIES;
    release_first   = 0;
    for (int t = 0; t < COLLIDE_TRIES; t++) begin
      outcome = "not delivered";
      if (delivered[seq[t]])
        outcome = $sformatf("delivered, word 0 released %0d cycles after the restart", release_cycles[t]);
      $display("NOTE frame %0d: %0d words of it waiting ahead of the next marker, %s",
               seq[t], COLLIDE_FIRST + t, outcome);
      if (delivered[seq[t]] && !margin_read[t])
        fail($sformatf("frame %0d was delivered but its strobe started no unload", seq[t]));
      if (delivered[seq[t]] && first_delivered == COLLIDE_TRIES) begin
        first_delivered = t;
        release_first   = release_cycles[t];
      end
      if (delivered[seq[t]] && release_cycles[t] != release_first)
        fail($sformatf("word 0 of frame %0d released %0d cycles after the restart, %0d in the first delivered try",
                       seq[t], release_cycles[t], release_first));
    end
    if (first_delivered == COLLIDE_TRIES) begin
      fail($sformatf("none of the %0d frames aligned with words waiting was delivered", COLLIDE_TRIES));
      return;
    end

    // The try whose read meets the write, and the outcome of each try
    meet = release_first - RESTART_TO_ENTRY - COLLIDE_FIRST;
    if (meet < 0 || meet >= COLLIDE_TRIES - 1) begin
      fail($sformatf("bench timing: word 0 released %0d cycles after the restart meets the next word 0 with %0d words waiting, outside %0d to %0d",
                     release_first, release_first - RESTART_TO_ENTRY, COLLIDE_FIRST, COLLIDE_FIRST + COLLIDE_TRIES - 2));
      return;
    end
    for (int t = 0; t < COLLIDE_TRIES; t++) begin
      if (t <= meet && delivered[seq[t]])
        fail($sformatf("frame %0d was delivered with %0d words waiting, although its read of word 0 came %s the write of word 0 of frame %0d",
                       seq[t], COLLIDE_FIRST + t, t == meet ? "in the cycle of" : "after", seq[t] + 1));
      if (t > meet && !delivered[seq[t]])
        fail($sformatf("frame %0d was not delivered with %0d words waiting, although its read of word 0 came %0d cycles ahead of the write of word 0 of frame %0d",
                       seq[t], COLLIDE_FIRST + t, t - meet, seq[t] + 1));
    end
    $display("NOTE the read of word 0 of frame %0d met the write of word 0 of frame %0d, with %0d words waiting",
             seq[meet], seq[meet] + 1, COLLIDE_FIRST + meet);
  endtask

  // ==============================================================
  // Main sequence
  // ==============================================================

  initial begin
    logic [31:0] value;
    logic [63:0] start;
    errors       = 0;
    finished     = 1'b0;
    config_done  = 1'b0;
    core_rst_n   = 1'b1;
    apb_presetn  = 1'b1;
    tx_ready     = 1'b0;
    shot_strobe  = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    apb_pstrb    = '0;
    apb_pprot    = '0;
    apb_abort    = 1'b0;
    apb_start_now = 1'b0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    core_hold    = 1'b0;
    scan_in      = '0;
    strobe_run   = 1'b0;
    hold_seq     = 0;
    hold_block   = 0;
    strobes_done = 1'b0;
    strobe_first = 0;
    strobe_last  = -1;
    strobes_since_reset   = 0;
    delivered_since_reset = 0;
    last_strobe_time      = 0.0;
    enable_time           = 0.0;
    quiet_from   = -1.0;
    quiet_to     = -1.0;
    last_core_edge = 0.0;
    monitor_on   = 1'b0;
    reset_window     = 1'b0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    frame_cut        = 1'b0;
    hold_pending = 1'b0;
    hold_value   = '0;
    word_index   = 0;
    last_seq     = -1;
    frames_seen  = 0;
    cut_frames   = 0;
    transfers    = 0;
    last_transfer = 0.0;
    stall_left   = 0;
    ready_hold   = 1'b0;
    apb_start_time = 0.0;
    apb_end_time   = -100.0;
    apb_drive      = 0.0;
    apb_started    = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_rst_n[i] = 1'b1;
      scrambler[i]  = '1;
      tx_block[i]   = -1;
      tx_seq[i]     = 0;
      next_seq[i]   = 0;
      idle_count[i] = 2;
      tx_crc[i]     = '0;
      word_count[i] = 0;
      sync_burst[i] = 0;
      sync_late[i]  = 0;
      rx_hold[i]    = 1'b0;
      rx_allow[i]   = 0;
      hold_armed[i] = 1'b0;
      header_count[i] = 0;
      bad_header[i] = -1;
      first_word[i] = 0.0;
    end
    for (int seq = 0; seq < MAXF; seq++) begin
      am_count[seq]    = 0;
      am_first[seq]    = 0.0;
      am_last[seq]     = 0.0;
      fault_kind[seq]  = FAULT_NONE;
      fault_lane[seq]  = -1;
      fault_block[seq] = -1;
      fault_count[seq] = 0;
      blank[seq]       = 1'b0;
      expect_kind[seq] = EXPECT_UNSET;
      delivered[seq]   = 1'b0;
      strobed[seq]     = 1'b0;
      frame_held[seq]  = 1'b0;
      held_ns[seq]     = 0.0;
      for (int i = 0; i < LANES; i++)
        am_time[seq][i] = 0.0;
    end

    payload_bits = 64;
    $readmemh("tests/cases/frames.hex", frames_mem);
    $readmemh("tests/cases/map_entries.hex", map_mem);
    $readmemh("tests/cases/map_index.hex", map_index_mem);
    $readmemh("tests/cases/expected.hex", expected_mem);
    $readmemh("tests/cases/check_frame.hex", check_frame);
    $readmemh("tests/cases/check_lane.hex", check_lane);
    $readmemh("tests/cases/strobe_plan.hex", strobe_plan);
    configure();
    for (int i = 0; i < LANES; i++) begin
      start = random64();
      scrambler[i] = start[57:0];
    end
    self_check();
    config_done = 1'b1;
    $display("RUN %s: core %0.3f ns, lanes %0.4f ns, frame period %0.2f ns", test_name, core_period,
             lane_period[0], frame_period);

    fork
      begin
        wait_ns(watchdog_ns);
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    // Resets asserted after time zero, released apart and off the clock edges
    wait_ns(2.1);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    for (int i = 0; i < LANES; i++)
      lane_rst_n[i] = 1'b0;
    wait_ns(10.2);
    @(posedge core_clk);
    monitor_on = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      wait_ns(1.1);
      lane_rst_n[i] = 1'b1;
    end
    wait_ns(20.3);
    apb_presetn = 1'b1;
    wait_ns(4.7);
    core_rst_n = 1'b1;
    core_cycles(8);
    repeat (4)
      @(posedge apb_pclk);

    read_ok(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h", value));
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL after reset");

    // Idle blocks only until the first frame: block lock without AM lock
    do begin
      read_ok(REG_LANE_STATUS, value);
      if (value[15:8] != 8'h00)
        fail($sformatf("LANE_STATUS shows AM lock %h before any AM was sent", value[15:8]));
    end while (value[23:0] != 24'h0000FF && value[15:8] == 8'h00 && $realtime < frame_start - 60.0);
    if (value[23:0] != 24'h0000FF)
      fail($sformatf("LANE_STATUS reads %h with idle blocks only on every lane, expected 0000ff", value[23:0]));
    load_map(0);
    apb_period = 10.0;
    $display("NOTE %0.3f ns: map loaded", $realtime);

    case (test_name)
      "workload":     run_workload();
      "throughput":   run_throughput();
      "skew":         run_skew();
      "ppm":          run_ppm();
      "errors":       run_errors();
      "map": begin
        run_map();
        run_collide();
      end
      "backpressure": run_backpressure();
      "strobe":       run_strobe();
      "reset_core":   run_reset_core();
      "reset_lane":   run_reset_lane();
      "reset_apb":    run_reset_apb();
      "align":        run_align();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
