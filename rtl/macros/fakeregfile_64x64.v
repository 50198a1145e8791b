// Simulation model of fakeregfile_64x64: one write port, one read port
// The read port registers mem[raddr_in] on rclk when ren_in is high and holds
// rdata_out otherwise. The write port stores the bits of wdata_in selected by
// wmask_in on wclk when wen_in is high. A read and a write of the same address
// on one edge return the old word.
module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);
  output reg [63:0] rdata_out;
  input [5:0] raddr_in;
  input ren_in;
  input rclk;
  input [63:0] wdata_in;
  input [5:0] waddr_in;
  input wen_in;
  input [63:0] wmask_in;
  input wclk;

  reg [63:0] mem [0:63];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end
endmodule
