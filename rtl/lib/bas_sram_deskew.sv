// ------------------------------------------------------------------
// bas_sram_deskew.sv : 64 x 128 deskew buffer from two regfiles
// ------------------------------------------------------------------

module bas_sram_deskew (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         scan_en
);

  // Each regfile clock pin has a gate of its own, opened only by the
  // access that it clocks: the buffer writes and reads about one cycle in
  // five, and the pins' internal power is taken at every edge. The enables
  // stay on wen_in and ren_in as well. Scan shift opens every gate.
  logic wclk_lo;
  logic rclk_lo;
  logic wclk_hi;
  logic rclk_hi;

  bas_clock_gate u_clock_gate_wr_lo (
    .clk       (clk),
    .enable    (wr_en),
    .scan_en   (scan_en),
    .gated_clk (wclk_lo)
  );

  bas_clock_gate u_clock_gate_rd_lo (
    .clk       (clk),
    .enable    (rd_en),
    .scan_en   (scan_en),
    .gated_clk (rclk_lo)
  );

  bas_clock_gate u_clock_gate_wr_hi (
    .clk       (clk),
    .enable    (wr_en),
    .scan_en   (scan_en),
    .gated_clk (wclk_hi)
  );

  bas_clock_gate u_clock_gate_rd_hi (
    .clk       (clk),
    .enable    (rd_en),
    .scan_en   (scan_en),
    .gated_clk (rclk_hi)
  );

  // Low half, west corner
  fakeregfile_64x64 u_ram_lo (
    .wclk      (wclk_lo),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_lo),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[63:0])
  );

  // High half, east corner
  fakeregfile_64x64 u_ram_hi (
    .wclk      (wclk_hi),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_hi),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[127:64])
  );

endmodule
