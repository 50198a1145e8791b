// Retransmit bitmap datapath of a slice, stages S1 to S4.
// The row is stored by absolute position (bit seq mod TRACK_WINDOW). In S2 we
// clear the bits that leave on a base advance, set the mark, and also rotate
// the row by the new base so that bit 0 is the oldest sequence. S3 finds the
// first four owed bits of the rotated row, and S4 clears them by absolute
// position, giving the row that is written back and forwarded.
module cre_slice_bitmap
  import cre_pkg::*;
#(
  parameter int TW = TRACK_WINDOW,
  parameter int TWB = (TW == 512) ? 9 : 8
) (
  input  logic             clk,
  input  logic             scan_en,

  // Stage valids, which open the stage registers' clock gates
  input  logic             s1_valid,
  input  logic             s2_valid,
  input  logic             s3_valid,

  // S1: memory row, forwarding and fresh-entry selects from S0
  input  logic [TW - 1:0]  memory_row,
  input  logic             issue_forward,
  input  logic             issue_anchored,

  // S1: controls worked out from the flow state
  input  logic             s1_leave,
  input  logic             s1_leave_all,
  input  logic [TWB - 1:0] s1_leave_low,
  input  logic [TWB - 1:0] s1_leave_high,
  input  logic [TWB - 1:0] s1_keep_length,
  input  logic             s1_mark,
  input  logic [TWB - 1:0] s1_mark_position,
  input  logic [TWB - 1:0] s1_mark_offset,
  input  logic [TWB - 1:0] s1_rotate,
  input  logic [2:0]       s1_slots,

  // S3 results
  output logic [4:0]       s3_drop_part [TW / 16],
  output logic             s3_mark_new,

  // S4 results
  output logic [TW - 1:0]  s4_row,
  output logic [TWB - 1:0] s4_position [4],
  output logic [3:0]       s4_found,
  output logic [2:0]       s4_count
);

  localparam int LOADS = 12;
  localparam int COPIES = (TW + LOADS - 1) / LOADS;
  localparam int GROUPS = TW / 8;
  localparam int DROP_WIDTH = 16;
  localparam int DROP_BITS = 5;
  localparam int DROP_GROUPS = TW / DROP_WIDTH;
  localparam int QUARTER = TW / 4;

  // Stage clock gates
  // A stage register loads only when the stage before it holds an operation.
  // An empty stage keeps its last contents, which no reader takes without
  // the stage's valid. The rows are gated by quarter, at the memory columns.
  logic [3:0] s2_row_clock;
  logic [3:0] s3_row_clock;
  logic [3:0] s4_row_clock;
  logic       s2_control_clock;
  logic       s3_control_clock;
  logic       s4_control_clock;

  for (genvar q = 0; q < 4; q++) begin : g_row_gate
    cre_clock_gate u_s2_gate (
      .clk       (clk),
      .enable    (s1_valid),
      .scan_en   (scan_en),
      .gated_clk (s2_row_clock[q])
    );

    cre_clock_gate u_s3_gate (
      .clk       (clk),
      .enable    (s2_valid),
      .scan_en   (scan_en),
      .gated_clk (s3_row_clock[q])
    );

    cre_clock_gate u_s4_gate (
      .clk       (clk),
      .enable    (s3_valid),
      .scan_en   (scan_en),
      .gated_clk (s4_row_clock[q])
    );
  end

  cre_clock_gate u_s2_control_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_control_clock)
  );

  cre_clock_gate u_s3_control_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_control_clock)
  );

  cre_clock_gate u_s4_control_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_control_clock)
  );

  // S1 select copies
  logic           select_memory [COPIES];
  logic           select_forward [COPIES];
  logic [TWB - 1:0] rotate_copy [COPIES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      select_memory[c] <= issue_anchored && !issue_forward;
      select_forward[c] <= issue_forward;
    end
  end

  // S1 row mux: memory, S4 forward, or empty for a fresh entry
  logic [TW - 1:0] s1_row;

  always_comb begin
    for (int j = 0; j < TW; j++) begin
      s1_row[j] = (memory_row[j] && select_memory[j / LOADS])
               || (s4_row[j] && select_forward[j / LOADS]);
    end
  end

  // S2 registers
  logic [TW - 1:0]  s2_row;
  logic             s2_leave;
  logic             s2_leave_all;
  logic [TWB - 1:0] s2_leave_low;
  logic [TWB - 1:0] s2_leave_high;
  logic [TWB - 1:0] s2_keep_length;
  logic             s2_mark;
  logic [TWB - 1:0] s2_mark_position;
  logic [TWB - 1:0] s2_mark_offset;
  logic [TWB - 1:0] s2_rotate;
  logic [2:0]       s2_slots;

  for (genvar q = 0; q < 4; q++) begin : g_s2_row
    always_ff @(posedge s2_row_clock[q]) begin
      s2_row[QUARTER * q +: QUARTER] <= s1_row[QUARTER * q +: QUARTER];
    end
  end

  // Each rotate copy drives bits of one quarter, or of two at a boundary, and
  // takes the gate of its first bit.
  for (genvar c = 0; c < COPIES; c++) begin : g_rotate_copy
    logic [TWB - 1:0] copy;

    always_ff @(posedge s2_row_clock[(LOADS * c) / QUARTER]) begin
      copy <= s1_rotate;
    end

    assign rotate_copy[c] = copy;
  end

  always_ff @(posedge s2_control_clock) begin
    s2_leave <= s1_leave;
    s2_leave_all <= s1_leave_all;
    s2_leave_low <= s1_leave_low;
    s2_leave_high <= s1_leave_high;
    s2_keep_length <= s1_keep_length;
    s2_mark <= s1_mark;
    s2_mark_position <= s1_mark_position;
    s2_mark_offset <= s1_mark_offset;
    s2_rotate <= s1_rotate;
    s2_slots <= s1_slots;
  end

  // S2 leaving bits by absolute position: the circular range [low, high)
  logic [TW - 1:0] from_low;
  logic [TW - 1:0] from_high;
  logic [TW - 1:0] leave_range;
  logic [TW - 1:0] leave_mask;
  logic [TW - 1:0] mark_mask;
  logic [TW - 1:0] s2_kept;
  logic [TW - 1:0] s2_marked;
  logic [TW - 1:0] s2_leaving;
  logic            s2_mark_new;

  assign from_low = {TW{1'b1}} << s2_leave_low;
  assign from_high = {TW{1'b1}} << s2_leave_high;
  assign leave_range = (s2_leave_low <= s2_leave_high) ? (from_low & ~from_high) : (from_low | ~from_high);
  assign leave_mask = s2_leave_all ? {TW{1'b1}} : (s2_leave ? leave_range : '0);
  assign mark_mask = s2_mark ? (TW'(1) << s2_mark_position) : '0;
  assign s2_leaving = s2_row & leave_mask;
  assign s2_kept = s2_row & ~leave_mask;
  assign s2_marked = s2_kept | mark_mask;
  assign s2_mark_new = s2_mark && !(|(s2_kept & mark_mask));

  // S2 dropped bits, counted in groups of 16
  // The groups are kept small because the leave mask arrives late in S2,
  // and S3 adds up the parts.
  logic [DROP_BITS - 1:0] drop_part [DROP_GROUPS];

  for (genvar g = 0; g < DROP_GROUPS; g++) begin : g_drop
    cre_slice_popcount #(
      .WIDTH      (DROP_WIDTH),
      .COUNT_BITS (DROP_BITS)
    ) u_count (
      .bits  (s2_leaving[DROP_WIDTH * g +: DROP_WIDTH]),
      .count (drop_part[g])
    );
  end

  // S2 rotate so that bit 0 is the new base
  logic [TW - 1:0] rotate_stage [TWB + 1];

  always_comb begin
    rotate_stage[0] = s2_row;
    for (int i = 0; i < TWB; i++) begin
      for (int j = 0; j < TW; j++) begin
        rotate_stage[i + 1][j] = rotate_copy[j / LOADS][i]
                               ? rotate_stage[i][(j + (1 << i)) % TW]
                               : rotate_stage[i][j];
      end
    end
  end

  // S2 leave and mark by offset from the new base
  logic [TW - 1:0] leave_offsets;
  logic [TW - 1:0] mark_offsets;
  logic [TW - 1:0] s2_ordered;

  assign leave_offsets = s2_leave_all ? {TW{1'b1}} : (s2_leave ? ({TW{1'b1}} << s2_keep_length) : '0);
  assign mark_offsets = s2_mark ? (TW'(1) << s2_mark_offset) : '0;
  assign s2_ordered = (rotate_stage[TWB] & ~leave_offsets) | mark_offsets;

  // S2 group counts, thermometer coded up to four
  logic [3:0] group_count [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0] bits_set;

    cre_slice_popcount #(
      .WIDTH      (8),
      .COUNT_BITS (4)
    ) u_count (
      .bits  (s2_ordered[8 * g +: 8]),
      .count (bits_set)
    );

    assign group_count[g] = {bits_set >= 4'd4, bits_set >= 4'd3, bits_set >= 4'd2, bits_set >= 4'd1};
  end

  // S3 registers
  logic [TW - 1:0]  s3_marked;
  logic [TW - 1:0]  s3_ordered;
  logic [3:0]       s3_group_count [GROUPS];
  logic [TWB - 1:0] s3_rotate;
  logic [2:0]       s3_slots;

  for (genvar q = 0; q < 4; q++) begin : g_s3_row
    always_ff @(posedge s3_row_clock[q]) begin
      s3_marked[QUARTER * q +: QUARTER] <= s2_marked[QUARTER * q +: QUARTER];
      s3_ordered[QUARTER * q +: QUARTER] <= s2_ordered[QUARTER * q +: QUARTER];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_s3_group
    always_ff @(posedge s3_row_clock[(8 * g) / QUARTER]) begin
      s3_group_count[g] <= group_count[g];
    end
  end

  for (genvar g = 0; g < DROP_GROUPS; g++) begin : g_s3_drop
    always_ff @(posedge s3_row_clock[(DROP_WIDTH * g) / QUARTER]) begin
      s3_drop_part[g] <= drop_part[g];
    end
  end

  always_ff @(posedge s3_control_clock) begin
    s3_mark_new <= s2_mark_new;
    s3_rotate <= s2_rotate;
    s3_slots <= s2_slots;
  end

  // S3 first four owed bits, oldest first
  logic [TWB - 1:0] s3_position [4];
  logic [3:0]       s3_found;
  logic [2:0]       s3_count;

  cre_slice_find #(
    .WIDTH      (TW),
    .INDEX_BITS (TWB)
  ) u_find (
    .bits        (s3_ordered),
    .group_count (s3_group_count),
    .limit       (s3_slots),
    .position    (s3_position),
    .found       (s3_found),
    .count       (s3_count)
  );

  // S4 registers
  logic [TW - 1:0]  s4_marked;
  logic [TWB - 1:0] s4_rotate;

  for (genvar q = 0; q < 4; q++) begin : g_s4_row
    always_ff @(posedge s4_row_clock[q]) begin
      s4_marked[QUARTER * q +: QUARTER] <= s3_marked[QUARTER * q +: QUARTER];
    end
  end

  always_ff @(posedge s4_control_clock) begin
    s4_rotate <= s3_rotate;
    s4_position <= s3_position;
    s4_found <= s3_found;
    s4_count <= s3_count;
  end

  // S4 clear the extracted bits by absolute position
  logic [TW - 1:0] clear_mask;

  always_comb begin
    clear_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (s4_found[k]) begin
        clear_mask = clear_mask | (TW'(1) << TWB'(s4_rotate + s4_position[k]));
      end
    end
  end

  assign s4_row = s4_marked & ~clear_mask;

endmodule
