// Forsterite-CRE top level
//
// Notifications pass the input stage, the classifier and dispatch, which
// sends each operation to slice flow[1:0] against that slice's queue credits.
// Each slice's words come back through FIFOs in the strip below it. Requests
// of slices 0-1 and 2-3 merge into spill queues A and B, and a final
// round-robin arbiter feeds rtx_*. Window updates of all slices and global
// read responses merge into spill queue W, which feeds wnd_*.

module cre_top
  import cre_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ts,
  input  logic         rst_core_n,
  input  logic         rst_ts_n,
  input  logic         ntf_valid,
  input  logic [127:0] ntf_data,
  output logic         ntf_ready,
  output logic         rtx_valid,
  output logic [63:0]  rtx_data,
  input  logic         rtx_credit,
  output logic         wnd_valid,
  output logic [63:0]  wnd_data,
  input  logic         wnd_credit,
  input  logic [7:0]   strap_rtx_credits,
  input  logic [7:0]   strap_wnd_credits,
  input  logic         scan_en,
  // Chains 16 to 19 are read only once the layout flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Resets and time base
  logic                   released;
  logic                   reset_lead;
  logic                   reset;
  logic                   ports_open;
  logic [TIME_BITS-1:0]   time_now;

  // Front end
  logic                   head_valid;
  logic [127:0]           head_data;
  logic                   head_pop;
  logic                   word_valid;
  logic                   word_taken;
  logic                   is_operation;
  logic                   is_global_write;
  logic                   is_global_read;
  logic [1:0]             word_slice;
  logic [63:0]            word_operation;
  logic [7:0]             word_address;
  logic [WINDOW_BITS-1:0] word_value;
  logic                   write_enable;
  logic                   read_enable;
  logic                   unknown_taken;
  logic [SLICES-1:0]      op_valid;
  logic [63:0]            op_data;
  logic [SLICES-1:0]      op_credit;

  // Global registers and read responses
  logic [WINDOW_BITS-1:0] init_window;
  logic [WINDOW_BITS-1:0] min_window;
  logic [2:0]             md_shift;
  logic [4:0]             sweep_bit;
  logic                   response_room;
  logic                   response_valid;
  logic [63:0]            response_data;

  // Strip toward the merges
  logic [SLICES-1:0]      request_valid;
  logic [SLICES-1:0][63:0] request_data;
  logic [SLICES-1:0]      request_pop;
  logic [SLICES:0]        update_valid;
  logic [SLICES:0][63:0]  update_data;
  logic [SLICES:0]        update_pop;

  // Slice buses
  logic [SLICES-1:0]      slice_reset;
  logic [SLICES-1:0]      slice_op_valid;
  logic [63:0]            slice_op_data [SLICES];
  logic [SLICES-1:0]      slice_op_credit;
  logic [SLICES-1:0]      slice_req_valid;
  logic [63:0]            slice_req_data [SLICES];
  logic [SLICES-1:0]      slice_req_credit;
  logic [SLICES-1:0]      slice_upd_valid;
  logic [63:0]            slice_upd_data [SLICES];
  logic [SLICES-1:0]      slice_upd_credit;
  logic [TIME_BITS-1:0]   slice_now_time [SLICES];
  logic [WINDOW_BITS-1:0] slice_init_window [SLICES];
  logic [WINDOW_BITS-1:0] slice_min_window [SLICES];
  logic [2:0]             slice_md_shift [SLICES];
  logic [4:0]             slice_sweep_bit [SLICES];

  // Request path
  logic                   merge_a_valid;
  logic [63:0]            merge_a_data;
  logic                   merge_b_valid;
  logic [63:0]            merge_b_data;
  logic                   spill_a_ready;
  logic                   spill_b_ready;
  logic [1:0]             spill_valid;
  logic [1:0][63:0]       spill_data;
  logic [1:0]             spill_pop;
  logic                   final_valid;
  logic [63:0]            final_data;
  logic                   rtx_send;

  // Window-update path
  logic                   merge_w_valid;
  logic [63:0]            merge_w_data;
  logic                   spill_w_ready;
  logic                   spill_w_valid;
  logic [63:0]            spill_w_data;
  logic                   wnd_send;

  // Core reset
  cre_reset_sync #(
    .STRETCH(2)
  ) u_core_reset (
    .clk(clk_core),
    .reset_pin_n(rst_core_n),
    .released(released),
    .reset_lead(reset_lead),
    .reset(reset)
  );

  // Ports stay closed until the top and every slice have left reset
  always_ff @(posedge clk_core) begin
    ports_open <= released && !reset;
  end

  // Time base
  cre_time_base u_time_base (
    .clk_ts(clk_ts),
    .rst_ts_n(rst_ts_n),
    .clk_core(clk_core),
    .time_now(time_now)
  );

  // Notification input
  cre_input_stage u_input_stage (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .released(released),
    .ports_open(ports_open),
    .ntf_valid(ntf_valid),
    .ntf_data(ntf_data),
    .ntf_ready(ntf_ready),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  cre_classifier u_classifier (
    .clk(clk_core),
    .reset(reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .word_valid(word_valid),
    .word_taken(word_taken),
    .is_operation(is_operation),
    .is_global_write(is_global_write),
    .is_global_read(is_global_read),
    .slice(word_slice),
    .operation(word_operation),
    .address(word_address),
    .write_value(word_value)
  );

  cre_dispatch u_dispatch (
    .clk(clk_core),
    .reset(reset),
    .word_valid(word_valid),
    .word_taken(word_taken),
    .is_operation(is_operation),
    .is_global_write(is_global_write),
    .is_global_read(is_global_read),
    .slice(word_slice),
    .operation(word_operation),
    .credit_return(op_credit),
    .response_room(response_room),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .unknown_taken(unknown_taken),
    .op_valid(op_valid),
    .op_data(op_data)
  );

  cre_config u_config (
    .clk(clk_core),
    .reset(reset),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .unknown_taken(unknown_taken),
    .address(word_address),
    .write_value(word_value),
    .tag(word_operation[OP_TAG_HI:OP_TAG_LO]),
    .time_now(time_now),
    .init_window(init_window),
    .min_window(min_window),
    .md_shift(md_shift),
    .sweep_bit(sweep_bit),
    .response_room(response_room),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_pop(update_pop[SLICES])
  );

  // Strips
  for (genvar index = 0; index < SLICES; index++) begin : g_strip
    cre_strip u_strip (
      .clk(clk_core),
      .reset(reset),
      .scan_en(scan_en),
      .reset_lead(reset_lead),
      .op_valid(op_valid[index]),
      .op_data(op_data),
      .op_credit(op_credit[index]),
      .time_now(time_now),
      .init_window(init_window),
      .min_window(min_window),
      .md_shift(md_shift),
      .sweep_bit(sweep_bit),
      .request_valid(request_valid[index]),
      .request_data(request_data[index]),
      .request_pop(request_pop[index]),
      .update_valid(update_valid[index]),
      .update_data(update_data[index]),
      .update_pop(update_pop[index]),
      .slice_reset(slice_reset[index]),
      .slice_op_valid(slice_op_valid[index]),
      .slice_op_data(slice_op_data[index]),
      .slice_op_credit(slice_op_credit[index]),
      .slice_req_valid(slice_req_valid[index]),
      .slice_req_data(slice_req_data[index]),
      .slice_req_credit(slice_req_credit[index]),
      .slice_upd_valid(slice_upd_valid[index]),
      .slice_upd_data(slice_upd_data[index]),
      .slice_upd_credit(slice_upd_credit[index]),
      .slice_now_time(slice_now_time[index]),
      .slice_init_window(slice_init_window[index]),
      .slice_min_window(slice_min_window[index]),
      .slice_md_shift(slice_md_shift[index]),
      .slice_sweep_bit(slice_sweep_bit[index])
    );
  end

  // Slices

  cre_slice u_slice0 (
    .clk_core(clk_core),
    .rst_core(slice_reset[0]),
    .op_valid(slice_op_valid[0]),
    .op_data(slice_op_data[0]),
    .op_credit(slice_op_credit[0]),
    .req_valid(slice_req_valid[0]),
    .req_data(slice_req_data[0]),
    .req_credit(slice_req_credit[0]),
    .upd_valid(slice_upd_valid[0]),
    .upd_data(slice_upd_data[0]),
    .upd_credit(slice_upd_credit[0]),
    .now_time(slice_now_time[0]),
    .cfg_slice_id(2'd0),
    .cfg_init_window(slice_init_window[0]),
    .cfg_min_window(slice_min_window[0]),
    .cfg_md_shift(slice_md_shift[0]),
    .cfg_sweep_bit(slice_sweep_bit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  cre_slice u_slice1 (
    .clk_core(clk_core),
    .rst_core(slice_reset[1]),
    .op_valid(slice_op_valid[1]),
    .op_data(slice_op_data[1]),
    .op_credit(slice_op_credit[1]),
    .req_valid(slice_req_valid[1]),
    .req_data(slice_req_data[1]),
    .req_credit(slice_req_credit[1]),
    .upd_valid(slice_upd_valid[1]),
    .upd_data(slice_upd_data[1]),
    .upd_credit(slice_upd_credit[1]),
    .now_time(slice_now_time[1]),
    .cfg_slice_id(2'd1),
    .cfg_init_window(slice_init_window[1]),
    .cfg_min_window(slice_min_window[1]),
    .cfg_md_shift(slice_md_shift[1]),
    .cfg_sweep_bit(slice_sweep_bit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  cre_slice u_slice2 (
    .clk_core(clk_core),
    .rst_core(slice_reset[2]),
    .op_valid(slice_op_valid[2]),
    .op_data(slice_op_data[2]),
    .op_credit(slice_op_credit[2]),
    .req_valid(slice_req_valid[2]),
    .req_data(slice_req_data[2]),
    .req_credit(slice_req_credit[2]),
    .upd_valid(slice_upd_valid[2]),
    .upd_data(slice_upd_data[2]),
    .upd_credit(slice_upd_credit[2]),
    .now_time(slice_now_time[2]),
    .cfg_slice_id(2'd2),
    .cfg_init_window(slice_init_window[2]),
    .cfg_min_window(slice_min_window[2]),
    .cfg_md_shift(slice_md_shift[2]),
    .cfg_sweep_bit(slice_sweep_bit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  cre_slice u_slice3 (
    .clk_core(clk_core),
    .rst_core(slice_reset[3]),
    .op_valid(slice_op_valid[3]),
    .op_data(slice_op_data[3]),
    .op_credit(slice_op_credit[3]),
    .req_valid(slice_req_valid[3]),
    .req_data(slice_req_data[3]),
    .req_credit(slice_req_credit[3]),
    .upd_valid(slice_upd_valid[3]),
    .upd_data(slice_upd_data[3]),
    .upd_credit(slice_upd_credit[3]),
    .now_time(slice_now_time[3]),
    .cfg_slice_id(2'd3),
    .cfg_init_window(slice_init_window[3]),
    .cfg_min_window(slice_min_window[3]),
    .cfg_md_shift(slice_md_shift[3]),
    .cfg_sweep_bit(slice_sweep_bit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Chains 16 to 19 are stitched in the layout flow
  assign scan_out[19:16] = '0;

  // Request merges into spill queues A and B
  cre_merge #(
    .COUNT(2),
    .WIDTH(64)
  ) u_merge_a (
    .clk(clk_core),
    .reset(reset),
    .in_valid(request_valid[1:0]),
    .in_data(request_data[1:0]),
    .in_pop(request_pop[1:0]),
    .out_valid(merge_a_valid),
    .out_data(merge_a_data),
    .out_ready(spill_a_ready)
  );

  cre_merge #(
    .COUNT(2),
    .WIDTH(64)
  ) u_merge_b (
    .clk(clk_core),
    .reset(reset),
    .in_valid(request_valid[3:2]),
    .in_data(request_data[3:2]),
    .in_pop(request_pop[3:2]),
    .out_valid(merge_b_valid),
    .out_data(merge_b_data),
    .out_ready(spill_b_ready)
  );

  cre_spill_queue #(
    .WIDTH(64)
  ) u_spill_a (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(merge_a_valid),
    .in_data(merge_a_data),
    .in_ready(spill_a_ready),
    .out_valid(spill_valid[0]),
    .out_data(spill_data[0]),
    .out_pop(spill_pop[0])
  );

  cre_spill_queue #(
    .WIDTH(64)
  ) u_spill_b (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(merge_b_valid),
    .in_data(merge_b_data),
    .in_ready(spill_b_ready),
    .out_valid(spill_valid[1]),
    .out_data(spill_data[1]),
    .out_pop(spill_pop[1])
  );

  // Final request arbiter and port
  cre_merge #(
    .COUNT(2),
    .WIDTH(64)
  ) u_final_arbiter (
    .clk(clk_core),
    .reset(reset),
    .in_valid(spill_valid),
    .in_data(spill_data),
    .in_pop(spill_pop),
    .out_valid(final_valid),
    .out_data(final_data),
    .out_ready(rtx_send)
  );

  cre_credit_port #(
    .WIDTH(64)
  ) u_rtx_port (
    .clk(clk_core),
    .reset(reset),
    .released(released),
    .strap_credits(strap_rtx_credits),
    .credit_pulse(rtx_credit),
    .in_valid(final_valid),
    .in_data(final_data),
    .in_pop(rtx_send),
    .port_valid(rtx_valid),
    .port_data(rtx_data)
  );

  // Window-update merge, spill queue W and port
  assign update_valid[SLICES] = response_valid;
  assign update_data[SLICES] = response_data;

  cre_merge #(
    .COUNT(SLICES + 1),
    .WIDTH(64)
  ) u_merge_w (
    .clk(clk_core),
    .reset(reset),
    .in_valid(update_valid),
    .in_data(update_data),
    .in_pop(update_pop),
    .out_valid(merge_w_valid),
    .out_data(merge_w_data),
    .out_ready(spill_w_ready)
  );

  cre_spill_queue #(
    .WIDTH(64)
  ) u_spill_w (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(merge_w_valid),
    .in_data(merge_w_data),
    .in_ready(spill_w_ready),
    .out_valid(spill_w_valid),
    .out_data(spill_w_data),
    .out_pop(wnd_send)
  );

  cre_credit_port #(
    .WIDTH(64)
  ) u_wnd_port (
    .clk(clk_core),
    .reset(reset),
    .released(released),
    .strap_credits(strap_wnd_credits),
    .credit_pulse(wnd_credit),
    .in_valid(spill_w_valid),
    .in_data(spill_w_data),
    .in_pop(wnd_send),
    .port_valid(wnd_valid),
    .port_data(wnd_data)
  );

endmodule
