// Number of set bits, as a tree of adders
module cre_slice_popcount #(
  parameter int WIDTH = 64,
  parameter int COUNT_BITS = 7
) (
  input  logic [WIDTH - 1:0]      bits,
  output logic [COUNT_BITS - 1:0] count
);

  localparam int LOW = WIDTH / 2;

  if (WIDTH == 1) begin : g_leaf
    assign count = COUNT_BITS'(bits[0]);
  end else begin : g_split
    logic [COUNT_BITS - 1:0] low_count;
    logic [COUNT_BITS - 1:0] high_count;

    cre_slice_popcount #(
      .WIDTH      (LOW),
      .COUNT_BITS (COUNT_BITS)
    ) u_low (
      .bits  (bits[LOW - 1:0]),
      .count (low_count)
    );

    cre_slice_popcount #(
      .WIDTH      (WIDTH - LOW),
      .COUNT_BITS (COUNT_BITS)
    ) u_high (
      .bits  (bits[WIDTH - 1:LOW]),
      .count (high_count)
    );

    assign count = low_count + high_count;
  end

endmodule
