// Dispatch: takes classified words in order and sends operations to the slices
//
// Each slice has a credit counter for the 64 entries of its operation queue,
// and an operation leaves only when its slice has a credit. A global write
// waits until every credit is home and then SETTLE_CYCLES more, so that no
// operation taken before it can still read the old settings. Global reads are
// answered by the configuration block and unknown kinds are dropped there.

module cre_dispatch
  import cre_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                word_valid,
  output logic                word_taken,
  input  logic                is_operation,
  input  logic                is_global_write,
  input  logic                is_global_read,
  input  logic [1:0]          slice,
  input  logic [63:0]         operation,
  input  logic [SLICES-1:0]   credit_return,
  input  logic                response_room,
  output logic                write_enable,
  output logic                read_enable,
  output logic                unknown_taken,
  output logic [SLICES-1:0]   op_valid,
  output logic [63:0]         op_data
);

  // Covers an operation between its credit return and the end of its write back
  localparam int SETTLE_CYCLES = 8;
  localparam int CREDIT_BITS = $clog2(SLICE_QUEUE_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credits [SLICES];
  logic [CREDIT_BITS-1:0] credits_next [SLICES];
  logic [SLICES-1:0]      credit_available;
  logic [SLICES-1:0]      credits_home;
  logic [SLICES-1:0]      slice_select;
  logic [SLICES-1:0]      slice_taken;
  logic [3:0]             settle_count;
  logic                   operation_taken;
  logic                   write_ready;
  logic                   is_unknown;

  assign is_unknown = !is_operation && !is_global_write && !is_global_read;
  assign slice_select = SLICES'(1) << slice;
  assign write_ready = (&credits_home) && (settle_count == 4'd0);

  // Take decision
  assign operation_taken = word_valid && is_operation && credit_available[slice];
  assign write_enable = word_valid && is_global_write && write_ready;
  assign read_enable = word_valid && is_global_read && response_room;
  assign unknown_taken = word_valid && is_unknown;
  assign word_taken = operation_taken || write_enable || read_enable || unknown_taken;

  // Settling delay of a waiting global write
  always_ff @(posedge clk) begin
    if (reset || !word_valid || !is_global_write || !(&credits_home)) begin
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  // Operation credits per slice. The flags are decoded from the count before
  // the update, so the late take decision only selects between them.
  assign slice_taken = slice_select & {SLICES{operation_taken}};

  always_comb begin
    for (int index = 0; index < SLICES; index++) begin
      credits_next[index] = credits[index]
                          - CREDIT_BITS'(slice_taken[index])
                          + CREDIT_BITS'(credit_return[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SLICES; index++) begin
      if (reset) begin
        credits[index] <= CREDIT_BITS'(SLICE_QUEUE_DEPTH);
        credit_available[index] <= 1'b1;
        credits_home[index] <= 1'b1;
      end else begin
        credits[index] <= credits_next[index];
        credit_available[index] <= credit_return[index]
                                   || ((credits[index] != CREDIT_BITS'(0))
                                       && !((credits[index] == CREDIT_BITS'(1)) && slice_taken[index]));
        credits_home[index] <= ((credits[index] == CREDIT_BITS'(SLICE_QUEUE_DEPTH))
                                && (slice_taken[index] == credit_return[index]))
                               || ((credits[index] == CREDIT_BITS'(SLICE_QUEUE_DEPTH - 1))
                                   && credit_return[index] && !slice_taken[index]);
      end
    end
  end

  // Operation register toward the strip
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= '0;
    end else begin
      op_valid <= slice_taken;
    end
  end

  always_ff @(posedge clk) begin
    op_data <= operation;
  end

endmodule
