// Output side of a slice: request and update FIFOs, output flops and credits.
// S4 hands over up to four request words and one update word a cycle. A word
// goes straight to its output flop when its FIFO is empty and a credit is
// held, so an uncontended word leaves in the cycle after S4. Space in both
// FIFOs was reserved at issue, so a push always finds room.
module cre_slice_output
  import cre_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,

  // S4 words
  input  logic [7:0]  s4_flow,
  input  logic [23:0] s4_request_seq [4],
  input  logic [3:0]  s4_request_valid,
  input  logic        s4_update_valid,
  input  logic [63:0] s4_update_word,

  // Credits from the strip, one cycle pulses
  input  logic        request_credit,
  input  logic        update_credit,

  // Output flops
  output logic        req_valid,
  output logic [63:0] req_data,
  output logic        upd_valid,
  output logic [63:0] upd_data,

  // Words that left, for the space counters
  output logic        request_sent,
  output logic        update_sent
);

  localparam int REQUEST_DEPTH = SLICE_REQ_FIFO_DEPTH;
  localparam int UPDATE_DEPTH = SLICE_UPD_FIFO_DEPTH;

  // Request FIFO of {flow, seq}
  logic [31:0] request_entry [REQUEST_DEPTH];
  logic [3:0]  request_write;
  logic [3:0]  request_read;
  logic [4:0]  request_count;
  logic [3:0]  request_credits;
  logic [31:0] request_word [4];
  logic [2:0]  request_offered;
  logic        request_empty;
  logic        request_bypass;
  logic        request_send;
  logic [2:0]  request_pushed;
  logic [31:0] request_out;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      request_word[k] = {s4_flow, s4_request_seq[k]};
    end
  end

  assign request_offered = {2'b00, s4_request_valid[0]}
                         + {2'b00, s4_request_valid[1]}
                         + {2'b00, s4_request_valid[2]}
                         + {2'b00, s4_request_valid[3]};
  assign request_empty = (request_count == 5'd0);
  assign request_send = (request_credits != 4'd0) && (!request_empty || s4_request_valid[0]);
  assign request_bypass = request_send && request_empty;
  assign request_pushed = request_offered - {2'b00, request_bypass};
  assign request_out = request_empty ? request_word[0] : request_entry[request_read];

  logic [3:0] request_place [REQUEST_DEPTH];

  always_comb begin
    for (int e = 0; e < REQUEST_DEPTH; e++) begin
      request_place[e] = 4'(e) - request_write;
    end
  end

  // One clock gate an entry, open when a push lands in it
  for (genvar e = 0; e < REQUEST_DEPTH; e++) begin : g_request_entry
    logic        entry_clock;
    logic [31:0] entry;

    cre_clock_gate u_gate (
      .clk       (clk),
      .enable    ({1'b0, request_place[e]} < {2'b00, request_pushed}),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= request_word[request_place[e][1:0] + 2'(request_bypass)];
    end

    assign request_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write <= 4'd0;
      request_read <= 4'd0;
      request_count <= 5'd0;
      request_credits <= 4'(STRIP_FIFO_DEPTH);
    end else begin
      request_write <= request_write + 4'(request_pushed);
      if (request_send && !request_bypass) begin
        request_read <= request_read + 4'd1;
      end
      request_count <= request_count + {2'b00, request_pushed} - {4'd0, request_send && !request_bypass};
      request_credits <= request_credits - {3'd0, request_send} + {3'd0, request_credit};
    end
  end

  // Update FIFO of whole words
  logic [63:0] update_entry [UPDATE_DEPTH];
  logic [2:0]  update_write;
  logic [2:0]  update_read;
  logic [3:0]  update_count;
  logic [3:0]  update_credits;
  logic        update_empty;
  logic        update_bypass;
  logic        update_send;
  logic        update_push;

  assign update_empty = (update_count == 4'd0);
  assign update_send = (update_credits != 4'd0) && (!update_empty || s4_update_valid);
  assign update_bypass = update_send && update_empty;
  assign update_push = s4_update_valid && !update_bypass;

  for (genvar e = 0; e < UPDATE_DEPTH; e++) begin : g_update_entry
    logic        entry_clock;
    logic [63:0] entry;

    cre_clock_gate u_gate (
      .clk       (clk),
      .enable    (update_push && (update_write == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= s4_update_word;
    end

    assign update_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_write <= 3'd0;
      update_read <= 3'd0;
      update_count <= 4'd0;
      update_credits <= 4'(STRIP_FIFO_DEPTH);
    end else begin
      if (update_push) begin
        update_write <= update_write + 3'd1;
      end
      if (update_send && !update_bypass) begin
        update_read <= update_read + 3'd1;
      end
      update_count <= update_count + {3'd0, update_push} - {3'd0, update_send && !update_bypass};
      update_credits <= update_credits - {3'd0, update_send} + {3'd0, update_credit};
    end
  end

  // Output flops
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_data <= 64'd0;
      upd_valid <= 1'b0;
      upd_data <= 64'd0;
    end else begin
      req_valid <= request_send;
      req_data <= request_send ? {TYPE_RETRANSMIT, 18'd0, request_out[31:24], slice_id, 8'd0, request_out[23:0]} : 64'd0;
      upd_valid <= update_send;
      upd_data <= update_send ? (update_empty ? s4_update_word : update_entry[update_read]) : 64'd0;
    end
  end

  assign request_sent = request_send;
  assign update_sent = update_send;

endmodule
