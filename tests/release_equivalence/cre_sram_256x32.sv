// Proof copy of the 256x32 SRAM wrapper: write data reaches the macro only
// with a write, which is the only cycle in which the macro reads it
module cre_sram_256x32 (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [32-1:0] write_data,
  output logic [32-1:0] read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write ? write_data : '0),
    .rd_out  (read_data)
  );

endmodule
