// Flow memory enables of a slice, against the cycles that issue or write back
module memory_enable_check #(
  parameter int GROUPS = 6
) (
  input logic clk,
  input logic rst,
  input logic enable [GROUPS],
  input logic write [GROUPS],
  input logic s1_valid
);

  logic   read_before = 1'b0;
  longint reads = 0;
  longint idle_reads = 0;

  // A read in one cycle must come from an issue in that cycle, which shows
  // as s1_valid after the edge that ends it
  always @(posedge clk) begin
    bit reading;
    reading = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      if (enable[g] === 1'b1 && write[g] !== 1'b1) reading = 1'b1;
    if (read_before && s1_valid !== 1'b1) begin
      idle_reads++;
      if (idle_reads <= 5)
        $error("%m: flow memories enabled for a read in a cycle that issued nothing");
    end
    if (reading) reads++;
    read_before = reading && rst === 1'b0;
  end

  final
    $display("MEMORY ENABLES %m: %0d read cycles, %0d of them idle", reads, idle_reads);

endmodule

bind cre_slice_issue memory_enable_check u_memory_enable_check (
  .clk      (clk),
  .rst      (rst),
  .enable   (memory_enable),
  .write    (memory_write),
  .s1_valid (s1_valid)
);
