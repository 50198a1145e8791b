// Stale and dropped event counters of a slice, 24 bits, wrapping
module cre_slice_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        stale_event,
  input  logic [9:0]  dropped,
  output logic [23:0] stale_count,
  output logic [23:0] dropped_count
);

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_count <= 24'd0;
      dropped_count <= 24'd0;
    end else begin
      stale_count <= stale_count + {23'd0, stale_event};
      dropped_count <= dropped_count + {14'd0, dropped};
    end
  end

endmodule
