`timescale 1ns/1ps
// Scan shift of a level's netlist: every chain must show the pattern at its
// scan output after exactly its length, in its polarity, with no X
module scan_flush_tb;
  `include "scan_chains.svh"

  // Cycles of 0011, then cycles with a single one, placed differently in
  // each chain so that crossed chains show
  localparam int BARS = 32;
  localparam int PATTERN = BARS + 64;

  logic               clock = 1'b0;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

`ifdef SCAN_TOP
  cre_top dut (
    .clk_core          (clock),
    .clk_ts            (clock),
    .rst_core_n        (1'b1),
    .rst_ts_n          (1'b1),
    .ntf_valid         (1'b0),
    .ntf_data          (128'd0),
    .ntf_ready         (),
    .rtx_valid         (),
    .rtx_data          (),
    .rtx_credit        (1'b0),
    .wnd_valid         (),
    .wnd_data          (),
    .wnd_credit        (1'b0),
    .strap_rtx_credits (8'd0),
    .strap_wnd_credits (8'd0),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  cre_slice dut (
    .clk_core        (clock),
    .rst_core        (1'b0),
    .op_valid        (1'b0),
    .op_data         (64'd0),
    .op_credit       (),
    .req_valid       (),
    .req_data        (),
    .req_credit      (1'b0),
    .upd_valid       (),
    .upd_data        (),
    .upd_credit      (1'b0),
    .now_time        (20'd0),
    .cfg_slice_id    (2'd0),
    .cfg_init_window (16'd0),
    .cfg_min_window  (16'd0),
    .cfg_md_shift    (3'd0),
    .cfg_sweep_bit   (5'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  function automatic logic pattern(int chain, int position);
    if (position < BARS) return position % 4 >= 2;
    if (position < PATTERN) return position - BARS == (5 * chain) % 64;
    return 1'b0;
  endfunction

  initial begin
    int longest;
    int wrong [CHAINS];
    int checked [CHAINS];
    int failed;
    longest = 0;
    foreach (LENGTH[c]) begin
      if (LENGTH[c] > longest) longest = LENGTH[c];
      wrong[c] = 0;
      checked[c] = 0;
    end

    // After edge k the last of L flops holds the bit taken at edge k - L + 1
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern(c, 0);
    for (int k = 0; k < longest + PATTERN; k++) begin
      #5 clock = 1'b1;
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        int position;
        logic want;
        position = k - LENGTH[c] + 1;
        if (position >= 0 && position < PATTERN) begin
          want = pattern(c, position) ^ INVERTED[c];
          checked[c]++;
          if (scan_out[c] !== want) begin
            wrong[c]++;
            if (wrong[c] <= 3)
              $display("chain %0d: bit %0d of the pattern reads %b at the output, expected %b",
                       c, position, scan_out[c], want);
          end
        end
        scan_in[c] = pattern(c, k + 1);
      end
      #4 clock = 1'b0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops%s, %0d of %0d bits wrong", c, LENGTH[c],
               INVERTED[c] ? ", inverted" : "", wrong[c], checked[c]);
      if (wrong[c] != 0 || checked[c] != PATTERN) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
