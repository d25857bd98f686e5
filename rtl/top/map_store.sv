// ------------------------------------------------------------------
// map_store.sv : Map SRAMs, read registers and tag pipeline
// ------------------------------------------------------------------

module map_store
  import bas_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Port from the deskew controller
  input  logic         map_enable,
  input  logic         map_write,
  input  logic [7:0]   map_addr,
  input  group_tag_t   map_tag,

  // Staging entry, held in the APB domain during a commit
  input  logic [511:0] staging,

  // Entry read for the crossbar
  output logic [351:0] settings,
  output logic [63:0]  dead,
  output group_tag_t   tag
);

  // ----------------------------------------------------------------
  // Tag pipeline
  // ----------------------------------------------------------------

  group_tag_t read_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag_q <= '0;
      tag        <= '0;
    end else begin
      read_tag_q <= map_tag;
      tag        <= read_tag_q;
    end
  end

  // ----------------------------------------------------------------
  // Map SRAM 0, bits [255:0]
  // ----------------------------------------------------------------

  logic [255:0] low_data;

  bas_sram_map u_map0 (
    .clk     (clk),
    .enable  (map_enable),
    .write   (map_write),
    .addr    (map_addr),
    .wr_data (staging[255:0]),
    .rd_data (low_data),
    .scan_en (scan_en)
  );

  logic         low_clk;
  logic [255:0] low_q;

  bas_clock_gate u_gate_low (
    .clk       (clk),
    .enable    (read_tag_q.valid),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= low_data;
  end

  // ----------------------------------------------------------------
  // Map SRAM 1, bits [511:256]
  // ----------------------------------------------------------------

  // The reserved bits [511:416] are stored but never read out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] high_data;
  /* verilator lint_on UNUSEDSIGNAL */

  bas_sram_map u_map1 (
    .clk     (clk),
    .enable  (map_enable),
    .write   (map_write),
    .addr    (map_addr),
    .wr_data (staging[511:256]),
    .rd_data (high_data),
    .scan_en (scan_en)
  );

  logic         high_clk;
  logic [159:0] high_q;

  bas_clock_gate u_gate_high (
    .clk       (clk),
    .enable    (read_tag_q.valid),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_q <= high_data[159:0];
  end

  // ----------------------------------------------------------------
  // Entry fields
  // ----------------------------------------------------------------

  assign settings = {high_q[95:0], low_q};
  assign dead     = high_q[159:96];

endmodule
