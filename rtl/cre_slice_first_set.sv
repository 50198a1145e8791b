// Index of the lowest set bit, as a tree of halves
module cre_slice_first_set #(
  parameter int INDEX_BITS = 8
) (
  input  logic [(1 << INDEX_BITS) - 1:0] bits,
  output logic                           found,
  output logic [INDEX_BITS - 1:0]        index
);

  localparam int HALF = 1 << (INDEX_BITS - 1);

  if (INDEX_BITS == 1) begin : g_leaf
    assign found = bits[0] | bits[1];
    assign index = !bits[0];
  end else begin : g_split
    logic                    low_found;
    logic                    high_found;
    logic [INDEX_BITS - 2:0] low_index;
    logic [INDEX_BITS - 2:0] high_index;

    cre_slice_first_set #(
      .INDEX_BITS (INDEX_BITS - 1)
    ) u_low (
      .bits  (bits[HALF - 1:0]),
      .found (low_found),
      .index (low_index)
    );

    cre_slice_first_set #(
      .INDEX_BITS (INDEX_BITS - 1)
    ) u_high (
      .bits  (bits[2 * HALF - 1:HALF]),
      .found (high_found),
      .index (high_index)
    );

    assign found = low_found | high_found;
    assign index = low_found ? {1'b0, low_index} : {1'b1, high_index};
  end

endmodule
