// Reset synchronizer and distributed synchronous reset for one clock domain
//
// The pin is sampled by two plain flops, so reset is asserted and released on
// clock edges. The synchronizer's last stage (released) closes the ports at
// once, and the datapath reset follows one cycle later. On release the
// datapath reset is stretched by STRETCH cycles so that logic which takes its
// reset from reset_lead through extra flops (the slices) leaves reset first.
// STRETCH must be 2 or more.

module cre_reset_sync #(
  parameter int STRETCH = 2
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic released,
  output logic reset_lead,
  output logic reset
);

  logic [STRETCH-1:0] delayed;
  logic               stretched;

  cre_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .data_in(reset_pin_n),
    .data_out(released)
  );

  // Request delayed by one cycle, then kept for STRETCH more
  always_ff @(posedge clk) begin
    reset_lead <= !released;
    delayed <= {delayed[STRETCH-2:0], reset_lead};
    reset <= stretched;
  end

  assign stretched = !released || reset_lead || (|delayed);

endmodule
