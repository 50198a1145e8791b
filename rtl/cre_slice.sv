// Slice partition of the congestion reaction engine, 256 flows.
// Operations from the top pass the queue, issue at S0 with a read of the six
// flow memories, update the flow state and the retransmit bitmap in S1 to S3,
// and write back in S4, where request and update words are formed. Every
// input is captured in a flop and every output leaves from one.
module cre_slice
  import cre_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        op_valid,
  input  logic [63:0] op_data,
  output logic        op_credit,

  output logic        req_valid,
  output logic [63:0] req_data,
  input  logic        req_credit,

  output logic        upd_valid,
  output logic [63:0] upd_data,
  input  logic        upd_credit,

  input  logic [19:0] now_time,
  input  logic [1:0]  cfg_slice_id,
  input  logic [15:0] cfg_init_window,
  input  logic [15:0] cfg_min_window,
  input  logic [2:0]  cfg_md_shift,
  input  logic [4:0]  cfg_sweep_bit,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int TW = TRACK_WINDOW;
  localparam int TWB = (TW == 512) ? 9 : 8;
  localparam int ROW_WORD = TW / 4;
  localparam int MEMORY_GROUPS = 6;
  localparam int STATE_GROUP = 4;
  localparam int BASE_GROUP = 5;

  if ((TW != 256) && (TW != 512)) begin : g_window_check
    $error("TRACK_WINDOW must be 256 or 512");
  end

  // Scan chains are stitched in layout
  assign scan_out = 4'd0;

  // Input capture
  logic        rst;
  logic        request_credit;
  logic        update_credit;
  logic [19:0] time_now;
  logic [1:0]  slice_id;
  logic [15:0] init_window;
  logic [15:0] min_window;
  logic [2:0]  md_shift;
  logic [4:0]  sweep_bit;

  always_ff @(posedge clk_core) begin
    rst <= rst_core;
    request_credit <= req_credit;
    update_credit <= upd_credit;
    time_now <= now_time;
    slice_id <= cfg_slice_id;
    init_window <= cfg_init_window;
    min_window <= cfg_min_window;
    md_shift <= cfg_md_shift;
    sweep_bit <= cfg_sweep_bit;
  end

  // Queue
  logic        s0_valid;
  logic [63:0] s0_word;
  logic [7:0]  s0_next_flow;
  logic [7:0]  s0_flow_copy [MEMORY_GROUPS];
  logic        s0_issue;

  cre_slice_ingress #(
    .FLOW_COPIES (MEMORY_GROUPS)
  ) u_ingress (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .op_credit    (op_credit),
    .s0_valid     (s0_valid),
    .s0_word      (s0_word),
    .s0_next_flow (s0_next_flow),
    .s0_flow_copy (s0_flow_copy),
    .s0_issue     (s0_issue)
  );

  // Issue control
  logic        s2_valid;
  logic        s3_valid;
  logic [7:0]  s2_flow;
  logic        s2_active;
  logic        s2_update_return;
  logic        s4_stale_event;
  logic        s3_store;
  logic [7:0]  s3_flow;
  logic        s4_valid;
  logic        s4_writes;
  logic        s4_store;
  logic [7:0]  s4_flow;
  logic        s4_owed;
  logic [2:0]  s4_request_return;
  logic [9:0]  s4_dropped;
  logic        request_sent;
  logic        update_sent;
  logic        memory_enable [MEMORY_GROUPS];
  logic        memory_write [MEMORY_GROUPS];
  logic [7:0]  memory_address [MEMORY_GROUPS];
  logic        issue_forward;
  logic        issue_anchored;
  logic        s1_valid;
  logic        s1_drain;
  logic [1:0]  s1_code;
  logic        s1_writes;
  logic [7:0]  s1_flow;
  logic [23:0] s1_seq;
  logic [15:0] s1_window;
  logic [7:0]  s1_tag;
  logic        s1_select;
  logic [2:0]  s1_slots;
  logic        s1_anchored;
  logic        s1_window_set;

  cre_slice_issue #(
    .MEMORY_GROUPS     (MEMORY_GROUPS)
  ) u_issue (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .s0_valid          (s0_valid),
    .s0_word           (s0_word),
    .s0_next_flow      (s0_next_flow),
    .s0_flow_copy      (s0_flow_copy),
    .s0_issue          (s0_issue),
    .s2_flow           (s2_flow),
    .s2_active         (s2_active),
    .s2_update_return  (s2_update_return),
    .s3_store          (s3_store),
    .s3_flow           (s3_flow),
    .s4_valid          (s4_valid),
    .s4_writes         (s4_writes),
    .s4_store          (s4_store),
    .s4_flow           (s4_flow),
    .s4_owed           (s4_owed),
    .s4_request_return (s4_request_return),
    .request_sent      (request_sent),
    .update_sent       (update_sent),
    .sweep_bit         (sweep_bit),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .issue_forward     (issue_forward),
    .issue_anchored    (issue_anchored),
    .s1_valid          (s1_valid),
    .s1_drain          (s1_drain),
    .s1_code           (s1_code),
    .s1_writes         (s1_writes),
    .s1_flow           (s1_flow),
    .s1_seq            (s1_seq),
    .s1_window         (s1_window),
    .s1_tag            (s1_tag),
    .s1_select         (s1_select),
    .s1_slots          (s1_slots),
    .s1_anchored       (s1_anchored),
    .s1_window_set     (s1_window_set)
  );

  // Flow memories
  logic [TW - 1:0] memory_row;
  logic [TW - 1:0] write_row;
  logic [63:0]     memory_state;
  logic [63:0]     write_state;
  logic [31:0]     memory_base;
  logic [31:0]     write_base;

  for (genvar m = 0; m < 4; m++) begin : g_bitmap
    if (TW == 512) begin : g_wide
      cre_sram_256x128 u_sram (
        .clk        (clk_core),
        .enable     (memory_enable[m]),
        .write      (memory_write[m]),
        .address    (memory_address[m]),
        .write_data (write_row[ROW_WORD * m +: ROW_WORD]),
        .read_data  (memory_row[ROW_WORD * m +: ROW_WORD])
      );
    end else begin : g_narrow
      cre_sram_256x64 u_sram (
        .clk        (clk_core),
        .enable     (memory_enable[m]),
        .write      (memory_write[m]),
        .address    (memory_address[m]),
        .write_data (write_row[ROW_WORD * m +: ROW_WORD]),
        .read_data  (memory_row[ROW_WORD * m +: ROW_WORD])
      );
    end
  end

  cre_sram_256x64 u_state (
    .clk        (clk_core),
    .enable     (memory_enable[STATE_GROUP]),
    .write      (memory_write[STATE_GROUP]),
    .address    (memory_address[STATE_GROUP]),
    .write_data (write_state),
    .read_data  (memory_state)
  );

  cre_sram_256x32 u_base (
    .clk        (clk_core),
    .enable     (memory_enable[BASE_GROUP]),
    .write      (memory_write[BASE_GROUP]),
    .address    (memory_address[BASE_GROUP]),
    .write_data (write_base),
    .read_data  (memory_base)
  );

  // Flow state
  logic             s1_leave;
  logic             s1_leave_all;
  logic [TWB - 1:0] s1_leave_low;
  logic [TWB - 1:0] s1_leave_high;
  logic [TWB - 1:0] s1_keep_length;
  logic             s1_mark;
  logic [TWB - 1:0] s1_mark_position;
  logic [TWB - 1:0] s1_mark_offset;
  logic [TWB - 1:0] s1_rotate;
  logic [4:0]       s3_drop_part [TW / 16];
  logic             s3_mark_new;
  logic [TWB - 1:0] s4_position [4];
  logic [3:0]       s4_found;
  logic [2:0]       s4_count;
  logic [23:0]      s4_request_seq [4];
  logic [3:0]       s4_request_valid;
  logic             s4_update_valid;
  logic [63:0]      s4_update_word;
  logic [23:0]      stale_count;
  logic [23:0]      dropped_count;

  cre_slice_flow u_flow (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .now_time          (time_now),
    .init_window       (init_window),
    .min_window        (min_window),
    .md_shift          (md_shift),
    .slice_id          (slice_id),
    .stale_count       (stale_count),
    .dropped_count     (dropped_count),
    .issue_forward     (issue_forward),
    .issue_anchored    (issue_anchored),
    .s1_valid          (s1_valid),
    .s1_drain          (s1_drain),
    .s1_code           (s1_code),
    .s1_writes         (s1_writes),
    .s1_flow           (s1_flow),
    .s1_seq            (s1_seq),
    .s1_window         (s1_window),
    .s1_tag            (s1_tag),
    .s1_select         (s1_select),
    .s1_slots          (s1_slots),
    .s1_anchored       (s1_anchored),
    .s1_window_set     (s1_window_set),
    .memory_state      (memory_state),
    .memory_base       (memory_base),
    .s1_leave          (s1_leave),
    .s1_leave_all      (s1_leave_all),
    .s1_leave_low      (s1_leave_low),
    .s1_leave_high     (s1_leave_high),
    .s1_keep_length    (s1_keep_length),
    .s1_mark           (s1_mark),
    .s1_mark_position  (s1_mark_position),
    .s1_mark_offset    (s1_mark_offset),
    .s1_rotate         (s1_rotate),
    .s3_drop_part      (s3_drop_part),
    .s3_mark_new       (s3_mark_new),
    .s4_position       (s4_position),
    .s4_found          (s4_found),
    .s4_count          (s4_count),
    .s2_valid          (s2_valid),
    .s3_valid          (s3_valid),
    .s2_flow           (s2_flow),
    .s2_active         (s2_active),
    .s2_update_return  (s2_update_return),
    .s4_stale_event    (s4_stale_event),
    .s3_store          (s3_store),
    .s3_flow           (s3_flow),
    .s4_valid          (s4_valid),
    .s4_writes         (s4_writes),
    .s4_store          (s4_store),
    .s4_flow           (s4_flow),
    .s4_owed           (s4_owed),
    .s4_request_return (s4_request_return),
    .s4_dropped        (s4_dropped),
    .write_state       (write_state),
    .write_base        (write_base),
    .s4_request_seq    (s4_request_seq),
    .s4_request_valid  (s4_request_valid),
    .s4_update_valid   (s4_update_valid),
    .s4_update_word    (s4_update_word)
  );

  // Bitmap
  cre_slice_bitmap #(
    .TW  (TW),
    .TWB (TWB)
  ) u_bitmap (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .s1_valid         (s1_valid),
    .s2_valid         (s2_valid),
    .s3_valid         (s3_valid),
    .memory_row       (memory_row),
    .issue_forward    (issue_forward),
    .issue_anchored   (issue_anchored),
    .s1_leave         (s1_leave),
    .s1_leave_all     (s1_leave_all),
    .s1_leave_low     (s1_leave_low),
    .s1_leave_high    (s1_leave_high),
    .s1_keep_length   (s1_keep_length),
    .s1_mark          (s1_mark),
    .s1_mark_position (s1_mark_position),
    .s1_mark_offset   (s1_mark_offset),
    .s1_rotate        (s1_rotate),
    .s1_slots         (s1_slots),
    .s3_drop_part     (s3_drop_part),
    .s3_mark_new      (s3_mark_new),
    .s4_row           (write_row),
    .s4_position      (s4_position),
    .s4_found         (s4_found),
    .s4_count         (s4_count)
  );

  // Event counters
  cre_slice_counters u_counters (
    .clk           (clk_core),
    .rst           (rst),
    // Both counters move as an operation leaves S4, where a counter read takes
    // them, so a read counts exactly the operations that arrived before it.
    .stale_event   (s4_stale_event),
    .dropped       (s4_dropped),
    .stale_count   (stale_count),
    .dropped_count (dropped_count)
  );

  // Output
  cre_slice_output u_output (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .slice_id         (slice_id),
    .s4_flow          (s4_flow),
    .s4_request_seq   (s4_request_seq),
    .s4_request_valid (s4_request_valid),
    .s4_update_valid  (s4_update_valid),
    .s4_update_word   (s4_update_word),
    .request_credit   (request_credit),
    .update_credit    (update_credit),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .upd_valid        (upd_valid),
    .upd_data         (upd_data),
    .request_sent     (request_sent),
    .update_sent      (update_sent)
  );

endmodule
