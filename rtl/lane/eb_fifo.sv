// ------------------------------------------------------------------
// eb_fifo.sv : Elastic buffer from lane clock to core clock
// ------------------------------------------------------------------

module eb_fifo
  import bas_lane_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int WIDTH = ENTRY_WIDTH
) (
  input  logic             lane_clk,
  input  logic             lane_rst_n,
  input  logic [WIDTH-2:0] wr_data,
  input  logic             wr_loss,
  input  logic             wr_valid,
  input  logic             core_clk,
  input  logic             core_flush,
  output logic [WIDTH-1:0] rd_data_q,
  output logic             rd_valid_q,
  input  logic             scan_en
);

  localparam int POINTER_WIDTH = eb_pointer_width(DEPTH);
  localparam int INDEX_WIDTH   = $clog2(DEPTH);
  localparam int LAST_COUNT    = 2 * DEPTH - 1;
  localparam int LAST_INDEX    = DEPTH - 1;

  localparam logic [POINTER_WIDTH-1:0] GRAY_ZERO = POINTER_WIDTH'(eb_gray_encode(8'd0, DEPTH));

  logic [POINTER_WIDTH-1:0] wr_gray_q;
  logic [POINTER_WIDTH-1:0] rd_gray_q;
  logic [WIDTH-1:0]         entry [DEPTH];

  // ================================================================
  // Lane side
  // ================================================================

  logic [POINTER_WIDTH-1:0] wr_count_q;
  logic [INDEX_WIDTH-1:0]   wr_index_q;
  logic [POINTER_WIDTH-1:0] wr_count_next;
  logic [INDEX_WIDTH-1:0]   wr_index_next;
  logic [POINTER_WIDTH-1:0] rd_gray_lane;
  logic [POINTER_WIDTH-1:0] rd_count_lane;
  logic [POINTER_WIDTH-1:0] rd_count_wrapped;
  logic                     full;
  logic                     write;
  logic                     drop;
  logic                     loss_q;

  bas_sync #(
    .STAGES (2),
    .WIDTH  (POINTER_WIDTH)
  ) u_sync_rd_gray (
    .clk (lane_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_lane)
  );

  assign rd_count_lane    = POINTER_WIDTH'(eb_gray_decode(8'(rd_gray_lane), DEPTH));
  assign rd_count_wrapped = (rd_count_lane >= POINTER_WIDTH'(DEPTH)) ? rd_count_lane - POINTER_WIDTH'(DEPTH) : rd_count_lane + POINTER_WIDTH'(DEPTH);
  assign full             = wr_count_q == rd_count_wrapped;

  // An entry that finds the buffer full is dropped, which happens only
  // while the core clock stops, and the next entry written is flagged.
  assign write         = wr_valid && !full && lane_rst_n;
  assign drop          = wr_valid && full;
  assign wr_count_next = (wr_count_q == POINTER_WIDTH'(LAST_COUNT)) ? '0 : wr_count_q + 1'b1;
  assign wr_index_next = (wr_index_q == INDEX_WIDTH'(LAST_INDEX)) ? '0 : wr_index_q + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      wr_count_q <= '0;
      wr_index_q <= '0;
      wr_gray_q  <= GRAY_ZERO;
    end else if (write) begin
      wr_count_q <= wr_count_next;
      wr_index_q <= wr_index_next;
      wr_gray_q  <= POINTER_WIDTH'(eb_gray_encode(8'(wr_count_next), DEPTH));
    end
  end

  // Loss flag for the next entry written. An entry may also come with the
  // flag from the lane side (wr_loss), after a frame was cut.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      loss_q <= 1'b0;
    end else if (write) begin
      loss_q <= 1'b0;
    end else if (drop) begin
      loss_q <= 1'b1;
    end
  end

  // Entries, one clock gate each
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    bas_clock_gate u_clock_gate (
      .clk       (lane_clk),
      .enable    (write && wr_index_q == INDEX_WIDTH'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {loss_q || wr_loss, wr_data};
    end

    assign entry[e] = entry_q;
  end

  // ================================================================
  // Core side
  // ================================================================

  logic [POINTER_WIDTH-1:0] wr_gray_core;
  logic [POINTER_WIDTH-1:0] wr_count_core_q;
  logic [POINTER_WIDTH-1:0] rd_count_q;
  logic [DEPTH-1:0]         rd_select_q;
  logic [POINTER_WIDTH-1:0] rd_count_next;
  logic                     read;

  bas_sync #(
    .STAGES (3),
    .WIDTH  (POINTER_WIDTH)
  ) u_sync_wr_gray (
    .clk (core_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_core)
  );

  always_ff @(posedge core_clk) begin
    wr_count_core_q <= POINTER_WIDTH'(eb_gray_decode(8'(wr_gray_core), DEPTH));
  end

  // Entries are read only behind the synchronized write pointer
  assign read          = wr_count_core_q != rd_count_q && !core_flush;
  assign rd_count_next = (rd_count_q == POINTER_WIDTH'(LAST_COUNT)) ? '0 : rd_count_q + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      rd_count_q  <= '0;
      rd_select_q <= DEPTH'(1);
      rd_gray_q   <= GRAY_ZERO;
    end else if (read) begin
      rd_count_q  <= rd_count_next;
      rd_select_q <= {rd_select_q[DEPTH-2:0], rd_select_q[DEPTH-1]};
      rd_gray_q   <= POINTER_WIDTH'(eb_gray_encode(8'(rd_count_next), DEPTH));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= read;
    end
  end

  // Read register. The one-hot select keeps the read mux to an AND-OR
  // tree with one select net per entry, for the core clock.
  logic             read_clk;
  logic [WIDTH-1:0] read_data;

  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | (entry[e] & {WIDTH{rd_select_q[e]}});
    end
  end

  bas_clock_gate u_clock_gate_read (
    .clk       (core_clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data_q <= read_data;
  end

endmodule
