// ------------------------------------------------------------------
// tb_eb_fifo.sv : Elastic buffer RTL against its netlist cells
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tb_eb_fifo;
  import bas_lane_pkg::*;

  parameter int DEPTH       = 10;
  parameter int CYCLES      = 100000;
  parameter int SCAN_INPUTS = 1;
  parameter int SEED        = 1;

  localparam int WIDTH         = ENTRY_WIDTH;
  localparam int CORE_PERIOD   = 1000;
  localparam int EDGE_CLEARING = 150;
  localparam int DRIVE_DELAY   = 100;

  // ================================================================
  // Clocks
  // ================================================================

  logic core_free = 1'b0;
  logic core_run  = 1'b1;
  logic lane_clk  = 1'b0;
  wire  core_clk  = core_free & core_run;
  int   seed      = SEED;

  always #(CORE_PERIOD / 2) core_free = ~core_free;

  // The lane period wanders between 4.9 ns and 5.4 ns. Its rising edges
  // are kept clear of the core's, because a pointer that changes within
  // the flops' 20 ps output delay of the other clock's edge would be
  // captured a cycle apart by the RTL and by the netlist.
  initial begin
    longint next_edge;
    longint phase;
    #(CORE_PERIOD * 3 / 10);
    forever begin
      lane_clk  = 1'b1;
      next_edge = $time + 4900 + $unsigned($random(seed)) % 501;
      phase     = (next_edge - CORE_PERIOD / 2) % CORE_PERIOD;
      if (phase < EDGE_CLEARING) begin
        next_edge += EDGE_CLEARING - phase;
      end else if (phase > CORE_PERIOD - EDGE_CLEARING) begin
        next_edge += CORE_PERIOD - phase + EDGE_CLEARING;
      end
      #((next_edge - $time) / 2) lane_clk = 1'b0;
      #(next_edge - $time);
    end
  end

  // ================================================================
  // Both designs
  // ================================================================

  logic                   lane_rst_n = 1'b0;
  logic                   core_flush = 1'b1;
  logic [WIDTH-2:0]       wr_data    = '0;
  logic                   wr_loss    = 1'b0;
  logic                   wr_valid   = 1'b0;
  logic [SCAN_INPUTS+31:0] scan_random = '0;
  logic [WIDTH-1:0]       rtl_data;
  logic                   rtl_valid;
  logic [WIDTH-1:0]       netlist_data;
  logic                   netlist_valid;

  eb_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_rtl (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .wr_data    (wr_data),
    .wr_loss    (wr_loss),
    .wr_valid   (wr_valid),
    .core_clk   (core_clk),
    .core_flush (core_flush),
    .rd_data_q  (rtl_data),
    .rd_valid_q (rtl_valid),
    .scan_en    (1'b0)
  );

  eb_fifo_netlist u_netlist (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .wr_data    (wr_data),
    .wr_loss    (wr_loss),
    .wr_valid   (wr_valid),
    .core_clk   (core_clk),
    .core_flush (core_flush),
    .rd_data_q  (netlist_data),
    .rd_valid_q (netlist_valid),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_si    (scan_random[SCAN_INPUTS-1:0])
  );

  initial begin
    if ($bits(u_netlist.wr_data) != $bits(wr_data) || $bits(u_netlist.rd_data_q) != $bits(rtl_data)) begin
      $display("RESULT FAIL: netlist ports of %0d and %0d bits, RTL ports of %0d and %0d",
               $bits(u_netlist.wr_data), $bits(u_netlist.rd_data_q), $bits(wr_data), $bits(rtl_data));
      $finish;
    end
  end

  // ================================================================
  // Lane-side traffic
  // ================================================================

  // Scan inputs get random values, which the functional mode must ignore.
  // The loss flag from the lane side comes with one entry in 16, so that
  // the flag left by a drop still shows on most entries.
  always @(posedge lane_clk) begin
    #(DRIVE_DELAY);
    wr_valid <= ($unsigned($random(seed)) % 8) != 0;
    wr_loss  <= ($unsigned($random(seed)) % 16) == 0;
    for (int i = 0; i < WIDTH - 1; i += 32) begin
      wr_data[i +: 32] <= $random(seed);
    end
    for (int i = 0; i < SCAN_INPUTS; i += 32) begin
      scan_random[i +: 32] <= $random(seed);
    end
  end

  // ================================================================
  // Resets and core clock holds
  // ================================================================

  // A reset flushes the core side and resets the lane side, in either
  // order as in the partition, and the flush ends only after the lane
  // side's reset pointer has crossed to the core.
  int resets = 0;
  int holds  = 0;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_free);
    #(DRIVE_DELAY);
  endtask

  task automatic lane_cycles(input int count);
    repeat (count) @(posedge lane_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic reset_both(input bit flush_first);
    if (flush_first) begin
      core_cycles(1);
      core_flush = 1'b1;
      core_cycles(1 + $unsigned($random(seed)) % 4);
      lane_cycles(1);
      lane_rst_n = 1'b0;
    end else begin
      lane_cycles(1);
      lane_rst_n = 1'b0;
      core_cycles(1 + $unsigned($random(seed)) % 4);
      core_flush = 1'b1;
    end
    lane_cycles(2 + $unsigned($random(seed)) % 5);
    lane_rst_n = 1'b1;
    core_cycles(8 + $unsigned($random(seed)) % 8);
    core_flush = 1'b0;
    resets++;
  endtask

  // Holds of 40 to 300 core cycles fill the buffer, which drops entries
  task automatic hold_core(input int count);
    @(negedge core_free);
    core_run = 1'b0;
    repeat (count) @(negedge core_free);
    core_run = 1'b1;
    holds++;
  endtask

  // ================================================================
  // Output compare
  // ================================================================

  // An unknown RTL bit matches any netlist value
  function automatic bit differ(input logic [WIDTH-1:0] expected, input logic [WIDTH-1:0] actual);
    if (expected === actual) begin
      return 1'b0;
    end
    for (int i = 0; i < WIDTH; i++) begin
      if (expected[i] !== 1'bx && expected[i] !== 1'bz && expected[i] !== actual[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  bit checking   = 1'b0;
  int cycles     = 0;
  int compares   = 0;
  int mismatches = 0;
  int reads      = 0;
  int loss_reads = 0;
  int drops      = 0;

  task automatic report(input string port, input logic [WIDTH-1:0] expected, input logic [WIDTH-1:0] actual);
    mismatches++;
    if (mismatches <= 10) begin
      $display("MISMATCH %0t ps cycle %0d %s RTL %h netlist %h", $time, cycles, port, expected, actual);
    end
  endtask

  always @(negedge core_free) begin
    if (checking) begin
      cycles++;
      compares += 2;
      if (differ(WIDTH'(rtl_valid), WIDTH'(netlist_valid))) begin
        report("rd_valid_q", WIDTH'(rtl_valid), WIDTH'(netlist_valid));
      end
      if (differ(rtl_data, netlist_data)) begin
        report("rd_data_q", rtl_data, netlist_data);
      end
      if (rtl_valid === 1'b1 && core_run) begin
        reads++;
        if (rtl_data[WIDTH-1] === 1'b1) begin
          loss_reads++;
        end
      end
    end
  end

  always @(posedge lane_clk) begin
    if (checking && u_rtl.drop === 1'b1) begin
      drops++;
    end
  end

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    lane_cycles(3);
    lane_rst_n = 1'b1;
    core_cycles(10);
    core_flush = 1'b0;
    checking = 1'b1;

    while (cycles < CYCLES) begin
      core_cycles(1);
      case ($unsigned($random(seed)) % 4000)
        0, 1:    reset_both($random(seed) & 1);
        2, 3, 4: hold_core(40 + $unsigned($random(seed)) % 261);
        default: ;
      endcase
    end
    checking = 1'b0;

    $display("eb_fifo: cycles %0d, compares %0d of %0d planned, mismatches %0d", cycles, compares, 2 * CYCLES, mismatches);
    $display("eb_fifo: %0d entries read, %0d with the loss flag, %0d dropped, %0d resets, %0d core clock holds",
             reads, loss_reads, drops, resets, holds);
    if (mismatches != 0) begin
      $display("RESULT FAIL: %0d mismatches", mismatches);
    end else if (compares < 2 * CYCLES) begin
      $display("RESULT FAIL: %0d compares, %0d planned", compares, 2 * CYCLES);
    end else if (reads == 0 || loss_reads == 0 || drops == 0 || resets == 0) begin
      $display("RESULT FAIL: the traffic missed reads, drops or resets");
    end else begin
      $display("RESULT PASS");
    end
    $finish;
  end

endmodule
