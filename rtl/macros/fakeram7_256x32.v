// Simulation model of fakeram7_256x32: one port, read data registered on the clock
// A read (ce_in high, we_in low) updates rd_out on the edge. A write (ce_in
// and we_in high) stores wd_in and leaves rd_out unchanged. rd_out keeps its
// value while ce_in is low.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [32-1:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [32-1:0] wd_in;
  input clk;
  input ce_in;

  reg [32-1:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end
endmodule
