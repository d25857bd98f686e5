// ------------------------------------------------------------------
// bas_sram_map.sv : One 256 x 256 map SRAM
// ------------------------------------------------------------------

module bas_sram_map (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data,
  input  logic         scan_en
);

  // The SRAM's clock is gated by its chip enable: its clock pin's internal
  // power is taken at every edge, and the SRAM is idle in most cycles.
  // ce_in stays driven as well. Scan shift opens the gate.
  logic gated_clk;

  bas_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
