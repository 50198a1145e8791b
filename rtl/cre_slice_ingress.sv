// Operation capture and notification queue of a slice.
// Operations are captured in the I stage and either go straight to the issue
// buffer, when the queue is empty, or wait in the 64-entry register file. The
// issue buffer holds up to three operations, the oldest of which is the S0
// operation, so a queue read started from flop state alone always finds room.
module cre_slice_ingress
  import cre_pkg::*;
#(
  parameter int FLOW_COPIES = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        op_valid,
  input  logic [63:0] op_data,
  output logic        op_credit,

  // S0 operation and its issue
  output logic        s0_valid,
  output logic [63:0] s0_word,
  output logic [7:0]  s0_next_flow,
  output logic [7:0]  s0_flow_copy [FLOW_COPIES],
  input  logic        s0_issue
);

  localparam int SLOTS = 3;

  // I stage
  logic        in_valid;
  logic [63:0] in_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= op_data;
  end

  // Queue pointers
  logic [6:0]  queue_count;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        read_pending;
  logic [1:0]  slot_count;
  logic [63:0] slot_word [SLOTS];
  logic [63:0] queue_data;

  logic queue_empty;
  logic bypass;
  logic queue_write;
  logic queue_read;
  logic arrive;
  logic [63:0] arrive_word;

  assign queue_empty = (queue_count == 7'd0);
  assign bypass = in_valid && queue_empty && !read_pending && (slot_count != 2'd3);
  assign queue_write = in_valid && !bypass;
  assign queue_read = !queue_empty && ({1'b0, slot_count} + {2'b00, read_pending} <= 3'd2);
  assign arrive = read_pending || bypass;
  assign arrive_word = read_pending ? queue_data : in_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      read_pending <= 1'b0;
    end else begin
      queue_count <= queue_count + {6'd0, queue_write} - {6'd0, queue_read};
      if (queue_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      read_pending <= queue_read;
    end
  end

  cre_rf_64x64 u_queue (
    .clk           (clk),
    .write_enable  (queue_write),
    .write_address (write_pointer),
    .write_data    (in_word),
    .read_enable   (queue_read),
    .read_address  (read_pointer),
    .read_data     (queue_data)
  );

  // Issue buffer, slot 0 is S0
  logic [1:0] slot_remaining;
  logic [1:0] slot_count_next;

  assign slot_remaining = slot_count - {1'b0, s0_issue};
  assign slot_count_next = slot_remaining + {1'b0, arrive};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_count_next;
    end
  end

  // One clock gate a slot, open when the slot loads or shifts
  logic [SLOTS - 1:0] slot_clock;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_load;
    logic [63:0] word;

    assign slot_load = (arrive && (slot_remaining == 2'(i))) || (s0_issue && (i < SLOTS - 1));

    cre_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[i])
    );

    always_ff @(posedge slot_clock[i]) begin
      if (arrive && (slot_remaining == 2'(i))) begin
        word <= arrive_word;
      end else begin
        word <= slot_word[(i + 1) % SLOTS];
      end
    end

    assign slot_word[i] = word;
  end

  assign s0_valid = (slot_count != 2'd0);
  assign s0_word = slot_word[0];

  // Copies of the S0 flow for the memory address groups. Each loads exactly
  // as slot 0 does, on slot 0's gate, so the address pins never share a
  // driver with the interlock and flag logic.
  always_ff @(posedge slot_clock[0]) begin
    for (int c = 0; c < FLOW_COPIES; c++) begin
      if (arrive && (slot_remaining == 2'd0)) begin
        s0_flow_copy[c] <= arrive_word[OP_FLOW_HI:OP_FLOW_LO];
      end else begin
        s0_flow_copy[c] <= slot_word[1][OP_FLOW_HI:OP_FLOW_LO];
      end
    end
  end

  // Flow of the next S0 operation, for the interlock a cycle ahead
  always_comb begin
    if (arrive && (slot_remaining == 2'd0)) begin
      s0_next_flow = arrive_word[OP_FLOW_HI:OP_FLOW_LO];
    end else if (s0_issue) begin
      s0_next_flow = slot_word[1][OP_FLOW_HI:OP_FLOW_LO];
    end else begin
      s0_next_flow = slot_word[0][OP_FLOW_HI:OP_FLOW_LO];
    end
  end

  // Credit back to the top
  always_ff @(posedge clk) begin
    if (rst) begin
      op_credit <= 1'b0;
    end else begin
      op_credit <= s0_issue;
    end
  end

endmodule
