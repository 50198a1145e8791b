// Credit output port: credit counter and the port's output flops
//
// The counter is loaded from the strap in every cycle of core reset, so it
// holds the strap when reset ends. A word leaves only while the counter is
// above zero, and the credit flag stays low through reset so the port opens
// with the other ports. The valid output is gated straight by the reset
// synchronizer's last stage, one cycle ahead of the datapath reset. A word
// held in that cycle is lost with the rest of the datapath.
//
// The valid flop also takes the datapath reset. After a pin low at a single
// edge the synchronizer's last stage is low for one cycle only, while the
// datapath reset and the credit flag follow a cycle behind it, so without
// that term the flop set again with a cleared data word.

module cre_credit_port #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             released,
  input  logic [7:0]       strap_credits,
  input  logic             credit_pulse,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_pop,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data
);

  logic [7:0] credits;
  logic [7:0] credits_next;
  logic       credit_available;
  logic       credit_returned;
  logic       valid_flop;

  assign in_pop = in_valid && credit_available;
  assign credits_next = credits - 8'(in_pop) + 8'(credit_returned);

  // Credit counter
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
      credits <= strap_credits;
      credit_available <= 1'b0;
    end else begin
      credit_returned <= credit_pulse;
      credits <= credits_next;
      credit_available <= credits_next != 8'd0;
    end
  end

  // Output flops
  always_ff @(posedge clk) begin
    valid_flop <= in_pop && released && !reset;
  end

  assign port_valid = valid_flop && released;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_data <= '0;
    end else if (in_pop) begin
      port_data <= in_data;
    end
  end

endmodule
