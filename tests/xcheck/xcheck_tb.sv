`timescale 1ns/1ps
// Four-state reset check of a level's netlist: with idle inputs, no control
// output may be X or Z once reset has acted, through the release and after it
module xcheck_tb;

  localparam int RESET_CYCLES = 24;
  localparam int CHECKED_CYCLES = 400;
  // The reset synchronizer and the slices' input flops take this many edges
  // before reset reaches the outputs
  localparam int SETTLE_EDGES = 4;

  logic clk_core = 1'b0;
  logic clk_ts = 1'b0;
  logic reset_active = 1'b1;
  wire  [2:0] control;

  always #0.476 clk_core = ~clk_core;
  always #1.6 clk_ts = ~clk_ts;

`ifdef XCHECK_TOP
  localparam string NAMES = "ntf_ready rtx_valid wnd_valid";
  wire  rst_core_n = !reset_active;
  logic rst_ts_n = 1'b0;
  wire  ntf_ready;
  wire  rtx_valid;
  wire  wnd_valid;

  cre_top dut (
    .clk_core          (clk_core),
    .clk_ts            (clk_ts),
    .rst_core_n        (rst_core_n),
    .rst_ts_n          (rst_ts_n),
    .ntf_valid         (1'b0),
    .ntf_data          (128'd0),
    .ntf_ready         (ntf_ready),
    .rtx_valid         (rtx_valid),
    .rtx_data          (),
    .rtx_credit        (1'b0),
    .wnd_valid         (wnd_valid),
    .wnd_data          (),
    .wnd_credit        (1'b0),
    .strap_rtx_credits (8'd16),
    .strap_wnd_credits (8'd16),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          ()
  );

  assign control = {ntf_ready, rtx_valid, wnd_valid};

  // The time-base reset is released on its own clock, a little later
  initial begin
    wait (!reset_active);
    repeat (3) @(posedge clk_ts);
    #0.7 rst_ts_n = 1'b1;
  end
`else
  localparam string NAMES = "op_credit req_valid upd_valid";
  wire op_credit;
  wire req_valid;
  wire upd_valid;

  cre_slice dut (
    .clk_core        (clk_core),
    .rst_core        (reset_active),
    .op_valid        (1'b0),
    .op_data         (64'd0),
    .op_credit       (op_credit),
    .req_valid       (req_valid),
    .req_data        (),
    .req_credit      (1'b0),
    .upd_valid       (upd_valid),
    .upd_data        (),
    .upd_credit      (1'b0),
    .now_time        (20'd0),
    .cfg_slice_id    (2'd0),
    .cfg_init_window (16'd256),
    .cfg_min_window  (16'd8),
    .cfg_md_shift    (3'd1),
    .cfg_sweep_bit   (5'd19),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  assign control = {op_credit, req_valid, upd_valid};
`endif

  initial begin
    int unknown;
    int edges;
    unknown = 0;
    edges = 0;
    repeat (RESET_CYCLES + CHECKED_CYCLES) begin
      @(posedge clk_core);
      edges++;
      if (edges == RESET_CYCLES) #0.3 reset_active = 1'b0;
      #0.2;
      if (edges >= SETTLE_EDGES && $isunknown(control)) begin
        unknown++;
        if (unknown <= 5)
          $display("edge %0d (%s): %s = %b", edges, edges < RESET_CYCLES ? "in reset" : "after release",
                   NAMES, control);
      end
    end
    if (unknown != 0)
      $error("XCHECK FAIL: control outputs unknown in %0d of %0d cycles", unknown,
             RESET_CYCLES + CHECKED_CYCLES - SETTLE_EDGES + 1);
    else
      $display("XCHECK PASS: %s known in all %0d cycles", NAMES,
               RESET_CYCLES + CHECKED_CYCLES - SETTLE_EDGES + 1);
    $finish;
  end

endmodule
