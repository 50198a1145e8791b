// Issue control of a slice (stage S0).
// Each cycle we either issue the S0 operation, issue a drain of the next owed
// flow, or issue nothing. An operation may not issue in a cycle that an earlier
// one holds for its S4 write, nor while an operation on its flow is in S1 or
// S2; one in S3 is forwarded in S1 instead. Request and update space is taken
// here, and the per-flow anchored, seen, owed and window-set flags live here.
module cre_slice_issue
  import cre_pkg::*;
#(
  parameter int MEMORY_GROUPS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // S0 operation
  input  logic        s0_valid,
  input  logic [63:0] s0_word,
  input  logic [7:0]  s0_next_flow,
  input  logic [7:0]  s0_flow_copy [MEMORY_GROUPS],
  output logic        s0_issue,

  // Later stages
  input  logic [7:0]  s2_flow,
  input  logic        s2_active,
  input  logic        s2_update_return,
  input  logic        s3_store,
  input  logic [7:0]  s3_flow,
  input  logic        s4_valid,
  input  logic        s4_writes,
  input  logic        s4_store,
  input  logic [7:0]  s4_flow,
  input  logic        s4_owed,
  input  logic [2:0]  s4_request_return,

  // Words leaving the slice
  input  logic        request_sent,
  input  logic        update_sent,

  // Ageing
  input  logic [4:0]  sweep_bit,

  // Memory port, one copy for each memory group
  output logic        memory_enable [MEMORY_GROUPS],
  output logic        memory_write [MEMORY_GROUPS],
  output logic [7:0]  memory_address [MEMORY_GROUPS],

  // Forwarding and fresh-entry selects, registered by each datapath
  output logic        issue_forward,
  output logic        issue_anchored,

  // S1 operation
  output logic        s1_valid,
  output logic        s1_drain,
  output logic [1:0]  s1_code,
  output logic        s1_writes,
  output logic [7:0]  s1_flow,
  output logic [23:0] s1_seq,
  output logic [15:0] s1_window,
  output logic [7:0]  s1_tag,
  output logic        s1_select,
  output logic [2:0]  s1_slots,
  output logic        s1_anchored,
  output logic        s1_window_set
);

  localparam int FLOWS = SLICE_FLOWS;

  // Per-flow flags
  logic [FLOWS - 1:0] anchored;
  logic [FLOWS - 1:0] window_set;
  logic [FLOWS - 1:0] seen;
  logic [FLOWS - 1:0] owed;

  // Space and drain state
  logic [4:0] request_space;
  logic [3:0] update_space;
  logic [3:0] wait_count;
  logic [7:0] drain_pointer;
  logic       drain_valid;
  logic [7:0] drain_flow;
  logic       sweep_soon;
  logic       sweep_now;

  // S0 operation fields
  logic [1:0] op_code;
  logic [7:0] op_flow;
  logic       op_writes;
  logic       op_uses_flow;
  logic       op_needs_update;
  logic       op_trim;

  assign op_code = s0_word[OP_CODE_HI:OP_CODE_LO];
  assign op_flow = s0_word[OP_FLOW_HI:OP_FLOW_LO];
  assign op_trim = (op_code == OP_TRIM);
  assign op_writes = op_trim || (op_code == OP_FLOW_WRITE);
  assign op_uses_flow = (op_code != OP_COUNTER_READ);
  assign op_needs_update = (op_code != OP_FLOW_WRITE);

  // Same-flow interlock against S1 and S2. Both are worked out a cycle ahead,
  // against the operation issuing now and the one in S1, so that the memory
  // address and enable come from a few gates after flops.
  logic op_hazard;
  logic drain_hazard;

  // Issue choice
  logic write_slot;
  logic slot_open;
  logic op_waiting;
  logic drain_waiting;
  logic drain_first;
  logic op_ready;
  logic drain_due;
  logic issue_drain;
  logic issue_op;
  logic issue_any;
  logic [2:0] slots_free;
  logic [2:0] issue_slots;

  assign write_slot = s4_valid && s4_writes;
  assign slot_open = !write_slot && !sweep_soon && !sweep_now;
  assign op_waiting = s0_valid
                   && !(op_uses_flow && op_hazard)
                   && (!op_needs_update || (update_space != 4'd0));
  assign drain_waiting = drain_valid
                      && !drain_hazard
                      && (request_space != 5'd0);
  assign drain_due = (wait_count == 4'd8);
  assign drain_first = drain_waiting && (!op_waiting || drain_due);
  assign op_ready = slot_open && op_waiting;
  assign issue_drain = slot_open && drain_first;
  assign issue_op = op_ready && !drain_first;
  assign issue_any = slot_open && (op_waiting || drain_waiting);
  assign s0_issue = issue_op;

  logic       issue_writes;
  logic [7:0] issue_flow;
  logic [7:0] drain_flow_next;

  assign issue_writes = issue_drain || op_writes;
  assign issue_flow = issue_drain ? drain_flow : op_flow;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_hazard <= 1'b0;
      drain_hazard <= 1'b0;
    end else begin
      op_hazard <= (issue_any && issue_writes && (issue_flow == s0_next_flow))
                || (s1_valid && s1_writes && (s1_flow == s0_next_flow));
      drain_hazard <= (issue_any && issue_writes && (issue_flow == drain_flow_next))
                   || (s1_valid && s1_writes && (s1_flow == drain_flow_next));
    end
  end

  assign slots_free = (request_space >= 5'd4) ? 3'd4 : request_space[2:0];
  assign issue_slots = (issue_drain || (issue_op && op_trim)) ? slots_free : 3'd0;

  // Memory port
  // Every memory group has its own copies of the write flag, the write flow
  // and the drain flow, and its own address mux, because one driver for all
  // six macros' address pins missed the S0 budget by far. The issue choice
  // between the queue and the drain is made without slot_open, since the
  // address only matters in a cycle that enables the memory.
  logic       write_copy [MEMORY_GROUPS];
  logic [7:0] write_flow_copy [MEMORY_GROUPS];
  logic [7:0] drain_flow_copy [MEMORY_GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < MEMORY_GROUPS; g++) begin
      if (rst) begin
        write_copy[g] <= 1'b0;
        drain_flow_copy[g] <= 8'd0;
      end else begin
        write_copy[g] <= s3_store;
        drain_flow_copy[g] <= drain_flow_next;
      end
      write_flow_copy[g] <= s3_flow;
    end
  end

  always_comb begin
    for (int g = 0; g < MEMORY_GROUPS; g++) begin
      memory_write[g] = write_copy[g];
      memory_enable[g] = write_copy[g] || issue_any;
      if (write_copy[g]) begin
        memory_address[g] = write_flow_copy[g];
      end else if (drain_first) begin
        memory_address[g] = drain_flow_copy[g];
      end else begin
        memory_address[g] = s0_flow_copy[g];
      end
    end
  end

  // Flags of the issued flow
  logic op_anchored;
  logic drain_anchored;

  assign op_anchored = anchored[op_flow];
  assign drain_anchored = anchored[drain_flow];
  // A flow that a sweep unanchored while its stale trim was in S2 takes a
  // fresh entry, not the row that the trim writes back, so forwarding needs
  // the flow anchored.
  assign issue_anchored = issue_drain ? drain_anchored : op_anchored;
  assign issue_forward = issue_anchored
                      && (issue_drain ? (s3_store && (s3_flow == drain_flow))
                                      : (s3_store && (s3_flow == op_flow)));

  // S1 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    s1_drain <= issue_drain;
    s1_code <= issue_drain ? OP_TRIM : op_code;
    s1_writes <= issue_writes;
    s1_flow <= issue_flow;
    s1_seq <= s0_word[OP_SEQ_HI:OP_SEQ_LO];
    s1_window <= s0_word[OP_WINDOW_HI:OP_WINDOW_LO];
    s1_tag <= s0_word[OP_TAG_HI:OP_TAG_LO];
    s1_select <= s0_word[OP_SELECT];
    s1_slots <= issue_slots;
    s1_anchored <= issue_anchored;
    s1_window_set <= window_set[op_flow];
  end

  // Request and update space
  always_ff @(posedge clk) begin
    if (rst) begin
      request_space <= 5'(SLICE_REQ_FIFO_DEPTH);
      update_space <= 4'(SLICE_UPD_FIFO_DEPTH);
    end else begin
      request_space <= request_space
                     - {2'b00, issue_slots}
                     + {2'b00, s4_request_return}
                     + {4'd0, request_sent};
      update_space <= update_space
                    - {3'd0, issue_op && op_needs_update}
                    + {3'd0, s2_update_return}
                    + {3'd0, update_sent};
    end
  end

  // Bounded wait for drains
  // Only operations issued while a request slot is free are counted. An
  // issue with no free slot holds the count, because restarting there lets
  // other flows take every slot that frees up while the owed flow waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 4'd0;
    end else if (issue_drain || !drain_valid) begin
      wait_count <= 4'd0;
    end else if (issue_op && (request_space != 5'd0) && !drain_due) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // Round-robin drain candidate, one cycle behind the owed flags
  logic [FLOWS - 1:0] owed_after;
  logic               after_found;
  logic [7:0]         after_index;
  logic               any_found;
  logic [7:0]         any_index;

  assign owed_after = owed & ({FLOWS{1'b1}} << drain_pointer);

  assign drain_flow_next = after_found ? after_index : any_index;

  cre_slice_first_set #(
    .INDEX_BITS (8)
  ) u_after (
    .bits  (owed_after),
    .found (after_found),
    .index (after_index)
  );

  cre_slice_first_set #(
    .INDEX_BITS (8)
  ) u_any (
    .bits  (owed),
    .found (any_found),
    .index (any_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pointer <= 8'd0;
      drain_valid <= 1'b0;
      drain_flow <= 8'd0;
    end else begin
      if (issue_drain) begin
        drain_pointer <= drain_flow + 8'd1;
      end
      drain_valid <= any_found;
      drain_flow <= drain_flow_next;
    end
  end

  // Age sweep
  // The sweep takes its time from the core clock, not the time base, so that
  // resets of the time base, repeated or held, neither stop nor restart the
  // ageing. A sweep comes each time the low sweep_bit + 2 bits of the count
  // fill. S0 issues nothing in the cycle before it either, so S1 is empty at
  // every sweep and a stale trim there cannot hold its flow for another
  // interval.
  logic [20:0] age_count;
  logic [20:0] age_mask;
  logic        age_soon;

  assign age_mask = ~(21'h1fffff << (6'(sweep_bit) + 6'd2));
  assign age_soon = (age_count & age_mask) == (age_mask - 21'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      age_count <= 21'd0;
      sweep_soon <= 1'b0;
      sweep_now <= 1'b0;
    end else begin
      age_count <= age_count + 21'd1;
      sweep_soon <= age_soon;
      sweep_now <= sweep_soon;
    end
  end

  // Flag updates
  logic s1_anchors;
  logic [FLOWS - 1:0] anchor_set;
  logic [FLOWS - 1:0] seen_set;
  logic [FLOWS - 1:0] owed_write;

  assign s1_anchors = s1_valid && !s1_drain && ((s1_code == OP_TRIM) || (s1_code == OP_FLOW_WRITE));

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      anchor_set[f] = s1_anchors && (s1_flow == 8'(f));
      seen_set[f] = s2_active && (s2_flow == 8'(f));
      owed_write[f] = s4_store && (s4_flow == 8'(f));
    end
  end

  // A sweep unanchors only flows that are quiet and owe nothing. Activity in
  // S2 also holds it, because that operation sets seen only after the sweep
  // and would write back an entry the next trim replaces. Reads and stale
  // trims pass, so a polled flow still ages. S1 is empty at a sweep, and from
  // S3 on an active operation has already set seen.
  // Flag clock gates, one for each flag and group of 16 flows
  // Each enable covers every way in which a flag of its group can change:
  // reset, the sweep, and the flag's own event on a flow of the group.
  localparam int GROUP_FLOWS = 16;
  localparam int FLAG_GROUPS = FLOWS / GROUP_FLOWS;

  logic [FLAG_GROUPS - 1:0] anchored_clock;
  logic [FLAG_GROUPS - 1:0] window_set_clock;
  logic [FLAG_GROUPS - 1:0] seen_clock;
  logic [FLAG_GROUPS - 1:0] owed_clock;

  for (genvar k = 0; k < FLAG_GROUPS; k++) begin : g_flag_gate
    logic anchor_here;
    logic active_here;
    logic store_here;

    assign anchor_here = s1_anchors && (s1_flow[7:4] == 4'(k));
    assign active_here = s2_active && (s2_flow[7:4] == 4'(k));
    assign store_here = s4_store && (s4_flow[7:4] == 4'(k));

    cre_clock_gate u_anchored_gate (
      .clk       (clk),
      .enable    (rst || sweep_now || anchor_here),
      .scan_en   (scan_en),
      .gated_clk (anchored_clock[k])
    );

    cre_clock_gate u_window_set_gate (
      .clk       (clk),
      .enable    (rst || anchor_here),
      .scan_en   (scan_en),
      .gated_clk (window_set_clock[k])
    );

    cre_clock_gate u_seen_gate (
      .clk       (clk),
      .enable    (rst || sweep_now || active_here),
      .scan_en   (scan_en),
      .gated_clk (seen_clock[k])
    );

    cre_clock_gate u_owed_gate (
      .clk       (clk),
      .enable    (rst || store_here),
      .scan_en   (scan_en),
      .gated_clk (owed_clock[k])
    );
  end

  for (genvar f = 0; f < FLOWS; f++) begin : g_flag
    always_ff @(posedge anchored_clock[f / GROUP_FLOWS]) begin
      if (rst) begin
        anchored[f] <= 1'b0;
      end else if (anchor_set[f]) begin
        anchored[f] <= 1'b1;
      end else if (sweep_now && !seen[f] && !owed[f] && !seen_set[f]) begin
        anchored[f] <= 1'b0;
      end
    end

    always_ff @(posedge window_set_clock[f / GROUP_FLOWS]) begin
      if (rst) begin
        window_set[f] <= 1'b0;
      end else if (anchor_set[f]) begin
        window_set[f] <= 1'b1;
      end
    end

    always_ff @(posedge seen_clock[f / GROUP_FLOWS]) begin
      if (rst) begin
        seen[f] <= 1'b0;
      end else if (seen_set[f]) begin
        seen[f] <= 1'b1;
      end else if (sweep_now) begin
        seen[f] <= 1'b0;
      end
    end

    always_ff @(posedge owed_clock[f / GROUP_FLOWS]) begin
      if (rst) begin
        owed[f] <= 1'b0;
      end else if (owed_write[f]) begin
        owed[f] <= s4_owed;
      end
    end
  end

endmodule
