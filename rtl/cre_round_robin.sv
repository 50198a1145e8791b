// Work-conserving round-robin arbiter; the last winner drops to lowest priority

module cre_round_robin #(
  parameter int COUNT = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] above_last;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] candidates;

  // Requesters above the last winner go first, then the rest from the bottom
  assign masked = request & above_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + COUNT'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '1;
    end else if (advance) begin
      above_last <= ~((grant - COUNT'(1)) | grant);
    end
  end

endmodule
