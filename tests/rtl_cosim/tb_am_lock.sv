// ------------------------------------------------------------------
// tb_am_lock.sv : AM lock RTL against its netlist cells
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tb_am_lock;
  import bas_lane_pkg::*;

  parameter int CYCLES      = 100000;
  parameter int SCAN_INPUTS = 1;
  parameter int SEED        = 1;

  localparam int LANE_PERIOD = 5120;
  localparam int DRIVE_DELAY = 100;

  logic clk = 1'b0;
  int   seed = SEED;

  always #(LANE_PERIOD / 2) clk = ~clk;

  // ================================================================
  // Both designs
  // ================================================================

  logic                    rst_n       = 1'b0;
  logic [131:0]            block       = '0;
  logic                    block_valid = 1'b0;
  logic                    lock        = 1'b0;
  logic [SCAN_INPUTS+31:0] scan_random = '0;

  logic [127:0] rtl_word;
  logic         rtl_start;
  logic         rtl_last;
  logic         rtl_loss;
  logic [31:0]  rtl_crc;
  logic         rtl_valid;
  logic         rtl_lock;
  logic [127:0] netlist_word;
  logic         netlist_start;
  logic         netlist_last;
  logic         netlist_loss;
  logic [31:0]  netlist_crc;
  logic         netlist_valid;
  logic         netlist_lock;

  pcs_am_lock u_rtl (
    .clk           (clk),
    .rst_n         (rst_n),
    .block         (block),
    .block_valid   (block_valid),
    .lock          (lock),
    .entry_word_q  (rtl_word),
    .entry_start_q (rtl_start),
    .entry_last_q  (rtl_last),
    .entry_loss_q  (rtl_loss),
    .entry_crc_q   (rtl_crc),
    .entry_valid_q (rtl_valid),
    .am_lock_q     (rtl_lock)
  );

  pcs_am_lock_netlist u_netlist (
    .clk           (clk),
    .rst_n         (rst_n),
    .block         (block),
    .block_valid   (block_valid),
    .lock          (lock),
    .entry_word_q  (netlist_word),
    .entry_start_q (netlist_start),
    .entry_last_q  (netlist_last),
    .entry_loss_q  (netlist_loss),
    .entry_crc_q   (netlist_crc),
    .entry_valid_q (netlist_valid),
    .am_lock_q     (netlist_lock),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_si       (scan_random[SCAN_INPUTS-1:0])
  );

  initial begin
    if ($bits(u_netlist.block) != 132 || $bits(u_netlist.entry_word_q) != 128 || $bits(u_netlist.entry_crc_q) != 32) begin
      $display("RESULT FAIL: netlist ports of %0d, %0d and %0d bits",
               $bits(u_netlist.block), $bits(u_netlist.entry_word_q), $bits(u_netlist.entry_crc_q));
      $finish;
    end
  end

  // ================================================================
  // Block stream
  // ================================================================

  // Blocks are {payload, header}, two to a PHY word, first block low
  logic [65:0] stream [$];
  logic [15:0] frame_number = 16'h0;
  logic [2:0]  lane_number  = 3'd5;
  int          faults       = 0;

  function automatic logic [63:0] random_payload();
    return {$random(seed), $random(seed)};
  endfunction

  function automatic logic [65:0] idle_block();
    return {56'd0, TYPE_IDLE, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] am_block();
    return {AM_PATTERN, frame_number, 5'd0, lane_number, TYPE_AM, SYNC_CONTROL};
  endfunction

  // One frame and the idle blocks after it, with a fault in about one in
  // nine. Every fault but the long idle gap must end AM lock or keep a
  // marker from being taken (Ravellin-BAS interface specification,
  // section 3.3).
  task automatic add_frame();
    logic [65:0] frame [FRAME_BLOCKS + 2];
    logic [65:0] changed;
    int          fault;
    int          position;
    int          idles;

    frame[0] = am_block();
    for (int i = 1; i <= FRAME_BLOCKS; i++) begin
      frame[i] = {random_payload(), SYNC_DATA};
    end
    frame[FRAME_BLOCKS + 1] = {$random(seed), 24'd0, TYPE_CRC, SYNC_CONTROL};
    idles = ($unsigned($random(seed)) % 4 == 0) ? 1 : 2 + $unsigned($random(seed)) % 5;
    fault = ($unsigned($random(seed)) % 8 == 0) ? 1 + $unsigned($random(seed)) % 9 : 0;
    position = 1 + $unsigned($random(seed)) % FRAME_BLOCKS;

    // Faults: data block as idle, bad data header, data for CRC, CRC with
    // a set zero field, no idle after CRC, wrong AM pattern, AM with a set
    // zero field, unknown control block after CRC, long idle gap
    changed = frame[position];
    case (fault)
      1: frame[position] = idle_block();
      2: begin
        changed[1:0] = ($random(seed) & 1) ? 2'b00 : 2'b11;
        frame[position] = changed;
      end
      3: frame[FRAME_BLOCKS + 1] = {random_payload(), SYNC_DATA};
      4: frame[FRAME_BLOCKS + 1] = frame[FRAME_BLOCKS + 1] | (66'd1 << 10);
      5: idles = 0;
      6: frame[0] = frame[0] ^ (66'd1 << 34);
      7: frame[0] = frame[0] | (66'd1 << 16);
      9: idles = 20 + $unsigned($random(seed)) % 80;
      default: ;
    endcase
    if (fault != 0 && fault != 9) begin
      faults++;
    end

    for (int i = 0; i < FRAME_BLOCKS + 2; i++) begin
      stream.push_back(frame[i]);
    end
    if (fault == 8) begin
      stream.push_back({random_payload(), SYNC_CONTROL});
    end
    for (int i = 0; i < idles; i++) begin
      stream.push_back(idle_block());
    end
    frame_number++;
    if ($unsigned($random(seed)) % 64 == 0) begin
      lane_number = $random(seed);
    end
  endtask

  // ================================================================
  // PHY words, lock and reset
  // ================================================================

  // Words with block_valid low carry random data and do not advance the
  // stream. Block lock drops now and then for up to 40 cycles, and the
  // blocks go on meanwhile, as they do from the descrambler.
  int lock_low  = 0;
  int reset_low = 0;
  int lock_drops = 0;
  int resets     = 0;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    for (int i = 0; i < SCAN_INPUTS; i += 32) begin
      scan_random[i +: 32] <= $random(seed);
    end

    if (reset_low > 0) begin
      reset_low--;
    end else if ($unsigned($random(seed)) % 25000 == 0) begin
      reset_low = 1 + $unsigned($random(seed)) % 4;
      resets++;
    end
    rst_n <= reset_low == 0;

    if (lock_low > 0) begin
      lock_low--;
    end else if ($unsigned($random(seed)) % 8000 == 0) begin
      lock_low = 1 + $unsigned($random(seed)) % 40;
      lock_drops++;
    end
    lock <= lock_low == 0;

    if ($unsigned($random(seed)) % 10 == 0) begin
      block_valid <= 1'b0;
      for (int i = 0; i < 132; i += 32) begin
        block[i +: 32] <= $random(seed);
      end
    end else begin
      while (stream.size() < 2) begin
        add_frame();
      end
      block_valid <= 1'b1;
      block       <= {stream[1], stream[0]};
      void'(stream.pop_front());
      void'(stream.pop_front());
    end
  end

  // ================================================================
  // Output compare
  // ================================================================

  // An unknown RTL bit matches any netlist value
  function automatic bit differ(input logic [127:0] expected, input logic [127:0] actual);
    if (expected === actual) begin
      return 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      if (expected[i] !== 1'bx && expected[i] !== 1'bz && expected[i] !== actual[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  bit checking      = 1'b0;
  int cycles        = 0;
  int compares      = 0;
  int mismatches    = 0;
  int locked_cycles = 0;
  int markers       = 0;
  int loss_markers  = 0;
  int words         = 0;
  int crc_entries   = 0;

  task automatic report(input string port, input logic [127:0] expected, input logic [127:0] actual);
    mismatches++;
    if (mismatches <= 10) begin
      $display("MISMATCH %0t ps cycle %0d %s RTL %h netlist %h", $time, cycles, port, expected, actual);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      compares += 7;
      if (differ(rtl_word, netlist_word)) report("entry_word_q", rtl_word, netlist_word);
      if (differ(128'(rtl_start), 128'(netlist_start))) report("entry_start_q", 128'(rtl_start), 128'(netlist_start));
      if (differ(128'(rtl_last), 128'(netlist_last))) report("entry_last_q", 128'(rtl_last), 128'(netlist_last));
      if (differ(128'(rtl_loss), 128'(netlist_loss))) report("entry_loss_q", 128'(rtl_loss), 128'(netlist_loss));
      if (differ(128'(rtl_crc), 128'(netlist_crc))) report("entry_crc_q", 128'(rtl_crc), 128'(netlist_crc));
      if (differ(128'(rtl_valid), 128'(netlist_valid))) report("entry_valid_q", 128'(rtl_valid), 128'(netlist_valid));
      if (differ(128'(rtl_lock), 128'(netlist_lock))) report("am_lock_q", 128'(rtl_lock), 128'(netlist_lock));
      if (rtl_lock === 1'b1) begin
        locked_cycles++;
      end
      if (rtl_valid === 1'b1) begin
        if (rtl_start === 1'b1) begin
          markers++;
          if (rtl_loss === 1'b1) begin
            loss_markers++;
          end
        end else if (rtl_last === 1'b1) begin
          crc_entries++;
        end else begin
          words++;
        end
      end
    end
  end

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    repeat (4) @(posedge clk);
    lock <= 1'b1;
    @(negedge clk);
    checking = 1'b1;
    wait (cycles == CYCLES);
    @(posedge clk);
    checking = 1'b0;

    $display("pcs_am_lock: cycles %0d, compares %0d of %0d planned, mismatches %0d",
             cycles, compares, 7 * CYCLES, mismatches);
    $display("pcs_am_lock: locked %0d cycles (%0d%%), %0d markers, %0d of them after a cut frame, %0d words, %0d words 63 with their CRC",
             locked_cycles, 100 * locked_cycles / cycles, markers, loss_markers, words, crc_entries);
    $display("pcs_am_lock: %0d frames with a fault, %0d block lock drops, %0d resets", faults, lock_drops, resets);
    if (mismatches != 0) begin
      $display("RESULT FAIL: %0d mismatches", mismatches);
    end else if (compares < 7 * CYCLES) begin
      $display("RESULT FAIL: %0d compares, %0d planned", compares, 7 * CYCLES);
    end else if (2 * locked_cycles < cycles || crc_entries < 100) begin
      $display("RESULT FAIL: the stream was locked for too few cycles or frames");
    end else if (loss_markers == 0) begin
      $display("RESULT FAIL: no marker carried the loss flag of a cut frame");
    end else begin
      $display("RESULT PASS");
    end
    $finish;
  end

endmodule
