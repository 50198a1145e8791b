// Spill queue: 128 words in a register file behind a two-word head in flops
//
// While the register file holds nothing, words go straight into the head
// registers. Otherwise they are written to the register file and read back in
// order. The read is synchronous, so a word lands in the head one edge after
// its read is issued, and a read is issued only when the head will have room
// for it counting this cycle's pop. The input is ready while the register file
// has a free entry, which needs only the top bit of its count.

module cre_spill_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int ADDRESS_BITS = 7;

  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS:0]   stored;
  logic [ADDRESS_BITS:0]   stored_plus;
  logic [ADDRESS_BITS:0]   stored_minus;
  logic [ADDRESS_BITS-1:0] write_pointer_plus;
  logic [ADDRESS_BITS-1:0] read_pointer_plus;
  logic                    stored_empty;
  logic                    room_if_kept;
  logic                    room_if_popped;
  logic                    reading;
  logic [WIDTH-1:0]        read_data;
  logic [WIDTH-1:0]        head [2];
  logic [1:0]              head_count;
  logic [1:0]              head_kept;
  logic                    push;
  logic                    bypass;
  logic                    spill;
  logic                    read_issue;
  logic                    arriving;
  logic [WIDTH-1:0]        arriving_data;
  logic                    head0_load;
  logic                    head1_load;

  assign push = in_valid && in_ready;
  assign in_ready = !stored[ADDRESS_BITS];
  assign head_kept = head_count - {1'b0, out_pop};

  // Bypass while the register file is empty and nothing is being read
  assign bypass = push && stored_empty && !reading && (out_pop || (head_count != 2'd2));
  assign spill = push && !bypass;

  // Read ahead while the head has room. Both cases come from flops, so the
  // late pop only picks one of them.
  assign room_if_kept = ({1'b0, head_count} + {2'b00, reading}) <= 3'd1;
  assign room_if_popped = ({1'b0, head_count} + {2'b00, reading}) <= 3'd2;
  assign read_issue = !stored_empty && (out_pop ? room_if_popped : room_if_kept);

  // Register file
  cre_rf_128x64 u_rf (
    .clk(clk),
    .read_enable(read_issue),
    .read_address(read_pointer),
    .read_data(read_data),
    .write_enable(spill),
    .write_address(write_pointer),
    .write_data(in_data)
  );

  // Sums are formed from flops, and the late spill and read only select them
  assign stored_plus = stored + (ADDRESS_BITS+1)'(1);
  assign stored_minus = stored - (ADDRESS_BITS+1)'(1);
  assign write_pointer_plus = write_pointer + ADDRESS_BITS'(1);
  assign read_pointer_plus = read_pointer + ADDRESS_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_empty <= 1'b1;
      reading <= 1'b0;
    end else begin
      if (spill) begin
        write_pointer <= write_pointer_plus;
      end
      if (read_issue) begin
        read_pointer <= read_pointer_plus;
      end
      if (spill && !read_issue) begin
        stored <= stored_plus;
      end else if (read_issue && !spill) begin
        stored <= stored_minus;
      end
      stored_empty <= !spill && (stored_empty || ((stored == (ADDRESS_BITS+1)'(1)) && read_issue));
      reading <= read_issue;
    end
  end

  // Head registers
  assign arriving = reading || bypass;
  assign arriving_data = reading ? read_data : in_data;
  assign head0_load = out_pop ? ((head_count == 2'd2) || arriving) : ((head_count == 2'd0) && arriving);
  assign head1_load = arriving && (head_kept == 2'd1);

  // One clock gate a head word, open when it loads
  logic head0_clock;
  logic head1_clock;

  cre_clock_gate u_head0_gate (
    .clk       (clk),
    .enable    (head0_load),
    .scan_en   (scan_en),
    .gated_clk (head0_clock)
  );

  cre_clock_gate u_head1_gate (
    .clk       (clk),
    .enable    (head1_load),
    .scan_en   (scan_en),
    .gated_clk (head1_clock)
  );

  logic [WIDTH-1:0] head0;
  logic [WIDTH-1:0] head1;

  always_ff @(posedge head0_clock) begin
    head0 <= (out_pop && (head_count == 2'd2)) ? head1 : arriving_data;
  end

  always_ff @(posedge head1_clock) begin
    head1 <= arriving_data;
  end

  assign head[0] = head0;
  assign head[1] = head1;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_count <= '0;
      out_valid <= 1'b0;
    end else begin
      head_count <= head_kept + {1'b0, arriving};
      out_valid <= (head_kept + {1'b0, arriving}) != 2'd0;
    end
  end

  assign out_data = head[0];

endmodule
