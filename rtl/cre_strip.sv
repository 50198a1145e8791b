// Strip logic below one slice: one register stage on each slice bus
//
// Operations, settings, time and reset go to the slice through one flop
// stage. The slice's request and update words land in two eight-entry FIFOs,
// whose entries are the register stage in that direction, and each pop sends
// a credit back to the slice.

module cre_strip
  import cre_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   reset_lead,

  // Top side
  input  logic                   op_valid,
  input  logic [63:0]            op_data,
  output logic                   op_credit,
  input  logic [TIME_BITS-1:0]   time_now,
  input  logic [WINDOW_BITS-1:0] init_window,
  input  logic [WINDOW_BITS-1:0] min_window,
  input  logic [2:0]             md_shift,
  input  logic [4:0]             sweep_bit,
  output logic                   request_valid,
  output logic [63:0]            request_data,
  input  logic                   request_pop,
  output logic                   update_valid,
  output logic [63:0]            update_data,
  input  logic                   update_pop,

  // Slice side
  output logic                   slice_reset,
  output logic                   slice_op_valid,
  output logic [63:0]            slice_op_data,
  input  logic                   slice_op_credit,
  input  logic                   slice_req_valid,
  input  logic [63:0]            slice_req_data,
  output logic                   slice_req_credit,
  input  logic                   slice_upd_valid,
  input  logic [63:0]            slice_upd_data,
  output logic                   slice_upd_credit,
  output logic [TIME_BITS-1:0]   slice_now_time,
  output logic [WINDOW_BITS-1:0] slice_init_window,
  output logic [WINDOW_BITS-1:0] slice_min_window,
  output logic [2:0]             slice_md_shift,
  output logic [4:0]             slice_sweep_bit
);

  // Control toward and from the slice
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_op_valid <= 1'b0;
      slice_req_credit <= 1'b0;
      slice_upd_credit <= 1'b0;
      op_credit <= 1'b0;
    end else begin
      slice_op_valid <= op_valid;
      slice_req_credit <= request_pop;
      slice_upd_credit <= update_pop;
      op_credit <= slice_op_credit;
    end
  end

  // Data, settings, time and reset toward the slice
  always_ff @(posedge clk) begin
    slice_reset <= reset_lead;
    slice_op_data <= op_data;
    slice_now_time <= time_now;
    slice_init_window <= init_window;
    slice_min_window <= min_window;
    slice_md_shift <= md_shift;
    slice_sweep_bit <= sweep_bit;
  end

  // Words from the slice
  cre_flop_fifo #(
    .WIDTH(64),
    .DEPTH(STRIP_FIFO_DEPTH)
  ) u_request_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(slice_req_valid),
    .push_data(slice_req_data),
    .head_valid(request_valid),
    .head_data(request_data),
    .pop(request_pop)
  );

  cre_flop_fifo #(
    .WIDTH(64),
    .DEPTH(STRIP_FIFO_DEPTH)
  ) u_update_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(slice_upd_valid),
    .push_data(slice_upd_data),
    .head_valid(update_valid),
    .head_data(update_data),
    .pop(update_pop)
  );

endmodule
