// First-in first-out queue in flops, with the head read straight from its entry
//
// The writer holds credits for the entries, so a push never meets a full
// queue and there is no full flag.

module cre_flop_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;

  assign count_next = count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  // One clock gate an entry, open when a push lands in it
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    cre_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count_next;
      head_valid <= count_next != '0;
    end
  end

  assign head_data = entries[read_pointer];

endmodule
