// ------------------------------------------------------------------
// tb_gray_code.sv : Elastic buffer pointer code at one depth
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tb_gray_code #(
  parameter int DEPTH = 8
);

  import bas_lane_pkg::*;

  localparam int POINTER_WIDTH = eb_pointer_width(DEPTH);
  localparam int CODES         = 2 * DEPTH;
  localparam int STEPS         = 3 * CODES;

  logic lane_clk   = 1'b0;
  logic core_clk   = 1'b0;
  logic lane_rst_n = 1'b0;
  logic core_flush = 1'b1;
  logic wr_valid   = 1'b0;

  logic [ENTRY_WIDTH-1:0] rd_data;
  logic                   rd_valid;

  always #2560 lane_clk = ~lane_clk;
  always #500  core_clk = ~core_clk;

  eb_fifo #(
    .DEPTH (DEPTH)
  ) u_eb (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .wr_data    ('0),
    .wr_loss    (1'b0),
    .wr_valid   (wr_valid),
    .core_clk   (core_clk),
    .core_flush (core_flush),
    .rd_data_q  (rd_data),
    .rd_valid_q (rd_valid),
    .scan_en    (1'b0)
  );

  // ================================================================
  // Code under test
  // ================================================================

  // +plain_gray replaces the pointer code with the plain reflected code
  // of the same counters, which must fail at depths 6 and 10.
  bit plain;

  function automatic logic [POINTER_WIDTH-1:0] plain_code(input logic [POINTER_WIDTH-1:0] count);
    return count ^ (count >> 1);
  endfunction

  logic [POINTER_WIDTH-1:0] wr_code;
  logic [POINTER_WIDTH-1:0] rd_code;

  assign wr_code = plain ? plain_code(u_eb.wr_count_q) : u_eb.wr_gray_q;
  assign rd_code = plain ? plain_code(u_eb.rd_count_q) : u_eb.rd_gray_q;

  // ================================================================
  // Step checks
  // ================================================================

  int errors;
  int wr_steps;
  int rd_steps;
  int wr_wraps;
  int rd_wraps;
  bit wr_seen [1 << POINTER_WIDTH];
  int wr_distinct;

  task automatic check_step(input bit read_side, input logic [POINTER_WIDTH-1:0] old_code, input logic [POINTER_WIDTH-1:0] new_code);
    int changed;
    changed = 0;
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      if (old_code[i] != new_code[i]) begin
        changed++;
      end
    end
    if (changed != 1) begin
      errors++;
      if (read_side) begin
        $display("ERROR depth %0d read pointer %b -> %b changes %0d bits", DEPTH, old_code, new_code, changed);
      end else begin
        $display("ERROR depth %0d write pointer %b -> %b changes %0d bits", DEPTH, old_code, new_code, changed);
      end
    end
  endtask

  logic [POINTER_WIDTH-1:0] wr_code_last;
  logic [POINTER_WIDTH-1:0] rd_code_last;
  logic [POINTER_WIDTH-1:0] wr_count_last;
  logic [POINTER_WIDTH-1:0] rd_count_last;
  bit                       running;

  always @(posedge lane_clk) begin
    if (running && wr_code !== wr_code_last) begin
      check_step(1'b0, wr_code_last, wr_code);
      wr_steps++;
      if (wr_steps <= CODES && !wr_seen[wr_code]) begin
        wr_seen[wr_code] = 1'b1;
        wr_distinct++;
      end
      if (u_eb.wr_count_q < wr_count_last) begin
        wr_wraps++;
      end
    end
    wr_code_last  <= wr_code;
    wr_count_last <= u_eb.wr_count_q;
  end

  always @(posedge core_clk) begin
    if (running && rd_code !== rd_code_last) begin
      check_step(1'b1, rd_code_last, rd_code);
      rd_steps++;
      if (u_eb.rd_count_q < rd_count_last) begin
        rd_wraps++;
      end
    end
    rd_code_last  <= rd_code;
    rd_count_last <= u_eb.rd_count_q;
  end

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    plain = $test$plusargs("plain_gray");
    errors   = 0;
    wr_steps = 0;
    rd_steps = 0;
    wr_wraps = 0;
    rd_wraps = 0;
    wr_distinct = 0;
    running  = 1'b0;

    repeat (4) @(posedge lane_clk);
    lane_rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);
    core_flush <= 1'b0;
    @(posedge lane_clk);
    running  <= 1'b1;
    wr_valid <= 1'b1;

    wait (wr_steps >= STEPS && rd_steps >= STEPS);
    repeat (20) @(posedge core_clk);

    if (wr_distinct != CODES) begin
      errors++;
      $display("ERROR depth %0d write pointer took %0d codes in one cycle, not %0d", DEPTH, wr_distinct, CODES);
    end
    if (wr_wraps < 2 || rd_wraps < 2) begin
      errors++;
      $display("ERROR depth %0d wraps seen: write %0d, read %0d", DEPTH, wr_wraps, rd_wraps);
    end

    $display("depth %0d plain %0d steps write %0d read %0d wraps write %0d read %0d errors %0d",
             DEPTH, plain, wr_steps, rd_steps, wr_wraps, rd_wraps, errors);
    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

  initial begin
    #10_000_000;
    $display("RESULT FAIL time-out");
    $finish;
  end

endmodule
