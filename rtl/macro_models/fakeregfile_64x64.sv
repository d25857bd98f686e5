// ------------------------------------------------------------------
// fakeregfile_64x64.sv : Behavioural model with the LEF's pins
// ------------------------------------------------------------------

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] mem [64];

  // A read that meets a write of its own address at one edge returns the
  // new word. The macro does not order its two ports, so this is one of
  // the words that it may return, and the one that differs from the RTL's
  // usual reading. The edge times tell the two ports' blocks which ran
  // first in the time step.
  realtime     write_time = 0.0;
  realtime     read_time  = 0.0;
  logic [5:0]  write_addr;
  logic [5:0]  read_addr;
  logic [63:0] write_word;

  always @(posedge wclk) begin
    if (wen_in) begin
      write_word = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_addr = waddr_in;
      write_time = $realtime;
      mem[waddr_in] <= write_word;
      if (read_time == $realtime && read_addr == waddr_in) begin
        rdata_out <= write_word;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_addr = raddr_in;
      read_time = $realtime;
      if (write_time == $realtime && write_addr == raddr_in) begin
        rdata_out <= write_word;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
