// Simulation model of the kit's integrated clock gate, for our RTL benches
// The latch is open while CLK is low, so GCLK takes ENA or SE as they stood
// before the rising edge.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && open_latch;

endmodule
