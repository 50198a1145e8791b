// Flow-state datapath of a slice, stages S1 to S4.
// S1 picks the entry (memory, the S4 result of the same flow, or a fresh
// entry), takes the offset of the sequence from the base and compares it with
// the last-cut sequence. S2 cuts the window, S3 settles the pending count, and
// S4 writes the entry back and builds the request, update and response words.
module cre_slice_flow
  import cre_pkg::*;
#(
  parameter int TW = TRACK_WINDOW,
  parameter int TWB = (TW == 512) ? 9 : 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Settings
  input  logic [19:0]      now_time,
  input  logic [15:0]      init_window,
  input  logic [15:0]      min_window,
  input  logic [2:0]       md_shift,
  input  logic [1:0]       slice_id,
  input  logic [23:0]      stale_count,
  input  logic [23:0]      dropped_count,

  // S0 selects
  input  logic             issue_forward,
  input  logic             issue_anchored,

  // S1 operation
  input  logic             s1_valid,
  input  logic             s1_drain,
  input  logic [1:0]       s1_code,
  input  logic             s1_writes,
  input  logic [7:0]       s1_flow,
  input  logic [23:0]      s1_seq,
  input  logic [15:0]      s1_window,
  input  logic [7:0]       s1_tag,
  input  logic             s1_select,
  input  logic [2:0]       s1_slots,
  input  logic             s1_anchored,
  input  logic             s1_window_set,

  // Memory read data
  input  logic [63:0]      memory_state,
  input  logic [31:0]      memory_base,

  // S1 controls for the bitmap
  output logic             s1_leave,
  output logic             s1_leave_all,
  output logic [TWB - 1:0] s1_leave_low,
  output logic [TWB - 1:0] s1_leave_high,
  output logic [TWB - 1:0] s1_keep_length,
  output logic             s1_mark,
  output logic [TWB - 1:0] s1_mark_position,
  output logic [TWB - 1:0] s1_mark_offset,
  output logic [TWB - 1:0] s1_rotate,

  // Bitmap results
  input  logic [4:0]       s3_drop_part [TW / 16],
  input  logic             s3_mark_new,
  input  logic [TWB - 1:0] s4_position [4],
  input  logic [3:0]       s4_found,
  input  logic [2:0]       s4_count,

  // Stage status for issue control and the bitmap's clock gates
  output logic             s2_valid,
  output logic             s3_valid,
  output logic [7:0]       s2_flow,
  output logic             s2_active,
  output logic             s2_update_return,
  output logic             s4_stale_event,
  output logic             s3_store,
  output logic [7:0]       s3_flow,
  output logic             s4_valid,
  output logic             s4_writes,
  output logic             s4_store,
  output logic [7:0]       s4_flow,
  output logic             s4_owed,
  output logic [2:0]       s4_request_return,
  output logic [9:0]       s4_dropped,

  // Memory write data
  output logic [63:0]      write_state,
  output logic [31:0]      write_base,

  // S4 words
  output logic [23:0]      s4_request_seq [4],
  output logic [3:0]       s4_request_valid,
  output logic             s4_update_valid,
  output logic [63:0]      s4_update_word
);

  localparam int LOADS = 12;
  localparam int COPIES = 9;
  localparam logic [23:0] WINDOW_SPAN = 24'(TW);

  // S1 select copies
  logic select_memory [COPIES];
  logic select_forward [COPIES];
  logic select_fresh [COPIES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      select_memory[c] <= issue_anchored && !issue_forward;
      select_forward[c] <= issue_forward;
      select_fresh[c] <= !issue_anchored && !issue_forward;
    end
  end

  // S4 entry, the forwarding source
  logic [23:0] s4_base;
  logic [9:0]  s4_pending;
  logic [15:0] s4_window;
  logic [23:0] s4_last_cut;
  logic [19:0] s4_cut_time;

  // Stage clock gates
  // The data of S2 to S4 loads only when the stage before holds an operation.
  // Readers take it only with the stage's valid or store bit, and the
  // forwarding select only with s3_store, so an empty stage keeps old data.
  logic s2_clock;
  logic s3_clock;
  logic s4_clock;

  cre_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clock)
  );

  cre_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clock)
  );

  cre_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clock)
  );

  // S1 operation kind
  logic s1_trim;
  logic s1_flow_write;

  assign s1_trim = !s1_drain && (s1_code == OP_TRIM);
  assign s1_flow_write = !s1_drain && (s1_code == OP_FLOW_WRITE);

  // S1 entry: memory, forwarded from S4, or fresh
  logic [23:0] fresh_base;
  logic [15:0] fresh_window;
  logic [23:0] entry_base;
  logic [9:0]  entry_pending;
  logic [15:0] entry_window;
  logic [23:0] entry_last_cut;
  logic [19:0] entry_cut_time;

  assign fresh_base = s1_seq - WINDOW_SPAN + 24'd1;
  assign fresh_window = s1_window_set ? memory_state[63:48] : init_window;

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      entry_base[b] = (memory_base[8 + b] && select_memory[b / LOADS])
                   || (s4_base[b] && select_forward[b / LOADS])
                   || (fresh_base[b] && select_fresh[b / LOADS]);
      entry_last_cut[b] = (memory_state[24 + b] && select_memory[2 + b / LOADS])
                       || (s4_last_cut[b] && select_forward[2 + b / LOADS])
                       || (s1_seq[b] && select_fresh[2 + b / LOADS]);
    end
    for (int b = 0; b < 20; b++) begin
      entry_cut_time[b] = (memory_state[4 + b] && select_memory[4 + b / LOADS])
                       || (s4_cut_time[b] && select_forward[4 + b / LOADS]);
    end
    for (int b = 0; b < 16; b++) begin
      entry_window[b] = (memory_state[48 + b] && select_memory[6 + b / LOADS])
                     || (s4_window[b] && select_forward[6 + b / LOADS])
                     || (fresh_window[b] && select_fresh[6 + b / LOADS]);
    end
    for (int b = 0; b < 10; b++) begin
      entry_pending[b] = (((b < 8) ? memory_base[b] : memory_state[b - 6]) && select_memory[8])
                      || (s4_pending[b] && select_forward[8]);
    end
  end

  // S1 offset from the base and compare with the last cut
  logic [23:0] offset;
  logic [23:0] cut_distance;
  logic        stale;
  logic        past;
  logic        far_past;
  logic        cut;
  logic [TWB - 1:0] seq_next;

  assign offset = s1_seq - entry_base;
  assign cut_distance = entry_last_cut - s1_seq;
  assign stale = offset[23] && (offset[22:0] != 23'd0);
  assign past = !stale && (offset[23:TWB] != '0);
  assign far_past = (offset[23:TWB + 1] != '0) || (&offset[TWB:0]);
  assign cut = s1_trim && !stale && ((cut_distance == 24'd0) || cut_distance[23]);
  assign seq_next = s1_seq[TWB - 1:0] + 1'b1;

  // S1 bitmap controls
  assign s1_leave = (s1_trim && past) || s1_flow_write;
  assign s1_leave_all = (s1_trim && past && far_past) || s1_flow_write;
  assign s1_leave_low = entry_base[TWB - 1:0];
  assign s1_leave_high = seq_next;
  assign s1_keep_length = ~offset[TWB - 1:0];
  assign s1_mark = s1_trim && !stale;
  assign s1_mark_position = s1_seq[TWB - 1:0];
  assign s1_mark_offset = past ? TWB'(TW - 1) : offset[TWB - 1:0];
  assign s1_rotate = s1_leave ? seq_next : entry_base[TWB - 1:0];

  // S2 registers
  logic        s2_drain;
  logic [1:0]  s2_code;
  logic        s2_writes;
  logic        s2_store;
  logic [23:0] s2_seq;
  logic [7:0]  s2_tag;
  logic        s2_select;
  logic [2:0]  s2_slots;
  logic        s2_anchored;
  logic        s2_window_set;
  logic        s2_stale;
  logic        s2_cut;
  logic [23:0] s2_base;
  logic [9:0]  s2_pending;
  logic [15:0] s2_window;
  logic [23:0] s2_last_cut;
  logic [19:0] s2_cut_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_store <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_store <= s1_valid && s1_writes && !(s1_drain && !s1_anchored);
    end
  end

  always_ff @(posedge s2_clock) begin
    s2_drain <= s1_drain;
    s2_code <= s1_code;
    s2_writes <= s1_writes;
    s2_flow <= s1_flow;
    s2_seq <= s1_seq;
    s2_tag <= s1_tag;
    s2_select <= s1_select;
    s2_slots <= s1_slots;
    s2_anchored <= s1_anchored;
    s2_window_set <= s1_window_set;
    s2_stale <= s1_trim && stale;
    s2_cut <= cut;
    s2_base <= s1_leave ? fresh_base : entry_base;
    s2_pending <= entry_pending;
    s2_window <= s1_flow_write ? s1_window : entry_window;
    s2_last_cut <= s1_flow_write ? s1_seq : entry_last_cut;
    s2_cut_time <= s1_flow_write ? now_time : entry_cut_time;
  end

  // S2 status
  logic s2_trim;

  assign s2_trim = !s2_drain && (s2_code == OP_TRIM);
  assign s2_active = s2_valid && ((s2_trim && !s2_stale) || (!s2_drain && (s2_code == OP_FLOW_WRITE)));
  assign s2_update_return = s2_valid && s2_trim && !s2_cut;

  // S2 window cut
  logic [15:0] window_cut;
  logic [15:0] window_next;

  assign window_cut = s2_window - (s2_window >> md_shift);
  assign window_next = (window_cut < min_window) ? min_window : window_cut;

  // S3 registers
  logic        s3_drain;
  logic [1:0]  s3_code;
  logic        s3_writes;
  logic [23:0] s3_seq;
  logic [7:0]  s3_tag;
  logic        s3_select;
  logic [2:0]  s3_slots;
  logic        s3_anchored;
  logic        s3_window_set;
  logic        s3_cut;
  logic [23:0] s3_base;
  logic [9:0]  s3_pending;
  logic [15:0] s3_window;
  logic [23:0] s3_last_cut;
  logic [19:0] s3_cut_time;
  logic        s3_stale_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_store <= 1'b0;
      s3_stale_event <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_store <= s2_store;
      s3_stale_event <= s2_valid && s2_stale;
    end
  end

  always_ff @(posedge s3_clock) begin
    s3_drain <= s2_drain;
    s3_code <= s2_code;
    s3_writes <= s2_writes;
    s3_flow <= s2_flow;
    s3_seq <= s2_seq;
    s3_tag <= s2_tag;
    s3_select <= s2_select;
    s3_slots <= s2_slots;
    s3_anchored <= s2_anchored;
    s3_window_set <= s2_window_set;
    s3_cut <= s2_cut;
    s3_base <= s2_base;
    s3_pending <= s2_pending;
    s3_window <= s2_cut ? window_next : s2_window;
    s3_last_cut <= s2_cut ? (s2_seq + {8'd0, s2_window}) : s2_last_cut;
    s3_cut_time <= s2_cut ? now_time : s2_cut_time;
  end

  // S3 dropped count, and the pending count before extraction
  // The settled count adds the complement of every group count and one for
  // each group, rather than subtracting their total, so that synthesis builds
  // it as one adder tree.
  localparam int DROP_GROUPS = TW / 16;

  logic [9:0] s3_dropped;
  logic [9:0] s3_settled;

  always_comb begin
    s3_dropped = 10'd0;
    s3_settled = s3_pending + {9'd0, s3_mark_new} + 10'(DROP_GROUPS);
    for (int g = 0; g < DROP_GROUPS; g++) begin
      s3_dropped = s3_dropped + 10'(s3_drop_part[g]);
      s3_settled = s3_settled + ~10'(s3_drop_part[g]);
    end
  end

  // S4 registers
  logic        s4_drain;
  logic [1:0]  s4_code;
  logic [23:0] s4_seq;
  logic [7:0]  s4_tag;
  logic        s4_select;
  logic [2:0]  s4_slots;
  logic        s4_anchored;
  logic        s4_window_set;
  logic        s4_cut;
  logic [9:0]  s4_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_store <= 1'b0;
      s4_dropped <= 10'd0;
      s4_stale_event <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_store <= s3_store;
      s4_dropped <= s3_valid ? s3_dropped : 10'd0;
      s4_stale_event <= s3_stale_event;
    end
  end

  always_ff @(posedge s4_clock) begin
    s4_drain <= s3_drain;
    s4_code <= s3_code;
    s4_writes <= s3_writes;
    s4_flow <= s3_flow;
    s4_seq <= s3_seq;
    s4_tag <= s3_tag;
    s4_select <= s3_select;
    s4_slots <= s3_slots;
    s4_anchored <= s3_anchored;
    s4_window_set <= s3_window_set;
    s4_cut <= s3_cut;
    s4_base <= s3_base;
    s4_window <= s3_window;
    s4_last_cut <= s3_last_cut;
    s4_cut_time <= s3_cut_time;
    s4_settled <= s3_settled;
  end

  // S4 pending count after extraction
  assign s4_pending = s4_settled - {7'd0, s4_count};
  assign s4_owed = (s4_pending != 10'd0);
  assign s4_request_return = s4_valid ? (s4_slots - s4_count) : 3'd0;

  // S4 write-back
  assign write_state = {s4_window, s4_last_cut, s4_cut_time, s4_pending[9:8], 2'b00};
  assign write_base = {s4_base, s4_pending[7:0]};

  // S4 request words
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      s4_request_seq[k] = s4_base + 24'(s4_position[k]);
    end
  end

  assign s4_request_valid = s4_valid ? s4_found : 4'd0;

  // S4 update and response words
  logic s4_trim;
  logic s4_flow_read;
  logic s4_counter_read;
  logic [63:0] window_update;
  logic [63:0] flow_response;

  assign s4_trim = !s4_drain && (s4_code == OP_TRIM);
  assign s4_flow_read = !s4_drain && (s4_code == OP_FLOW_READ);
  assign s4_counter_read = !s4_drain && (s4_code == OP_COUNTER_READ);

  assign window_update = {TYPE_WINDOW_UPDATE, 2'b00, s4_flow, slice_id, s4_window, 8'd0, s4_seq};

  always_comb begin
    if (!s4_select) begin
      flow_response = {TYPE_FLOW_RESPONSE, s4_tag, 52'd0};
      flow_response[51:36] = s4_window;
      flow_response[35:12] = s4_anchored ? s4_last_cut : 24'd0;
      flow_response[11:2] = s4_anchored ? s4_pending : 10'd0;
      flow_response[1] = s4_anchored;
      flow_response[0] = s4_anchored && s4_owed;
    end else begin
      flow_response = {TYPE_FLOW_RESPONSE, s4_tag, 52'd0};
      flow_response[51:28] = s4_anchored ? s4_base : 24'd0;
      flow_response[27:8] = s4_anchored ? s4_cut_time : 20'd0;
      flow_response[0] = s4_window_set;
    end
  end

  assign s4_update_valid = s4_valid && ((s4_trim && s4_cut) || s4_flow_read || s4_counter_read);
  assign s4_update_word = s4_counter_read ? {TYPE_COUNTER_RESPONSE, s4_tag, 4'd0, stale_count, dropped_count}
                        : (s4_flow_read ? flow_response : window_update);

endmodule
