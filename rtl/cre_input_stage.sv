// Notification input stage: four-entry skid FIFO written straight from the pins
//
// ntf_ready comes from a flop, so a word can still arrive in the cycle after
// the classifier stops taking them. Ready is computed from the fill level after
// this cycle's write, without this cycle's read, which keeps the classifier's
// accept decision off the path to the port flop. With four entries the stream
// still runs at one word a cycle. The free entry under the write pointer is
// written whenever ready is high, so ntf_valid reaches only the pointers.

module cre_input_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         released,
  input  logic         ports_open,
  input  logic         ntf_valid,
  input  logic [127:0] ntf_data,
  output logic         ntf_ready,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_pop
);

  localparam int DEPTH = 4;

  logic [127:0] entries [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_after_write;
  logic         push;
  logic         ready_flop;

  assign push = ntf_valid && ntf_ready;
  assign count_after_write = count + {2'b00, push};

  // Entries, one clock gate each, open while ready is high and the write
  // pointer is on the entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [127:0] entry;

    cre_clock_gate u_gate (
      .clk       (clk),
      .enable    (ready_flop && (write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= ntf_data;
    end

    assign entries[e] = entry;
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, head_pop};
      count <= count_after_write - {2'b00, head_pop};
      head_valid <= (count_after_write - {2'b00, head_pop}) != 3'd0;
    end
  end

  // Ready flop
  always_ff @(posedge clk) begin
    ready_flop <= released && ports_open && (count_after_write < 3'(DEPTH));
  end

  // The synchronizer's last stage closes the port in the same cycle, one
  // cycle before the datapath reset, so no word is taken at the edge where the
  // logic behind the port enters reset.
  assign ntf_ready = ready_flop && released;

  assign head_data = entries[read_pointer];

endmodule
