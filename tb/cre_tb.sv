`timescale 1ns/1ps
// Top-level testbench of cre_top
module cre_tb;
  import cre_pkg::*;

  logic         clk_core = 1'b0;
  logic         clk_ts = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ts_n = 1'b0;
  logic         ntf_valid = 1'b0;
  logic [127:0] ntf_data = '0;
  logic         ntf_ready;
  logic         rtx_valid;
  logic [63:0]  rtx_data;
  logic         rtx_credit;
  logic         wnd_valid;
  logic [63:0]  wnd_data;
  logic         wnd_credit;
  logic         rtx_credit_receiver;
  logic         wnd_credit_receiver;
  logic         bench_credit = 1'b0;
  logic [7:0]   strap_rtx_credits = 8'd16;
  logic [7:0]   strap_wnd_credits = 8'd16;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic [19:0]  ts_count = '0;

  cre_top dut (
    .clk_core          (clk_core),
    .clk_ts            (clk_ts),
    .rst_core_n        (rst_core_n),
    .rst_ts_n          (rst_ts_n),
    .ntf_valid         (ntf_valid),
    .ntf_data          (ntf_data),
    .ntf_ready         (ntf_ready),
    .rtx_valid         (rtx_valid),
    .rtx_data          (rtx_data),
    .rtx_credit        (rtx_credit),
    .wnd_valid         (wnd_valid),
    .wnd_data          (wnd_data),
    .wnd_credit        (wnd_credit),
    .strap_rtx_credits (strap_rtx_credits),
    .strap_wnd_credits (strap_wnd_credits),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  cre_receiver #(.NAME("rtx")) rx_rtx (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .valid      (rtx_valid === 1'b1),
    .strap      (strap_rtx_credits),
    .credit     (rtx_credit_receiver)
  );

  cre_receiver #(.NAME("wnd")) rx_wnd (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .valid      (wnd_valid === 1'b1),
    .strap      (strap_wnd_credits),
    .credit     (wnd_credit_receiver)
  );

  // Credit pulses of the bench's own, on top of the receivers'
  assign rtx_credit = rtx_credit_receiver || bench_credit;
  assign wnd_credit = wnd_credit_receiver || bench_credit;

  cre_scoreboard sb (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ntf_valid  (ntf_valid),
    .ntf_ready  (ntf_ready),
    .ntf_data   (ntf_data),
    .rtx_valid  (rtx_valid),
    .rtx_data   (rtx_data),
    .wnd_valid  (wnd_valid),
    .wnd_data   (wnd_data),
    .ts_count   (ts_count)
  );

  // Run settings
  real     period_ns = 0.952;
  int      seed = 1;
  string   test_name = "workload";
  int      errors = 0;
  int      stall_limit = 4000;
  int      drain_limit = 6000;
  bit      printing = 1'b0;
  bit      keep_offering = 1'b0;
  bit      driving = 1'b0;
  logic [7:0] tag_next = 8'h01;
  logic [23:0] last_seq [1024];
  bit      used [1024];

  // The bench's own view of the time base: it leads the engine's accepted
  // count by a few ticks, which every use below allows for.
  always @(posedge clk_ts)
    ts_count <= rst_ts_n ? ts_count + 20'd1 : 20'd0;

  always @(posedge clk_core)
    if (printing) begin
      if (rtx_valid === 1'b1) $display("OUT rtx %h", rtx_data);
      if (wnd_valid === 1'b1) $display("OUT wnd %h", wnd_data);
    end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", sb.cycle, message);
  endfunction

  // Words at the output ports, kept for the directed checks
  int          updates_of [1024];
  logic [15:0] update_window [1024];
  logic [63:0] response_of [256];
  bit          response_in [256];
  int          poll_want [int];
  int          poll_flow [int];
  int          poll_checked [1024];
  int          poll_wrong [1024];

  initial
    for (int f = 0; f < 1024; f++) begin
      updates_of[f] = 0;
      poll_checked[f] = 0;
      poll_wrong[f] = 0;
    end

  always @(posedge clk_core)
    if (wnd_valid === 1'b1) begin
      if (wnd_data[63:60] == TYPE_WINDOW_UPDATE) begin
        updates_of[wnd_data[57:48]]++;
        update_window[wnd_data[57:48]] = wnd_data[47:32];
      end else if (wnd_data[63:60] == TYPE_COUNTER_RESPONSE) begin
        response_of[wnd_data[59:52]] = wnd_data;
        response_in[wnd_data[59:52]] = 1'b1;
      end else if (wnd_data[63:60] == TYPE_FLOW_RESPONSE) begin
        int tag;
        tag = int'(wnd_data[59:52]);
        response_of[tag] = wnd_data;
        response_in[tag] = 1'b1;
        if (poll_want.exists(tag)) begin
          if (poll_want[tag] >= 0) begin
            poll_checked[poll_flow[tag]]++;
            if (int'(wnd_data[1]) != poll_want[tag]) poll_wrong[poll_flow[tag]]++;
          end
          poll_want.delete(tag);
        end
      end
    end

  // Notification words

  function automatic logic [127:0] w_trim(int flow, logic [23:0] seq);
    logic [127:0] w;
    w = '0;
    w[NTF_KIND_HI:NTF_KIND_LO] = KIND_TRIM;
    w[NTF_FLOW_HI:NTF_FLOW_LO] = 10'(flow);
    w[NTF_SEQ_HI:NTF_SEQ_LO] = seq;
    return w;
  endfunction

  function automatic logic [127:0] w_flow_write(int flow, logic [23:0] seq, logic [15:0] window);
    logic [127:0] w;
    w = '0;
    w[NTF_KIND_HI:NTF_KIND_LO] = KIND_FLOW_WRITE;
    w[NTF_FLOW_HI:NTF_FLOW_LO] = 10'(flow);
    w[NTF_SEQ_HI:NTF_SEQ_LO] = seq;
    w[NTF_WINDOW_HI:NTF_WINDOW_LO] = window;
    return w;
  endfunction

  function automatic logic [127:0] w_flow_read(logic [7:0] tag, int flow, bit select);
    logic [127:0] w;
    w = '0;
    w[NTF_KIND_HI:NTF_KIND_LO] = KIND_FLOW_READ;
    w[NTF_TAG_HI:NTF_TAG_LO] = tag;
    w[NTF_FLOW_HI:NTF_FLOW_LO] = 10'(flow);
    w[NTF_SELECT] = select;
    return w;
  endfunction

  function automatic logic [127:0] w_counter_read(logic [7:0] tag, int slice);
    logic [127:0] w;
    w = '0;
    w[NTF_KIND_HI:NTF_KIND_LO] = KIND_COUNTER_READ;
    w[NTF_TAG_HI:NTF_TAG_LO] = tag;
    w[NTF_FLOW_HI:NTF_FLOW_LO] = 10'(slice);
    return w;
  endfunction

  function automatic logic [127:0] w_global_write(logic [7:0] addr, logic [31:0] value);
    logic [127:0] w;
    w = '0;
    w[NTF_KIND_HI:NTF_KIND_LO] = KIND_GLOBAL_WRITE;
    w[NTF_ADDR_HI:NTF_ADDR_LO] = addr;
    w[NTF_VALUE_HI:NTF_VALUE_LO] = value;
    return w;
  endfunction

  function automatic logic [127:0] w_global_read(logic [7:0] tag, logic [7:0] addr);
    logic [127:0] w;
    w = '0;
    w[NTF_KIND_HI:NTF_KIND_LO] = KIND_GLOBAL_READ;
    w[NTF_TAG_HI:NTF_TAG_LO] = tag;
    w[NTF_ADDR_HI:NTF_ADDR_LO] = addr;
    return w;
  endfunction

  // Text read by $fscanf into a vector, without its leading zero bytes
  function automatic string text(logic [8*64-1:0] packed_text);
    string result;
    result = "";
    for (int i = 63; i >= 0; i--)
      if (packed_text[8 * i +: 8] != 8'd0)
        result = {result, string'(packed_text[8 * i +: 8])};
    return result;
  endfunction

  function automatic logic [7:0] new_tag();
    logic [7:0] tag;
    tag = tag_next;
    tag_next = tag_next + 8'd1;
    return tag;
  endfunction

  // Driver

  // Words are driven and ntf_ready is judged at the falling edge. Verilator
  // lets a coroutine's assignment after a rising edge reach processes of
  // that same edge, so driving at the rising edge would race the engine.
  always @(negedge clk_core)
    if (!driving) ntf_valid = 1'b0;

  task automatic send(logic [127:0] w);
    int waited;
    waited = 0;
    @(negedge clk_core);
    driving = 1'b1;
    ntf_data = w;
    ntf_valid = 1'b1;
    while (ntf_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited == stall_limit) begin
        fail($sformatf("ntf_ready low for %0d cycles", stall_limit));
        $display("BENCH FAIL");
        $finish;
      end
    end
    @(posedge clk_core);
    driving = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic send_trim(int flow, logic [23:0] seq);
    used[flow] = 1'b1;
    last_seq[flow] = seq;
    send(w_trim(flow, seq));
  endtask

  // Ports around core resets. From the third clk_core edge after rst_core_n
  // falls, where the datapath enters reset, until ntf_ready first rises
  // again, every port must stay closed. Edge 1 is the first edge that samples
  // rst_core_n high, and the first word is taken at edge OPEN_EDGE.
  localparam int OPEN_EDGE = 9;
  localparam int CREDIT_EDGE = 7;
  bit     watch_ports = 1'b0;
  bit     closed = 1'b0;
  int     fall_edges = 0;
  int     release_edges = 0;
  int     last_move_edge = 0;
  int     open_edges = -1;
  longint open_cycle = -1;
  bit     open_taken = 1'b0;
  int     opened_words = 4;
  int     opened_flow [4];
  int     opened_updates [4];
  longint opened_requests [4];

  always @(posedge clk_core) begin
    bit moved;
    moved = (ntf_valid === 1'b1 && ntf_ready === 1'b1) || rtx_valid === 1'b1 || wnd_valid === 1'b1;
    if (rst_core_n === 1'b0) begin
      fall_edges++;
      release_edges = 0;
      if (moved) last_move_edge = fall_edges;
      if (fall_edges == 3) closed = 1'b1;
    end else begin
      fall_edges = 0;
      if (closed) release_edges++;
    end
    if (closed && rst_core_n === 1'b1 && ntf_ready === 1'b1) begin
      closed = 1'b0;
      open_edges = release_edges;
      open_cycle = sb.cycle;
      open_taken = ntf_valid === 1'b1;
      opened_words = 0;
      if (open_edges != OPEN_EDGE)
        fail($sformatf("first word can be taken at edge %0d after the core reset's release, specified %0d",
                       open_edges, OPEN_EDGE));
    end else if (closed && watch_ports && (ntf_ready !== 1'b0 || rtx_valid !== 1'b0 || wnd_valid !== 1'b0)) begin
      fail($sformatf("port open in core reset (%0d edges after the fall, %0d after the release): ntf_ready %b rtx_valid %b wnd_valid %b",
                     fall_edges, release_edges, ntf_ready, rtx_valid, wnd_valid));
    end
    if (!closed && opened_words < 4 && ntf_valid === 1'b1 && ntf_ready === 1'b1) begin
      opened_flow[opened_words] = int'(ntf_data[NTF_FLOW_HI:NTF_FLOW_LO]);
      opened_updates[opened_words] = updates_of[opened_flow[opened_words]];
      opened_requests[opened_words] = sb.requests_of[opened_flow[opened_words]];
      opened_words++;
    end
  end

  // Flow read that waits for its answer
  task automatic read_flow(int flow, bit select, output logic [63:0] word);
    logic [7:0] tag;
    int waited;
    tag = new_tag();
    response_in[tag] = 1'b0;
    send(w_flow_read(tag, flow, select));
    waited = 0;
    while (!response_in[tag] && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (!response_in[tag]) fail($sformatf("flow %0d: no answer to a flow read", flow));
    word = response_in[tag] ? response_of[tag] : 64'd0;
  endtask

  task automatic expect_anchored(int flow, bit want, string where);
    logic [63:0] word;
    read_flow(flow, 1'b0, word);
    if (word[1] != want)
      fail($sformatf("%s: flow %0d reads anchored %0d, expected %0d", where, flow, word[1], want));
  endtask

  // Trims that must each cut the flow's window to 'window' and be requested
  task automatic expect_cut(int flow, logic [23:0] seq, logic [15:0] window, string where);
    int updates;
    longint requests;
    updates = updates_of[flow];
    requests = sb.requests_of[flow];
    send_trim(flow, seq);
    for (int c = 0; c < 200 && (updates_of[flow] == updates || sb.requests_of[flow] == requests); c++)
      @(posedge clk_core);
    if (updates_of[flow] != updates + 1)
      fail($sformatf("%s: flow %0d sent %0d window updates for trim %h, expected 1",
                     where, flow, updates_of[flow] - updates, seq));
    else if (update_window[flow] != window)
      fail($sformatf("%s: flow %0d cut to window %0d, expected %0d", where, flow,
                     update_window[flow], window));
    if (sb.requests_of[flow] != requests + 1)
      fail($sformatf("%s: flow %0d sent %0d requests for trim %h, expected 1",
                     where, flow, sb.requests_of[flow] - requests, seq));
    if (updates_of[flow] == updates || sb.requests_of[flow] == requests) begin
      sb.forget(flow);
      used[flow] = 1'b0;
    end
  endtask

  // Resets

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (ntf_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("ntf_ready never rose after reset");
        break;
      end
    end
  endtask

  // Called between edges just after rst_core_n rises, so that the next edge
  // is edge 1. After a pulse low at one edge only, ntf_ready falls after
  // edge 1. It must rise again just after edge OPEN_EDGE - 1.
  task automatic expect_open(string where);
    int edges;
    bit was_low;
    edges = 0;
    was_low = ntf_ready !== 1'b1;
    while (!(was_low && ntf_ready === 1'b1) && edges < 200) begin
      @(posedge clk_core);
      edges++;
      @(negedge clk_core);
      if (ntf_ready !== 1'b1) was_low = 1'b1;
    end
    if (edges + 1 != OPEN_EDGE)
      fail($sformatf("%s: first word can be taken at edge %0d after the release, specified %0d",
                     where, edges + 1, OPEN_EDGE));
  endtask

  task automatic core_reset(int cycles_low);
    #(($urandom % 1000) * period_ns / 1000.0);
    rst_core_n = 1'b0;
    repeat (cycles_low) @(posedge clk_core);
    // Never on an edge, where the count of edges after the release is a race
    #((($urandom % 1000) + 1) * period_ns / 1002.0);
    rst_core_n = 1'b1;
  endtask

  task automatic start(int rtx_credits, int wnd_credits, int delay);
    strap_rtx_credits = 8'(rtx_credits);
    strap_wnd_credits = 8'(wnd_credits);
    rx_rtx.delay = delay;
    rx_wnd.delay = delay;
    rx_rtx.jitter = 0;
    rx_wnd.jitter = 0;
    rx_rtx.hold = 1'b0;
    rx_wnd.hold = 1'b0;
    idle(1);
    core_reset(8 + $urandom % 4);
    wait_ready(200);
    @(posedge clk_core);
    for (int f = 0; f < 1024; f++) used[f] = 1'b0;
  endtask

  // Waiting for the engine to empty

  task automatic quiesce(string where, int limit = 6000);
    int waited;
    rx_rtx.hold = 1'b0;
    rx_wnd.hold = 1'b0;
    for (int s = 0; s < 4; s++) sb.set_blocked(s, 1'b0);
    waited = 0;
    while (!(sb.settled() && sb.cycle - sb.last_output > 80)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: outputs still owed after %0d cycles", where, limit));
        break;
      end
    end
    sb.drain_check(where);
  endtask

  // A counter read leaves its slice behind every earlier operation there, so
  // once its answer is in and nothing more is expected, the scoreboard has
  // caught up with the slices.
  task automatic settle_ops(logic [3:0] slices);
    logic [7:0] tag [4];
    int waited;
    bit answered;
    for (int s = 0; s < 4; s++)
      if (slices[s]) begin
        tag[s] = new_tag();
        response_in[tag[s]] = 1'b0;
        send(w_counter_read(tag[s], s));
      end
    waited = 0;
    answered = 1'b0;
    while (!answered && waited <= 3000) begin
      answered = 1'b1;
      for (int s = 0; s < 4; s++)
        if (slices[s] && !response_in[tag[s]]) answered = 1'b0;
      if (!answered) begin
        @(posedge clk_core);
        waited++;
      end
    end
    if (!answered) begin
      for (int s = 0; s < 4; s++)
        if (slices[s] && !response_in[tag[s]])
          fail($sformatf("slice %0d: no answer to a counter read in 3000 cycles", s));
      return;
    end
    waited = 0;
    while (sb.exp_wnd[0].size() + sb.exp_wnd[1].size() + sb.exp_wnd[2].size()
           + sb.exp_wnd[3].size() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited == 3000) begin
        fail("window port words still expected after the counter reads");
        break;
      end
    end
  endtask

  // Reads back counters and every flow used, then checks the answers
  task automatic read_back(string where);
    int count;
    sb.set_exact(1'b1);
    for (int s = 0; s < 4; s++) send(w_counter_read(new_tag(), s));
    count = 0;
    for (int f = 0; f < 1024 && count < 24; f++)
      if (used[f]) begin
        send(w_flow_read(new_tag(), f, 1'b0));
        send(w_flow_read(new_tag(), f, 1'b1));
        count++;
      end
    quiesce(where);
  endtask

  task automatic finish_test();
    int total;
    quiesce("end of traffic", drain_limit);
    read_back("final read-back");
    total = errors + sb.errors + rx_rtx.errors + rx_wnd.errors;
    $display("RESULT test %s seed %0d: %0d words in, %0d out, %0d resets, %0d sweeps, %0d errors",
             test_name, seed, sb.accepted, sb.words_out, sb.resets, sb.sweeps, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Random traffic

  function automatic int pick(int first, int count);
    return first + int'($urandom % count);
  endfunction

  function automatic logic [23:0] next_seq(int flow);
    int r;
    logic [23:0] s;
    if (!used[flow]) return 24'($urandom);
    s = last_seq[flow];
    r = $urandom % 100;
    if (r < 78) return s + 24'(1 + $urandom % 4);
    if (r < 84) return s;
    if (r < 89) return s - 24'(400 + $urandom % 400);
    if (r < 94) return s + 24'(500 + $urandom % 3000);
    if (r < 97) return s - 24'($urandom % 32);
    return 24'($urandom);
  endfunction

  // Fills the fields that a word's kind does not use, which must be ignored
  function automatic logic [127:0] scramble(logic [127:0] w);
    logic [127:0] used;
    logic [127:0] noise;
    used = '0;
    used[NTF_KIND_HI:NTF_KIND_LO] = '1;
    case (w[NTF_KIND_HI:NTF_KIND_LO])
      KIND_TRIM: begin
        used[NTF_FLOW_HI:NTF_FLOW_LO] = '1;
        used[NTF_SEQ_HI:NTF_SEQ_LO] = '1;
      end
      KIND_GLOBAL_WRITE: begin
        used[NTF_ADDR_HI:NTF_ADDR_LO] = '1;
        used[NTF_VALUE_HI:NTF_VALUE_LO] = '1;
      end
      KIND_GLOBAL_READ: begin
        used[NTF_TAG_HI:NTF_TAG_LO] = '1;
        used[NTF_ADDR_HI:NTF_ADDR_LO] = '1;
      end
      KIND_FLOW_WRITE: begin
        used[NTF_FLOW_HI:NTF_FLOW_LO] = '1;
        used[NTF_SEQ_HI:NTF_SEQ_LO] = '1;
        used[NTF_WINDOW_HI:NTF_WINDOW_LO] = '1;
      end
      KIND_FLOW_READ: begin
        used[NTF_TAG_HI:NTF_TAG_LO] = '1;
        used[NTF_FLOW_HI:NTF_FLOW_LO] = '1;
        used[NTF_SELECT] = 1'b1;
      end
      KIND_COUNTER_READ: begin
        used[NTF_TAG_HI:NTF_TAG_LO] = '1;
        used[NTF_FLOW_LO +: 2] = '1;
      end
      default: used = '1;
    endcase
    noise = {$urandom, $urandom, $urandom, $urandom};
    return (w & used) | (noise & ~used);
  endfunction

  function automatic logic [127:0] random_word(int first, int count, bit config_on);
    int r;
    int flow;
    logic [127:0] w;
    r = $urandom % 100;
    flow = pick(first, count);
    if (r < 72) begin
      logic [23:0] s;
      s = next_seq(flow);
      used[flow] = 1'b1;
      last_seq[flow] = s;
      return w_trim(flow, s);
    end
    if (r < 79) return w_flow_read(new_tag(), flow, 1'($urandom));
    if (r < 82) return w_counter_read(new_tag(), int'($urandom % 4));
    if (r < 86) begin
      logic [23:0] s;
      s = used[flow] ? last_seq[flow] + 24'($urandom % 64) : 24'($urandom);
      used[flow] = 1'b1;
      last_seq[flow] = s;
      return w_flow_write(flow, s, 16'(1 + $urandom % 600));
    end
    if (r < 90) return w_global_read(new_tag(), 8'($urandom % 8));
    if (r < 94 && config_on) begin
      case ($urandom % 6)
        0: return w_global_write(REG_INIT_WINDOW, 32'(1 + $urandom % 900) | 32'($urandom) << 16);
        1: return w_global_write(REG_MIN_WINDOW, 32'($urandom % 48));
        2: return w_global_write(REG_MD_SHIFT, 32'($urandom));
        3: return w_global_write(REG_SWEEP_BIT, 32'(19 + $urandom % 13));
        4: return w_global_write(8'(4 + $urandom % 4), 32'($urandom));
        default: return w_global_write(8'($urandom), 32'($urandom));
      endcase
    end
    if (r < 96) begin
      w = {$urandom, $urandom, $urandom, $urandom};
      w[127:124] = ($urandom % 2) ? 4'h0 : 4'(7 + $urandom % 9);
      return w;
    end
    flow = int'($urandom % 1024);
    used[flow] = 1'b1;
    last_seq[flow] = 24'($urandom);
    return w_trim(flow, last_seq[flow]);
  endfunction

  // With rtx credits held, fills the request path behind the chosen slices
  // until none of them has a free request slot. A pair of slices shares a
  // spill queue, so the flood needs more words than the queues hold.
  task automatic flood(logic [3:0] slices, int per_slice);
    int sent [4];
    sent = '{0, 0, 0, 0};
    for (int f = 512; f < 1024; f++)
      if (slices[f % 4] && sent[f % 4] < per_slice) begin
        send_trim(f, used[f] ? last_seq[f] + 24'd1 : 24'h100000 + 24'(f));
        sent[f % 4]++;
      end
  endtask

  // Sweeps, placed as the scoreboard counts them. An operation taken fewer
  // than SWEEP_BEFORE edges ahead of a sweep may still be in the pipeline
  // when the sweep takes effect, and either order is allowed then.
  localparam int SWEEP_BEFORE = 32;
  localparam int SWEEP_AFTER = 4;

  // Keeps the next few operations clear of the sweeps
  task automatic away_from_sweep();
    while (sb.sweep_phase() < SWEEP_AFTER || sb.sweep_phase() > sb.interval_next() - SWEEP_BEFORE)
      @(posedge clk_core);
  endtask

  // A write of sweep_bit goes in where the change settles before either the
  // old or the new interval has a sweep of its own
  task automatic write_sweep_bit(int value);
    while (!sb.sweep_write_clear(5'(value), 8)) @(posedge clk_core);
    send(w_global_write(REG_SWEEP_BIT, 32'(value)));
  endtask

  task automatic wait_edge(int edge_number);
    while (sb.core_edge < edge_number) @(posedge clk_core);
  endtask

  // Requests after a blocked request path opens again. Each flow's listed
  // sequences must leave oldest first. Once a slice has sent its first
  // listed request, the words queued before the block have left, so every
  // further request comes from a drain or an extraction after it, and the
  // flows that a drain passed over since the slice's previous request must
  // owe nothing.
  bit          owed_watch = 1'b0;
  bit          owed_active [4];
  int          owed_last [4];
  int          owed_run [4];
  int          owed_left [1024];
  bit          in_bitmap [1024][int unsigned];
  int          slice_left [4];
  longint      slice_sent [4];
  longint      slice_gap [4];
  logic [23:0] listed [1024][$];
  int          order_errors = 0;
  int          turn_errors = 0;

  always @(posedge clk_core)
    if (owed_watch && rst_core_n === 1'b1 && rtx_valid === 1'b1) begin
      int f;
      int sl;
      int place;
      f = int'(rtx_data[41:32]);
      sl = f % 4;
      place = -1;
      for (int i = 0; i < listed[f].size() && place < 0; i++)
        if (listed[f][i] == rtx_data[23:0]) place = i;
      if (place > 0) begin
        order_errors++;
        if (order_errors <= 10)
          fail($sformatf("flow %0d requested %h before %h, which is older", f, rtx_data[23:0], listed[f][0]));
      end
      if (place >= 0) begin
        listed[f].delete(place);
        owed_active[sl] = 1'b1;
      end
      if (owed_active[sl] && owed_last[sl] >= 0 && owed_last[sl] != f)
        for (int c = (owed_last[sl] + 4) % 1024; c != f; c = (c + 4) % 1024)
          if (owed_left[c] > 0) begin
            turn_errors++;
            if (turn_errors <= 10)
              fail($sformatf("slice %0d drained flow %0d after flow %0d, passing over flow %0d, which owes %0d",
                             sl, f, owed_last[sl], c, owed_left[c]));
            break;
          end
      // One drain takes at most four, so a fifth request of the same flow
      // in a row means a second drain of it while another flow waited
      if (owed_active[sl]) begin
        owed_run[sl] = owed_last[sl] == f ? owed_run[sl] + 1 : 1;
        if (owed_run[sl] > 4)
          for (int c = sl; c < 1024; c += 4)
            if (c != f && owed_left[c] > 0) begin
              turn_errors++;
              if (turn_errors <= 10)
                fail($sformatf("slice %0d drained flow %0d again while flow %0d owes %0d",
                               sl, f, c, owed_left[c]));
              break;
            end
        owed_last[sl] = f;
      end
      if (in_bitmap[f].exists(int'(rtx_data[23:0]))) begin
        in_bitmap[f].delete(int'(rtx_data[23:0]));
        owed_left[f]--;
        slice_left[sl]--;
      end
      if (slice_left[sl] > 0 && sb.cycle - slice_sent[sl] > slice_gap[sl])
        slice_gap[sl] = sb.cycle - slice_sent[sl];
      slice_sent[sl] = sb.cycle;
    end

  task automatic list_trim(int flow, logic [23:0] seq);
    send_trim(flow, seq);
    listed[flow].push_back(seq);
  endtask

  // A sequence of the flow's window at bit 'position' of the row, moved
  // along its quarter of the row while the flow already owes it
  function automatic logic [23:0] at_position(int flow, int position);
    logic [23:0] seq;
    forever begin
      seq = sb.base[flow] + 24'((position - int'(sb.base[flow] % 512) + 512) % 512);
      if (!sb.owed[flow].exists(int'(seq))) return seq;
      position = (position & ~127) | ((position + 1) & 127);
    end
  endfunction

  // Takes the owed bits from the model and starts following the requests
  task automatic watch_owed(output int total);
    total = 0;
    for (int s = 0; s < 4; s++) begin
      owed_active[s] = 1'b0;
      owed_last[s] = -1;
      owed_run[s] = 0;
      slice_left[s] = 0;
      slice_sent[s] = sb.cycle;
      slice_gap[s] = 0;
    end
    for (int f = 0; f < 1024; f++) begin
      int unsigned keys [$];
      listed[f].sort() with (item - sb.base[f]);
      sb.owed_keys(f, keys);
      in_bitmap[f].delete();
      foreach (keys[i]) in_bitmap[f][keys[i]] = 1'b1;
      owed_left[f] = keys.size();
      slice_left[f % 4] += owed_left[f];
      total += owed_left[f];
    end
    order_errors = 0;
    turn_errors = 0;
    owed_watch = 1'b1;
  endtask

  // Once the owed bits are out: no slice that still owed went 150 cycles
  // without a request, and every listed sequence was requested
  task automatic check_owed(string where, longint opened, int total, int allowed);
    owed_watch = 1'b0;
    $display("%s: %0d owed requests left in %0d cycles, %0d out of order, %0d out of turn, longest wait of a slice %0d %0d %0d %0d",
             where, total, sb.last_output - opened, order_errors, turn_errors,
             slice_gap[0], slice_gap[1], slice_gap[2], slice_gap[3]);
    if (sb.last_output - opened > allowed)
      fail($sformatf("%s: %0d owed requests took %0d cycles", where, total, sb.last_output - opened));
    for (int s = 0; s < 4; s++)
      if (slice_gap[s] > 150)
        fail($sformatf("%s: slice %0d owed requests but sent none for %0d cycles", where, s, slice_gap[s]));
    for (int f = 0; f < 1024; f++)
      if (listed[f].size() != 0) begin
        fail($sformatf("%s: flow %0d never requested %h", where, f, listed[f][0]));
        listed[f].delete();
      end
  endtask

  // Opens the request path and follows the owed bits out. Each slice in
  // turn gets a long run of flow reads, which leaves its drains only the
  // bounded wait.
  task automatic release_owed(string where);
    longint opened;
    int total;
    watch_owed(total);
    opened = sb.cycle;
    fork
      quiesce(where, 4 * total + 2000);
      for (int s = 0; s < 4; s++) begin
        idle(100);
        for (int i = 0; i < 450; i++) send(w_flow_read(new_tag(), s + 4 * (i % 256), 1'b0));
      end
    join
    check_owed(where, opened, total, total + total / 4 + 400);
  endtask

  // Sweeps every 128 cycles (sweep_bit 5) until 'count' of them have passed
  task automatic sweep_run(int count);
    int target;
    write_sweep_bit(5);
    target = sb.sweeps + count;
    while (sb.sweeps < target) @(posedge clk_core);
    write_sweep_bit(19);
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  task automatic test_workload();
    longint cycle_from;
    longint taken_from;
    int rate;
    start(64, 32, 2);
    send(w_global_write(REG_INIT_WINDOW, 32'd16));
    for (int i = 0; i < 3000; i++) begin
      int flow;
      int r;
      logic [23:0] s;
      flow = (i * 389) & 1023;
      if (i == 500) begin
        cycle_from = sb.cycle;
        taken_from = sb.accepted;
      end
      if (i == 2500) begin
        rate = int'((sb.accepted - taken_from) * 1000 / (sb.cycle - cycle_from));
        $display("FIGURE spread_rate_permille %0d", rate);
      end
      r = $urandom % 64;
      if (r == 0) begin
        send(w_flow_read(new_tag(), flow, 1'($urandom)));
      end else begin
        if (!used[flow]) s = 24'($urandom);
        else if (r == 1) s = last_seq[flow] - 24'd700;
        else if (r == 2) s = last_seq[flow];
        else s = last_seq[flow] + 24'(1 + $urandom % 3);
        send_trim(flow, s);
      end
    end
    finish_test();
  endtask

  task automatic test_single_flow();
    longint cycle_from;
    longint taken_from;
    int rate;
    start(32, 16, 2);
    for (int i = 0; i < 900; i++) begin
      if (i == 150) begin
        cycle_from = sb.cycle;
        taken_from = sb.accepted;
      end
      if (i == 750) begin
        rate = int'((sb.accepted - taken_from) * 1000 / (sb.cycle - cycle_from));
        $display("FIGURE single_flow_rate_permille %0d", rate);
      end
      send_trim(7, 24'h00F000 + 24'(i + (i % 97 == 5 ? 0 : 1)));
    end
    finish_test();
  endtask

  task automatic test_latency();
    start(16, 16, 1);
    sb.measure_latency = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int flow;
      int seen_before;
      flow = (i * 77 + i / 6) & 1023;
      seen_before = sb.latency_count;
      send_trim(flow, used[flow] ? last_seq[flow] + 24'd3 : 24'h2000 + 24'(i));
      for (int c = 0; c < 100 && sb.latency_count == seen_before; c++) @(posedge clk_core);
      if (sb.latency_count == seen_before) fail($sformatf("no request for the trim of flow %0d", flow));
      idle(16 + $urandom % 8);
      if (i % 4 == 3) begin
        send_trim(flow, last_seq[flow] + 24'd1);
        idle(24);
      end
    end
    sb.measure_latency = 1'b0;
    $display("FIGURE idle_latency_cycles %0d", sb.latency_max);
    finish_test();
  endtask

  task automatic test_config();
    start(32, 32, 3);
    rx_rtx.jitter = 2;
    rx_wnd.jitter = 2;
    for (int i = 0; i < 1500; i++) begin
      send(i % 3 == 0 ? scramble(random_word(64, 40, 1'b1)) : random_word(64, 40, 1'b1));
      if ($urandom % 200 == 0) idle($urandom % 40);
    end
    for (int a = 0; a < 8; a++) send(w_global_read(new_tag(), 8'(a)));

    // Unmapped addresses that differ from a register's in one bit above
    // bit 2 take no write and read as zero
    idle(2);
    for (int b = 3; b < 8; b++) begin
      send(w_global_write(8'(REG_INIT_WINDOW | (1 << b)), 32'(sb.init_window + 16'd1)));
      send(w_global_write(8'(REG_MIN_WINDOW | (1 << b)), 32'(sb.min_window + 16'd1)));
      send(w_global_write(8'(REG_MD_SHIFT | (1 << b)), 32'(sb.md_shift + 3'd1)));
      send(w_global_write(8'(REG_SWEEP_BIT | (1 << b)), sb.sweep_stored == 5'd5 ? 32'd6 : 32'd5));
      for (int a = 0; a < 6; a++) begin
        send(w_global_read(new_tag(), 8'(a | (1 << b))));
        send(w_global_read(new_tag(), 8'(a)));
      end
    end
    finish_test();
  endtask

  // R1 and R3: owed requests under request back-pressure, then the ageing
  // of every flow
  task automatic test_rtx_backpressure();
    longint took;
    start(8, 64, 2);
    sb.set_exact(1'b0);

    // R1: fifty flows trimmed behind a full request path
    rx_rtx.hold = 1'b1;
    flood(4'b1111, 128);
    idle(150);
    for (int s = 0; s < 4; s++) sb.set_blocked(s, 1'b1);
    took = sb.cycle;
    for (int i = 0; i < 50; i++) list_trim(i * 5 + 3, 24'h3000 + 24'(i));
    if (sb.cycle - took > 80)
      fail($sformatf("fifty trims took %0d cycles with requests blocked", sb.cycle - took));

    // In slices 0 and 2, local flows 64 to 71 owe every bit of the row
    // between them (flow 64 + k holds bits 8j + k). A flow write then clears
    // each one, and the trim right behind the write takes its row from the
    // write in S4, so none of the old bits may come back. That trim and
    // three more then mark bits the flow did not hold before.
    begin
      logic [23:0] origin [32];
      logic [7:0]  full_tag [32];
      for (int f = 256; f < 288; f += 2)
        origin[f - 256] = ((used[f] ? last_seq[f] : 24'h500000) + 24'd2048) & ~24'd511;
      for (int j = 63; j >= 0; j--)
        for (int k = 0; k < 8; k++)
          for (int s = 0; s < 4; s += 2)
            send_trim(256 + 4 * k + s, origin[4 * k + s] + 24'(8 * j + k));
      for (int f = 256; f < 288; f += 2) begin
        full_tag[f - 256] = new_tag();
        response_in[full_tag[f - 256]] = 1'b0;
        send(w_flow_read(full_tag[f - 256], f, 1'b0));
      end
      idle(40);
      for (int f = 256; f < 288; f += 2)
        if (!response_in[full_tag[f - 256]] || response_of[full_tag[f - 256]][11:2] != 10'd64)
          fail($sformatf("flow %0d does not owe its 64 bits before the flow write", f));
      for (int k = 0; k < 8; k++) begin
        // A write issued just before the flow write would hold the S4 slot
        // that the trim needs three cycles later, so the slices go idle first.
        idle(10);
        for (int s = 0; s < 4; s += 2) begin
          logic [23:0] seq;
          seq = origin[4 * k + s] + 24'(600 + (k + 1) % 8);
          send(w_flow_write(256 + 4 * k + s, seq, 16'd100));
          list_trim(256 + 4 * k + s, seq);
        end
      end
      for (int q = 1; q < 4; q++)
        for (int k = 0; k < 8; k++)
          for (int s = 0; s < 4; s += 2)
            list_trim(256 + 4 * k + s, last_seq[256 + 4 * k + s] - 24'd128);
    end

    // The remaining flows owe two bits each, in two quarters of the row.
    // Local indices of odd parity use quarters 2 and 3 and the rest 0 and 1,
    // so two flows of a slice whose indices differ in one bit hold bits in
    // all four bitmap memories between them.
    for (int f = 0; f < 1024; f++)
      if (!(f >= 256 && f < 288 && f % 2 == 0)) begin
        int low;
        low = ($countones(f >> 2) % 2) * 256 + (5 * (f >> 2) + 3) % 128;
        if (used[f]) begin
          list_trim(f, at_position(f, low));
          list_trim(f, at_position(f, low + 128));
        end else begin
          list_trim(f, 24'h400000 + 24'(f * 512 + low + 128));
          list_trim(f, 24'h400000 + 24'(f * 512 + low));
        end
      end
    settle_ops(4'b1111);

    // A flow that owes never ages, however long it is quiet
    sweep_run(3);
    idle(100);
    release_owed("stranded requests");

    // Every flow ages out. After three quiet sweeps a trim before the
    // flow's old base must anchor it afresh, cut its window and be requested.
    sweep_run(3);
    for (int f = 0; f < 1024; f++) send_trim(f, sb.base[f] - 24'd100);
    quiesce("every flow aged");

    // The rest starts from unanchored flows
    start(8, 64, 2);
    sb.set_exact(1'b0);

    // R3: collision stream at the slice 0 and 1 merge
    rx_rtx.jitter = 3;
    for (int r = 0; r < 8; r++) begin
      int stream [12] = '{0, 4, 8, 12, 16, 1, 20, 5, 24, 9, 28, 13};
      foreach (stream[k]) send_trim(stream[k], 24'h5000 + 24'(r * 2 + k));
    end
    quiesce("collision stream");

    // R3: four-way extractions of flows 36 and 37 behind a busy merge
    rx_rtx.hold = 1'b1;
    rx_rtx.jitter = 0;
    flood(4'b0011, 128);
    idle(150);
    sb.set_blocked(0, 1'b1);
    sb.set_blocked(1, 1'b1);
    for (int k = 0; k < 9; k++) begin
      send_trim(36, 24'h7000 + 24'(k * 4 % 9));
      send_trim(37, 24'h7100 + 24'(k * 5 % 9));
    end
    sb.log_flow = 36;
    settle_ops(4'b0011);
    rx_rtx.hold = 1'b0;
    sb.set_blocked(0, 1'b0);
    sb.set_blocked(1, 1'b0);
    for (int i = 0; i < 200; i++) begin
      int flow;
      flow = 640 + (i % 64) / 2 * 4 + i % 2;
      send_trim(flow, last_seq[flow] + 24'd1);
    end
    quiesce("four-way extraction");
    if (sb.log_seqs.size() != 9)
      fail($sformatf("flow 36 got %0d requests, expected 9", sb.log_seqs.size()));
    for (int i = 1; i < sb.log_seqs.size(); i++)
      if (sb.log_seqs[i] <= sb.log_seqs[i - 1])
        fail($sformatf("flow 36 requests out of order: %h after %h", sb.log_seqs[i], sb.log_seqs[i - 1]));
    sb.log_flow = -1;
    finish_test();
  endtask

  // R4: window credits starved to one
  task automatic test_wnd_backpressure();
    start(32, 1, 4);
    for (int f = 0; f < 32; f++) begin
      send_trim(f, 24'h100 + 24'(f));
      if (f % 8 == 3) send(w_flow_read(new_tag(), f - 2, 1'($urandom)));
      if (f % 8 == 6) send(w_counter_read(new_tag(), f % 4));
      if (f % 16 == 9) send(w_global_read(new_tag(), REG_INIT_WINDOW));
    end
    quiesce("one window credit");

    // Reads and cuts behind withheld window credits
    rx_wnd.hold = 1'b1;
    fork
      for (int f = 32; f < 48; f++) begin
        send(w_flow_read(new_tag(), f - 32, 1'b0));
        send(w_counter_read(new_tag(), f % 4));
        send_trim(f, 24'h200 + 24'(f));
        send(w_global_read(new_tag(), 8'(f % 6)));
      end
      begin
        idle(400);
        rx_wnd.hold = 1'b0;
      end
    join
    for (int f = 0; f < 48; f++) send_trim(f, last_seq[f] + 24'd300);
    finish_test();
  endtask

  task automatic check_base_offsets(int flow);
    logic [23:0] offsets [6] = '{24'd511, 24'd512, 24'h7FFFFF, 24'h800000, 24'h800001, 24'hFFFFFF};
    send_trim(flow, 24'hFFFF00 + 24'(flow));
    foreach (offsets[i]) begin
      idle(8);
      send_trim(flow, sb.base[flow] + offsets[i]);
      send(w_flow_read(new_tag(), flow, 1'b1));
    end
  endtask

  task automatic test_limits();
    start(16, 32, 2);

    // Stale and the edges of the window
    send_trim(40, 24'h001000);
    send_trim(40, 24'h000E01);
    send_trim(40, 24'h000E00);
    send_trim(40, 24'h800E01);
    send_trim(40, 24'h800E00);
    send(w_counter_read(new_tag(), 0));
    for (int f = 44; f < 48; f++) check_base_offsets(f);

    // A long run of stale trims in slice 2 carries its stale count past 512
    for (int f = 58; f < 74; f += 4) send_trim(f, 24'h040000);
    for (int i = 0; i < 520; i++) send_trim(58 + 4 * (i % 4), 24'h03F000);
    send(w_counter_read(new_tag(), 2));

    // Slice 0's stale count past 2^13. Each stale trim still writes its entry
    // back, so the slice takes one every two cycles, over eight flows to stay
    // clear of the same-flow interlock.
    for (int f = 0; f < 32; f += 4) send_trim(f, 24'h040000);
    for (int i = 0; i < 8200; i++) send_trim(4 * (i % 8), 24'h03F000);
    send(w_counter_read(new_tag(), 0));

    // Serial order near 2^24 and at half the range
    send(w_flow_write(41, 24'hFFFF00, 16'd64));
    send_trim(41, 24'hFFFFFF);
    send_trim(41, 24'h000000);
    send_trim(41, 24'h00003F);
    send_trim(41, 24'h000100);
    send_trim(41, 24'hFFFF80);
    send(w_flow_read(new_tag(), 41, 1'b0));
    send(w_flow_read(new_tag(), 41, 1'b1));
    send(w_flow_write(42, 24'h000000, 16'd64));
    send_trim(42, 24'h7FFE01);
    send(w_flow_write(43, 24'h000000, 16'd64));
    send_trim(43, 24'h7FFE02);
    send(w_flow_read(new_tag(), 42, 1'b1));
    send(w_flow_read(new_tag(), 43, 1'b1));

    // R9: repeats three cycles behind and after the request left
    send_trim(48, 24'h000400);
    send_trim(48, 24'h000400);
    send_trim(48, 24'h000401);
    send_trim(48, 24'h000400);
    idle(40);
    send_trim(48, 24'h000400);
    quiesce("exact limits");

    // The rest runs with the request path of slices 0 and 1 full
    sb.set_exact(1'b0);
    rx_rtx.hold = 1'b1;
    flood(4'b0011, 128);
    idle(150);
    sb.set_blocked(0, 1'b1);
    sb.set_blocked(1, 1'b1);

    // R9: a repeat of a sequence that is still owed
    send_trim(49, 24'h000800);
    send_trim(49, 24'h000800);
    send_trim(49, 24'h000801);
    send_trim(49, 24'h000800);

    // Base advance and flow write drop owed sequences and count them
    for (int k = 0; k < 5; k++) send_trim(52, 24'h001000 + 24'(k));
    send_trim(52, 24'h001000 + 24'd600);
    send(w_counter_read(new_tag(), 0));
    for (int k = 0; k < 3; k++) send_trim(56, 24'h002000 + 24'(k * 7));
    send(w_flow_write(56, 24'h003000, 16'd100));
    send(w_counter_read(new_tag(), 0));

    // M1: a flow owes while the request port is blocked, and its sender
    // moves on by more than 2^23. The next trim precedes the base in serial
    // order, so it is only counted as stale, with no mark, request or cut.
    begin
      logic [63:0] word;
      send_trim(57, 24'h050000);
      send_trim(57, 24'h850200);
      read_flow(57, 1'b1, word);
      if (word[51:28] != 24'h04FE01)
        fail($sformatf("flow 57 has base %h after a trim past half the range, expected 04fe01", word[51:28]));
      read_flow(57, 1'b0, word);
      if (word[11:2] != 10'd1)
        fail($sformatf("flow 57 reads %0d pending after a stale trim, expected 1", word[11:2]));
    end

    // R21: three hundred losses in one window, sent out of order while the
    // request port is blocked. Each is requested once credits return, oldest
    // first, and the read taken while they wait shows all 301 pending.
    begin
      logic [23:0] seqs [$];
      logic [63:0] word;
      longint released;
      for (int k = 0; k < 300; k++) seqs.push_back(24'h020000 + 24'(k * 511 / 300));
      seqs.shuffle();
      send_trim(53, 24'h020000 + 24'd510);
      foreach (seqs[k]) send_trim(53, seqs[k]);
      seqs.push_back(24'h020000 + 24'd510);
      seqs.sort();
      read_flow(53, 1'b0, word);
      if (word[11:2] != 10'd301)
        fail($sformatf("flow 53 reads %0d pending while blocked, expected 301", word[11:2]));
      sb.log_flow = 53;
      settle_ops(4'b0011);
      released = sb.cycle;
      quiesce("owed under back-pressure");
      $display("limits: flow 53 got %0d requests, the last %0d cycles after credits returned",
               sb.log_seqs.size(), sb.last_output - released);
      if (sb.log_seqs.size() != 301)
        fail($sformatf("flow 53 got %0d requests, expected 301", sb.log_seqs.size()));
      foreach (seqs[i])
        if (i < sb.log_seqs.size() && sb.log_seqs[i] != seqs[i]) begin
          fail($sformatf("flow 53 request %0d is %h, expected %h", i, sb.log_seqs[i], seqs[i]));
          break;
        end
    end
    sb.log_flow = -1;

    start(8, 64, 2);
    sb.set_exact(1'b0);
    four_way();
    find_sweep();
    finish_test();
  endtask

  // Four-way extractions in slices 0 and 3. Local flows 252 to 255 of each
  // fill its request path and are then cleared, and local flows 0 to 3 owe
  // random bits of their rows. Each group of eight positions holds none to
  // four of them, most densely in local flow 0 and sparsely in local flow 3,
  // whose bits lie far apart. A run of flow writes to the fill flows then
  // keeps both slices busy, so their drains come from the bounded wait, when
  // slots for all four are free. Each flow's bits must leave oldest first
  // and the flows in turn.
  task automatic four_way();
    int fill [8] = '{1008, 1011, 1012, 1015, 1016, 1019, 1020, 1023};
    int marked [8] = '{0, 3, 4, 7, 8, 11, 12, 15};
    int density [4][16] = '{'{0, 0, 0, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 1, 2, 3},
                            '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4},
                            '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4},
                            '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 2}};
    int pattern [4][4] = '{'{1, 6, 9, 35}, '{457, 459, -1, -1}, '{464, 465, 468, -1}, '{480, 482, 483, -1}};
    logic [23:0] marks [8][$];
    longint opened;
    int total;
    rx_rtx.hold = 1'b1;
    for (int i = 0; i < 400; i++) send_trim(fill[i % 8], 24'h200000 + 24'(i / 8));
    idle(150);
    foreach (fill[i]) send(w_flow_write(fill[i], 24'h200400, 16'd64));
    sb.set_blocked(0, 1'b1);
    sb.set_blocked(3, 1'b1);

    foreach (marked[m]) begin
      for (int g = 0; g < 64; g++) begin
        int places [$];
        int count;
        count = density[m / 2][$urandom % 16];
        for (int i = 0; i < 8; i++)
          if (8 * g + i < 511) places.push_back(8 * g + i);
        places.shuffle();
        for (int i = 0; i < count; i++) marks[m].push_back(24'h300000 + 24'(m * 4096 + places[i]));
      end
      marks[m].shuffle();
      marks[m].push_front(24'h300000 + 24'(m * 4096 + 511));
    end
    for (int i = 0; i < 512; i++)
      foreach (marked[m])
        if (i < marks[m].size()) list_trim(marked[m], marks[m][i]);

    // Short owed patterns at fixed offsets from the base, in local flows 16
    // to 19 of both slices. A drain of four takes each pattern in one
    // extraction, with its k-th owed bit at an edge of the group counts: two
    // bits in group 0 and two in groups 1 to 4, the second bit of group 57,
    // and the third bit of groups 58 and 60. Each base sits at its own
    // rotation of the row.
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s += 3) begin
        int flow;
        logic [23:0] anchor;
        flow = 64 + 4 * p + s;
        anchor = 24'h340000 + 24'(8192 * p + 2048 * s + 130 * p + 200 * s + 510);
        send(w_flow_write(flow, anchor, 16'd64));
        foreach (pattern[p][i])
          if (pattern[p][i] >= 0) list_trim(flow, anchor - 24'd511 + 24'(pattern[p][i]));
      end
    settle_ops(4'b1001);

    watch_owed(total);
    opened = sb.cycle;
    fork
      quiesce("four-way extractions", 4 * total + 2000);
      for (int i = 0; i < 1200; i++)
        send(w_flow_write(fill[i % 8], 24'h200400 + 24'(i), 16'd64));
    join
    check_owed("four-way extractions", opened, total, 8 * total + 1000);
  endtask

  // Find network sweep in slice 3. Its local flows 0 to 3 owe one row
  // pattern each, and every extraction takes four bits. In pattern p every
  // group holds four bits, except that group 0 holds p bits when p is not 0,
  // so each extraction ends in group g with 4 - p of its bits there. The
  // four patterns between them put every rank of an extraction at every
  // place of every group, as long as no extraction comes up short of slots.
  int          sweep_flows [4] = '{3, 7, 11, 15};
  bit          sweep_watch = 1'b0;
  bit          sweep_flow [1024];
  logic [23:0] sweep_left [1024][$];
  longint      sweep_fill_last = 0;

  // Each sweep flow's requests must follow its pattern in order. A wrong
  // position mostly lands on another bit that the flow owes, which the
  // scoreboard alone would accept.
  always @(posedge clk_core)
    if (sweep_watch && rst_core_n === 1'b1 && rtx_valid === 1'b1) begin
      int f;
      f = int'(rtx_data[41:32]);
      if (!sweep_flow[f]) begin
        sweep_fill_last = sb.cycle;
      end else if (sweep_left[f].size() == 0 || sweep_left[f][0] != rtx_data[23:0]) begin
        fail($sformatf("find sweep: flow %0d requested %h, expected %h", f, rtx_data[23:0],
                       sweep_left[f].size() == 0 ? 24'h0 : sweep_left[f][0]));
        sweep_left[f].delete();
      end else begin
        void'(sweep_left[f].pop_front());
      end
    end

  function automatic int sweep_owed();
    int total;
    total = 0;
    foreach (sweep_flows[p]) total += sweep_left[sweep_flows[p]].size();
    return total;
  endfunction

  task automatic find_sweep();
    int fill [8] = '{1010, 1011, 1014, 1015, 1018, 1019, 1022, 1023};
    int busy [4] = '{1011, 1015, 1019, 1023};
    int offsets [4][$];
    int turn;
    int words;

    // Full request path behind slices 2 and 3. The 240 trims are some 50
    // more than the port credits, the spill queue and the strip and slice
    // FIFOs hold, so slice 3 has no request slot free for the marks.
    rx_rtx.hold = 1'b1;
    for (int i = 0; i < 240; i++) send_trim(fill[i % 8], 24'h210000 + 24'(i / 8));
    idle(20);
    foreach (fill[i]) send(w_flow_write(fill[i], 24'h210400, 16'd64));
    sb.set_blocked(3, 1'b1);

    // Patterns
    for (int p = 0; p < 4; p++)
      for (int g = 0; g < 64; g++) begin
        int places [$];
        for (int j = 0; j < ((g == 0 && p != 0) ? p : 4); j++) places.push_back((2 * j + p) % 8);
        places.sort();
        foreach (places[j]) offsets[p].push_back(8 * g + places[j]);
      end
    for (int f = 0; f < 1024; f++) sweep_flow[f] = 1'b0;
    foreach (sweep_flows[p]) begin
      int f;
      f = sweep_flows[p];
      sweep_flow[f] = 1'b1;
      for (int i = 0; i < offsets[p].size(); i++) sweep_left[f].push_back(sb.base[f] + 24'(offsets[p][i]));
    end

    // Marks, flow by flow in turn
    for (int i = 0; i < 256; i++)
      foreach (sweep_flows[p])
        if (i < offsets[p].size()) send(w_trim(sweep_flows[p], sweep_left[sweep_flows[p]][i]));

    // The read answers behind every mark, and shows the last flow's row full
    begin
      logic [63:0] word;
      read_flow(sweep_flows[0], 1'b0, word);
      if (word[11:2] != 10'(offsets[0].size()))
        fail($sformatf("find sweep: flow %0d reads %0d pending, expected %0d", sweep_flows[0],
                       word[11:2], offsets[0].size()));
    end

    // Drains. Flow writes reach slice 3 faster than it can issue them, from
    // before the port opens, so it has no idle slot in which a drain could
    // take the single slot that the first word out frees. Its drains come
    // from the bounded wait instead. Once the fill words are out, every
    // third word is a stale trim of a sweep flow, which adds an extraction.
    // That keeps the request path below its rate, so every extraction finds
    // four slots free.
    sweep_watch = 1'b1;
    turn = 0;
    words = 0;
    while (sweep_owed() != 0 && words < 8000) begin
      int f;
      for (int i = 0; i < 4 && sweep_left[sweep_flows[turn % 4]].size() == 0; i++) turn++;
      f = sweep_flows[turn % 4];
      if (words == 32) begin
        sweep_fill_last = sb.cycle;
        rx_rtx.hold = 1'b0;
        sb.set_blocked(3, 1'b0);
      end
      if (words % 3 == 0 && words > 32 && sb.cycle - sweep_fill_last > 16) begin
        send(w_trim(f, sb.base[f] - 24'd1));
        turn++;
      end else begin
        send(w_flow_write(busy[words % 4], 24'h210400 + 24'(words), 16'd64));
      end
      words++;
    end
    quiesce("find sweep");
    sweep_watch = 1'b0;
    if (sweep_owed() != 0) fail($sformatf("find sweep: %0d requests missing", sweep_owed()));
    $display("find sweep: %0d words", words);
  endtask

  // Longest latency from a taken word to its first request, and so an
  // upper bound on the time from the port to any stage of the slices
  localparam int LATENCY_MAX = 18;

  // A trim that expects a fresh entry: one request, one window update with
  // the cut of the stored window, and no stale count
  task automatic expect_fresh(int flow, logic [23:0] seq, string where);
    logic [63:0] word;
    logic [23:0] stale;
    logic [15:0] window;
    int updates;
    longint requests;
    read_counters(flow % 4, word);
    stale = word[47:24];
    window = cut_of(sb.window_set[flow] ? sb.window[flow] : sb.init_window);
    updates = updates_of[flow];
    requests = sb.requests_of[flow];
    send_trim(flow, seq);
    idle(60);
    if (updates_of[flow] != updates + 1)
      fail($sformatf("%s: flow %0d sent %0d window updates for trim %h, expected 1",
                     where, flow, updates_of[flow] - updates, seq));
    else if (update_window[flow] != window)
      fail($sformatf("%s: flow %0d cut to window %0d, expected %0d", where, flow, update_window[flow], window));
    if (sb.requests_of[flow] != requests + 1)
      fail($sformatf("%s: flow %0d sent %0d requests for trim %h, expected 1",
                     where, flow, sb.requests_of[flow] - requests, seq));
    read_counters(flow % 4, word);
    if (word[47:24] != stale)
      fail($sformatf("%s: slice %0d stale count rose from %0d to %0d with trim %h of flow %0d",
                     where, flow % 4, stale, word[47:24], seq, flow));
  endtask

  // Stale trims of three flows, one word a cycle in turn, from 22 edges
  // ahead of a sweep to 3 edges after it. Each slice then holds its flow's
  // trims three cycles apart, and whatever the depth from the port to S1,
  // one of the three flows has a trim due in S1 in the sweep cycle. With
  // 'reads' set, the words from 3 edges ahead of the sweep are flow reads.
  logic [23:0] stale_next [3];

  task automatic stale_train(int flows [3], int sweep_edge, bit reads);
    wait_edge(sweep_edge - 23);
    for (int j = 0; sb.core_edge < sweep_edge + 3; j++) begin
      int k;
      k = j % 3;
      if (reads && sb.core_edge >= sweep_edge - 4) begin
        send(w_flow_read(new_tag(), flows[k], 1'b0));
      end else begin
        send(w_trim(flows[k], stale_next[k]));
        stale_next[k] -= 24'd600;
      end
    end
  endtask

  // A1: a quiet flow that is sent only stale trims still ages. Flows 84 to
  // 86 are trimmed once, then sent stale trims around the next two sweeps,
  // the first train ending in flow reads. Each trim lies 600 below the one
  // before, so it is stale against the old entry and against any entry a
  // later one of them writes. The second sweep must unanchor every flow,
  // whatever its trims in flight, so the first of them handled after that
  // sweep writes a fresh entry, and the rest count as stale. That trim
  // cannot have been taken more than LATENCY_MAX edges ahead of the sweep,
  // and no trim taken after the sweep may come before it. A flow that a
  // trim in flight kept anchored sends nothing for its trims instead.
  task automatic stale_trims_at_sweeps();
    int flows [3] = '{84, 85, 86};
    logic [63:0] word;
    int stale_before [3];
    int fresh_at [3];
    logic [23:0] fresh_seq [3];
    int first_sweep;
    int second_sweep;
    int interval;

    foreach (flows[k]) begin
      read_counters(k, word);
      stale_before[k] = word[47:24];
    end

    // Last activity well ahead of the first sweep, with its words out
    // before the flows are held
    interval = sb.interval_next();
    while (sb.sweep_phase() < SWEEP_AFTER || sb.sweep_phase() > interval - 72) @(posedge clk_core);
    foreach (flows[k]) begin
      send_trim(flows[k], 24'h100000 * (k + 1));
      stale_next[k] = 24'h100000 * (k + 1) - 24'd1000;
    end
    first_sweep = sb.next_sweep_edge();
    second_sweep = first_sweep + interval;
    idle(30);
    foreach (flows[k]) begin
      if (sb.anchored[flows[k]] !== 1'b1 || sb.count_set[flows[k]] + sb.count_maybe[flows[k]] != 0)
        fail($sformatf("A1: flow %0d is not anchored and clear before its stale trims", flows[k]));
      sb.hold(flows[k]);
    end

    stale_train(flows, first_sweep, 1'b1);
    stale_train(flows, second_sweep, 1'b0);
    wait_edge(second_sweep + 40);

    foreach (flows[k]) begin
      int f;
      int count;
      int late;
      int place;
      string where;
      f = flows[k];
      where = $sformatf("A1: flow %0d, stale trims around sweeps at edges %0d and %0d", f, first_sweep, second_sweep);
      count = sb.held_trims[f].size();
      place = -1;
      if (sb.held_updates[f].size() == 1)
        for (int i = 0; i < count; i++)
          if (sb.held_trims[f][i] == sb.held_updates[f][0][23:0]) place = i;
      fresh_at[k] = place >= 0 ? sb.held_edges[f][place] : -1;
      fresh_seq[k] = place >= 0 ? sb.held_trims[f][place] : 24'h100000 * (k + 1);
      late = 0;
      foreach (sb.held_edges[f][i])
        if (sb.held_edges[f][i] >= second_sweep) late++;
      if (late == 0)
        fail($sformatf("%s: no trim taken after the second sweep", where));
      if (sb.held_updates[f].size() == 0) begin
        fail($sformatf("%s: %0d trims, the last %0d taken after the second sweep, sent no window update, so that sweep left the flow anchored",
                       where, count, late));
      end else if (place < 0) begin
        fail($sformatf("%s: %0d window updates, first %h, expected one for a trim of the train",
                       where, sb.held_updates[f].size(), sb.held_updates[f][0]));
      end else begin
        if (fresh_at[k] < second_sweep - LATENCY_MAX)
          fail($sformatf("%s: the trim taken at edge %0d wrote a fresh entry, before the second sweep", where, fresh_at[k]));
        if (place > 0 && sb.held_edges[f][place - 1] >= second_sweep)
          fail($sformatf("%s: the trim taken at edge %0d, after the second sweep, found the flow still anchored",
                         where, sb.held_edges[f][place - 1]));
        if (sb.held_updates[f][0][47:32] != cut_of(sb.window[f]))
          fail($sformatf("%s: fresh entry cut to window %0d, expected %0d", where,
                         sb.held_updates[f][0][47:32], cut_of(sb.window[f])));
      end
      if (sb.held_requests[f].size() != sb.held_updates[f].size()
          || (place >= 0 && sb.held_requests[f][0] != fresh_seq[k]))
        fail($sformatf("%s: %0d requests, expected one for the fresh entry", where, sb.held_requests[f].size()));
      $display("%s: %0d trims, taken at edges %0d to %0d, %s", where, count, sb.held_edges[f][0],
               sb.held_edges[f][count - 1], place >= 0 ? $sformatf("fresh entry from the one taken at edge %0d", fresh_at[k])
                                                       : "no fresh entry");
      sb.release_held(f, place >= 0, fresh_seq[k], place >= 0 ? count - 1 : count);
      read_counters(k, word);
      if (word[47:24] != 24'(stale_before[k] + count - 1))
        fail($sformatf("%s: stale count rose from %0d to %0d, expected %0d of its %0d trims",
                       where, stale_before[k], word[47:24], count - 1, count));
    end

    // Quiet since the fresh entry: still anchored after one sweep,
    // unanchored by the second, and then fresh again half the range ahead
    wait_edge(second_sweep + interval + 24);
    foreach (flows[k])
      if (fresh_at[k] >= 0) expect_anchored(flows[k], 1'b1, "A1: one quiet sweep after the fresh entry");
    wait_edge(second_sweep + 2 * interval + 24);
    foreach (flows[k])
      expect_anchored(flows[k], 1'b0, "A1: two quiet sweeps after the fresh entry");
    foreach (flows[k])
      expect_fresh(flows[k], fresh_seq[k] + 24'h800000 + 24'd1000, "A1: trim half the range ahead");
  endtask

  // Writes of sweep_bit at any phase. Each write is taken at edge
  // write_at, and the word after it at a later edge. Sweeps up to
  // LATENCY_MAX edges after that word may still follow the old interval,
  // and beyond them the new one holds. Meanwhile the scoreboard leaves the
  // anchored flag of every quiet flow open across such an edge.
  int    retime_base;
  int    retime_interval;
  int    retime_write_at [$];
  int    retime_settled_at [$];
  int    retime_old [$];
  int    retime_new [$];
  int    retime_active [int];
  int    retime_tags [$];
  int    retime_flows [$];
  int    retime_want [$];
  int    retime_edges [$];
  string retime_rules [$];

  // 1 at a sweep edge, 0 at an edge without one, -1 where either is allowed
  function automatic int retimed_sweep(int edge_number);
    int interval;
    interval = retime_interval;
    foreach (retime_write_at[i]) begin
      if (edge_number <= retime_write_at[i]) break;
      if (edge_number <= retime_settled_at[i]
          && sb.sweep_at(edge_number, retime_old[i]) != sb.sweep_at(edge_number, retime_new[i]))
        return -1;
      interval = retime_new[i];
    end
    return int'(sb.sweep_at(edge_number, interval));
  endfunction

  // The anchored flag that a read taken at edge 'read' must show for a
  // quiet flow last active at edge 'active', or -1 if either is allowed.
  // An operation is handled within LATENCY_MAX edges of being taken.
  function automatic int retimed_anchored(int active, int read);
    int fewest;
    int most;
    fewest = 0;
    most = 0;
    for (int e = active + 1; e <= read + LATENCY_MAX; e++) begin
      int state;
      state = retimed_sweep(e);
      if (state != 0) most++;
      if (state == 1 && e > active + LATENCY_MAX && e <= read) fewest++;
    end
    if (most < 2) return 1;
    if (fewest >= 2) return 0;
    return -1;
  endfunction

  task automatic retime_wait(int offset);
    wait_edge(retime_base + offset - 1);
  endtask

  task automatic retime_activity(int flow);
    send(w_flow_write(flow, 24'h400000 + 24'(flow * 4096), 16'd100));
    @(negedge clk_core);
    retime_active[flow] = sb.taken_edge;
  endtask

  task automatic retime_write(int value);
    retime_old.push_back(retime_new.size() == 0 ? retime_interval : retime_new[$]);
    send(w_global_write(REG_SWEEP_BIT, 32'(value)));
    send(w_global_read(new_tag(), REG_SWEEP_BIT));
    @(negedge clk_core);
    retime_new.push_back(sb.interval_of(5'(value)));
    retime_write_at.push_back(sb.sweep_write_edge);
    retime_settled_at.push_back(sb.taken_edge + LATENCY_MAX);
  endtask

  task automatic retime_read(int flow, string rule);
    logic [7:0] tag;
    int want;
    tag = new_tag();
    response_in[tag] = 1'b0;
    send(w_flow_read(tag, flow, 1'b0));
    @(negedge clk_core);
    want = retimed_anchored(retime_active[flow], sb.taken_edge);
    if (want < 0)
      fail($sformatf("A2: read of flow %0d at edge %0d is placed where either answer is allowed", flow, sb.taken_edge));
    retime_tags.push_back(tag);
    retime_flows.push_back(flow);
    retime_want.push_back(want);
    retime_edges.push_back(sb.taken_edge);
    retime_rules.push_back(rule);
  endtask

  // A2: sweep_bit from 5 to 4 and back at three phases, each time with
  // quiet flows read on both sides of the sweeps that follow. Offsets are
  // in edges from a sweep edge of both values, so sweeps of 4 alone fall
  // at odd multiples of 64.
  task automatic sweep_bit_phases();
    localparam string NOT_A_SWEEP = "a write is not itself a sweep";
    localparam string NEXT_SWEEP = "the next sweep fits the new interval";
    localparam string NEW_BOUNDS = "the new bounds hold from the first sweep under the new value";
    retime_base = sb.next_sweep_edge();
    if (retime_base - sb.core_edge < 60) retime_base += sb.interval_next();
    retime_interval = sb.interval_next();
    retime_write_at.delete();
    retime_settled_at.delete();
    retime_old.delete();
    retime_new.delete();
    retime_tags.delete();
    sb.sweep_either = 1'b1;

    // Lowered just ahead of a sweep of 5, raised ahead of one of 4 alone
    retime_wait(-40);  retime_activity(100);
    retime_wait(-5);   retime_write(4);
    retime_wait(20);   retime_read(100, NOT_A_SWEEP);
    retime_wait(84);   retime_read(100, NEXT_SWEEP);
    retime_wait(100);  retime_activity(101);
    retime_wait(150);  retime_read(101, NOT_A_SWEEP);
    retime_wait(187);  retime_write(5);
    retime_wait(215);  retime_activity(102);
    retime_wait(276);  retime_read(101, NEXT_SWEEP);
    retime_wait(340);  retime_read(102, NEW_BOUNDS);

    // Lowered and raised just after a sweep of the old value
    retime_wait(345);  retime_activity(103);
    retime_wait(388);  retime_write(4);
    retime_wait(404);  retime_read(102, NEW_BOUNDS);
    retime_wait(420);  retime_read(103, NOT_A_SWEEP);
    retime_wait(468);  retime_read(103, NEXT_SWEEP);
    retime_wait(540);  retime_activity(104);
    retime_wait(580);  retime_write(5);
    retime_wait(600);  retime_activity(105);
    retime_wait(612);  retime_read(104, NOT_A_SWEEP);
    retime_wait(660);  retime_read(104, NEXT_SWEEP);
    retime_wait(724);  retime_read(105, NEW_BOUNDS);

    // Lowered ahead of a sweep of 4 alone, raised ahead of one of both
    retime_wait(780);  retime_activity(106);
    retime_wait(788);  retime_read(105, NEW_BOUNDS);
    retime_wait(827);  retime_write(4);
    retime_wait(850);  retime_activity(107);
    retime_wait(862);  retime_read(106, NOT_A_SWEEP);
    retime_wait(940);  retime_read(107, NEW_BOUNDS);
    retime_wait(980);  retime_read(106, NEXT_SWEEP);
    retime_wait(982);  retime_read(107, NEW_BOUNDS);
    retime_wait(990);  retime_activity(108);
    retime_wait(1019); retime_write(5);
    retime_wait(1060); retime_read(108, NOT_A_SWEEP);
    retime_wait(1100); retime_read(108, NEW_BOUNDS);
    retime_wait(1172); retime_read(108, NEW_BOUNDS);

    idle(40);
    foreach (retime_tags[i])
      if (!response_in[retime_tags[i]])
        fail($sformatf("A2: flow %0d: no answer to the read at edge %0d", retime_flows[i], retime_edges[i]));
      else if (int'(response_of[retime_tags[i]][1]) != retime_want[i])
        fail($sformatf("A2, %s: flow %0d, last active at edge %0d, reads anchored %0d at edge %0d, expected %0d",
                       retime_rules[i], retime_flows[i], retime_active[retime_flows[i]],
                       response_of[retime_tags[i]][1], retime_edges[i], retime_want[i]));
    foreach (retime_write_at[i]) begin
      string open_edges;
      open_edges = "";
      for (int e = retime_write_at[i] + 1; e <= retime_settled_at[i]; e++)
        if (retimed_sweep(e) < 0)
          open_edges = {open_edges, $sformatf(", edge %0d open", e)};
      $display("A2: sweep_bit written at edge %0d (base %0d), interval %0d to %0d, the new one certain from edge %0d%s",
               retime_write_at[i], retime_base, retime_old[i], retime_new[i], retime_settled_at[i] + 1, open_edges);
    end
    $display("A2: %0d reads judged", retime_tags.size());
    wait_edge(retime_write_at[$] + 70);
    sb.sweep_either = 1'b0;
  endtask

  // Ageing with sweep_bit 5: sweeps come every 128 cycles, so a flow is
  // unanchored 128 to 256 cycles after it goes quiet.
  task automatic test_ageing();
    int flows [12] = '{60, 61, 62, 63, 64, 65, 66, 67, 129, 258, 387, 516};
    start(16, 16, 2);
    write_sweep_bit(5);
    idle(300);

    // Quiet flow keeps its window
    away_from_sweep();
    send(w_flow_write(70, 24'h000200, 16'd20));
    send_trim(70, 24'h000200);
    send(w_flow_read(new_tag(), 70, 1'b0));
    idle(320);
    away_from_sweep();
    send(w_flow_read(new_tag(), 70, 1'b0));
    send(w_flow_read(new_tag(), 70, 1'b1));
    send_trim(70, 24'h000201);
    idle(20);
    if (sb.window[70] != 16'd8)
      fail($sformatf("flow 70 window %0d after re-anchoring, expected 8", sb.window[70]));

    // R18: windows cut by trims from 256 down to 8 survive two quiet sweeps
    away_from_sweep();
    for (int k = 0; k < 5; k++) begin
      expect_cut(72, k == 0 ? 24'h001000 : sb.last_cut[72], 16'(128 >> k), "cut down");
      expect_cut(73, k == 0 ? 24'h002000 : sb.last_cut[73], 16'(128 >> k), "cut down");
    end
    idle(320);
    away_from_sweep();
    expect_anchored(72, 1'b0, "two quiet sweeps");
    expect_cut(72, 24'h001800, 16'd8, "re-anchored at min_window 8");
    send(w_global_write(REG_MIN_WINDOW, 32'd2));
    expect_cut(73, 24'h002800, 16'd4, "re-anchored at min_window 2");
    send(w_global_write(REG_MIN_WINDOW, 32'd8));

    // Flow writes between a core reset and the first trim set the window.
    // Flow 76 had a cut window before the reset and starts again from init_window.
    send(w_flow_write(74, 24'h004000, 16'd12));
    expect_cut(74, 24'h004000, 16'd8, "before the core reset");
    expect_cut(76, 24'h006000, 16'd128, "before the core reset");
    expect_cut(76, 24'h006100, 16'd64, "before the core reset");
    quiesce("before the core reset");
    core_reset(8);
    wait_ready(200);
    @(posedge clk_core);
    write_sweep_bit(5);
    away_from_sweep();
    send(w_flow_write(74, 24'h004800, 16'd40));
    expect_cut(74, 24'h004800, 16'd20, "flow write after the core reset");
    send(w_flow_write(75, 24'h005000, 16'd40));
    idle(320);
    away_from_sweep();
    expect_anchored(75, 1'b0, "flow write and two quiet sweeps");
    expect_cut(75, 24'h005400, 16'd20, "re-anchored after a flow write");
    expect_cut(76, 24'h006800, 16'd128, "first trim after the core reset");

    // R20: polling and stale trims are not activity. Flow 80 is read every
    // other cycle across four sweeps, so a read is in the pipeline at every
    // sweep. Its reads near the sweep that unanchors it are not judged. A
    // read is taken one or two edges after the edge at which it is set up,
    // and one taken fewer than POLL_BEFORE edges ahead of the sweep, the
    // longest latency from a trim to its request, may see either state. The
    // far trims go in before the next sweep after the polling.
    begin
      localparam int POLL_BEFORE = 18;
      int polled [3] = '{80, 81, 82};
      int due;
      int interval;
      away_from_sweep();
      foreach (polled[k]) send_trim(polled[k], 24'h010000 * (k + 1));
      interval = sb.interval_next();
      due = sb.next_sweep_edge() + interval;
      sb.loose_flow = 80;
      for (int i = 0; sb.core_edge < due + 2 * interval + 24; i++) begin
        logic [7:0] tag;
        int want;
        int phase;
        want = sb.core_edge + 2 <= due - POLL_BEFORE ? 1 : (sb.core_edge >= due + 1 ? 0 : -1);
        tag = new_tag();
        poll_flow[tag] = 80;
        poll_want[tag] = i % 2 == 0 ? want : -1;
        send(w_flow_read(tag, 80, 1'(i % 2)));
        phase = sb.sweep_phase();
        if (i % 6 == 3 && phase >= SWEEP_AFTER && phase <= interval - SWEEP_BEFORE) begin
          if (sb.core_edge + 2 <= due - POLL_BEFORE) send_trim(82, 24'h030000 - 24'd700);
          tag = new_tag();
          poll_flow[tag] = 81 + i / 6 % 2;
          poll_want[tag] = want;
          send(w_flow_read(tag, poll_flow[tag], 1'b0));
        end else begin
          @(posedge clk_core);
        end
      end
      sb.loose_flow = -1;
      idle(30);
      foreach (polled[k]) begin
        $display("ageing: flow %0d polled, %0d of %0d judged reads wrong", polled[k],
                 poll_wrong[polled[k]], poll_checked[polled[k]]);
        if (poll_checked[polled[k]] < 4)
          fail($sformatf("flow %0d: only %0d polled reads judged", polled[k], poll_checked[polled[k]]));
        if (poll_wrong[polled[k]] != 0)
          fail($sformatf("flow %0d: %0d of %0d polled reads show the wrong anchored flag around its second quiet sweep",
                         polled[k], poll_wrong[polled[k]], poll_checked[polled[k]]));
      end
      poll_want.delete();

      // A trim more than 2^23 past the old base anchors afresh
      foreach (polled[k])
        expect_cut(polled[k], 24'h010000 * (k + 1) - 24'd511 + 24'h800100, 16'd64,
                   "far ahead after polling");
    end

    stale_trims_at_sweeps();
    sweep_bit_phases();

    // R2: a flow quiet across two sweeps, trimmed half the range ahead
    away_from_sweep();
    send_trim(71, 24'h000100);
    idle(320);
    away_from_sweep();
    send_trim(71, 24'h800105);
    send(w_flow_read(new_tag(), 71, 1'b0));

    // Random activity and reads at every distance from the sweeps
    for (int i = 0; i < 70; i++) begin
      int flow;
      flow = flows[$urandom % 12];
      away_from_sweep();
      case ($urandom % 6)
        0: send(w_flow_read(new_tag(), flow, 1'($urandom)));
        1: send(w_flow_write(flow, 24'($urandom), 16'(1 + $urandom % 300)));
        2: send_trim(flow, used[flow] ? last_seq[flow] - 24'd900 : 24'd5);
        3: send_trim(flow, used[flow] ? last_seq[flow] + 24'h800002 : 24'd5);
        default: send_trim(flow, used[flow] ? last_seq[flow] + 24'(1 + $urandom % 40) : 24'($urandom));
      endcase
      idle($urandom % 60);
    end
    if (sb.sweeps < 12)
      fail($sformatf("only %0d sweeps seen", sb.sweeps));
    write_sweep_bit(19);
    finish_test();
  endtask

  // Random traffic, with a reset from 'reset_kind' at random points
  task automatic traffic_with_resets(bit core, int resets);
    bit done;
    done = 1'b0;
    fork
      begin
        for (int i = 0; i < 400 * (resets + 1); i++) begin
          send(random_word(0, 48, 1'b1));
          if ($urandom % 50 == 0 && !keep_offering) idle($urandom % 20);
        end
        done = 1'b1;
      end
      begin
        for (int k = 0; k < resets; k++) begin
          repeat (200 + $urandom % 400) @(posedge clk_core);
          if (core) begin
            longint first_open;
            keep_offering = 1'b1;
            repeat (25) @(posedge clk_core);
            strap_rtx_credits = 8'(1 + $urandom % 40);
            strap_wnd_credits = 8'(1 + $urandom % 40);
            core_reset(3 + $urandom % 20);
            wait_ready(200);
            if (ntf_valid !== 1'b1)
              fail("no word offered in the first cycle after the core reset");
            first_open = sb.accepted;
            @(posedge clk_core);
            #0.001;
            if (sb.accepted != first_open + 1)
              fail("the word offered in the first open cycle was not taken");
            keep_offering = 1'b0;
          end else begin
            // The core keeps working, so words are offered across the reset
            keep_offering = 1'b1;
            #(($urandom % 3200) / 1000.0);
            rst_ts_n = 1'b0;
            repeat (2 + $urandom % 8) @(posedge clk_ts);
            #(($urandom % 3200) / 1000.0);
            rst_ts_n = 1'b1;
            repeat (20) @(posedge clk_core);
            keep_offering = 1'b0;
          end
        end
      end
    join
  endtask

  // The first words after a core reset are fresh trims, each cut and requested
  function automatic bit opened_handled();
    for (int j = 0; j < opened_words; j++)
      if (updates_of[opened_flow[j]] == opened_updates[j] || sb.requests_of[opened_flow[j]] == opened_requests[j])
        return 1'b0;
    return 1'b1;
  endfunction

  // Core resets at eight phases of the clock and of the traffic, some with
  // the request port held and two that fall again before the ports open.
  // Trims to flows 600 and up go one slice after another, so the first four
  // words taken after each reset reach all four slices.
  task automatic reset_phases();
    int next_flow;
    logic [23:0] seq;
    next_flow = 600;
    seq = 24'h040000;
    watch_ports = 1'b1;
    for (int k = 0; k < 8; k++) begin
      bit stop;
      stop = 1'b0;
      @(negedge clk_core);
      open_cycle = -1;
      last_move_edge = 0;
      fork
        begin
          while (!stop) begin
            send_trim(next_flow, seq);
            next_flow = next_flow == 1023 ? 600 : next_flow + 1;
            seq = seq + 24'd3;
          end
        end
        begin
          rx_rtx.hold = k % 3 == 2;
          idle(30 + 11 * k);
          #(period_ns * (2 * k + 1) / 16.0);
          rst_core_n = 1'b0;
          repeat (3 + k % 4) @(posedge clk_core);
          #(period_ns * (15 - 2 * k) / 16.0);
          rst_core_n = 1'b1;
          if (k >= 6) begin
            repeat (k - 4) @(posedge clk_core);
            #(period_ns / 3.0);
            rst_core_n = 1'b0;
            repeat (4) @(posedge clk_core);
            rst_core_n = 1'b1;
          end
          rx_rtx.hold = 1'b0;
          for (int c = 0; c < 200 && open_cycle < 0; c++) @(posedge clk_core);
          while (opened_words < 4 && sb.cycle < open_cycle + 40) @(posedge clk_core);
          stop = 1'b1;
        end
      join
      $display("core reset %0d: fell at %0d/16 of a cycle, last word moved %0d edges after the fall, ntf_ready rose %0d edges after the release",
               k, 2 * k + 1, last_move_edge, open_edges);
      if (open_cycle < 0 || !open_taken)
        fail($sformatf("core reset %0d: no word taken in the first open cycle", k));
      if (opened_words < 4)
        fail($sformatf("core reset %0d: only %0d words taken after the ports opened", k, opened_words));
      for (int c = 0; c < 120 && !opened_handled(); c++) @(posedge clk_core);
      for (int j = 0; j < opened_words; j++)
        if (updates_of[opened_flow[j]] == opened_updates[j] || sb.requests_of[opened_flow[j]] == opened_requests[j])
          fail($sformatf("core reset %0d: word %0d after the ports opened (flow %0d, slice %0d) was not handled",
                         k, j, opened_flow[j], opened_flow[j] % 4));
    end
  endtask

  // One-cycle pulses on rst_core_n. The synchronizer holds each for one
  // cycle, so each slice in turn takes a one-cycle reset while stale trims
  // fill its pipeline, and the counters must read zero after it.
  task automatic short_resets();
    strap_rtx_credits = 8'd24;
    strap_wnd_credits = 8'd24;
    for (int k = 0; k < 8; k++) begin
      int sl;
      sl = k % 4;
      for (int i = 0; i < 8; i++) send_trim(800 + 4 * i + sl, 24'h090000 + 24'(64 * i + k));
      for (int c = 0; c < 2000 && !sb.settled(); c++) @(posedge clk_core);
      idle(8);
      for (int i = 0; i < 28 + k / 4; i++)
        send_trim(800 + 4 * (i % 8) + sl, last_seq[800 + 4 * (i % 8) + sl] - 24'd1000);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      @(negedge clk_core);
      rst_core_n = 1'b1;
      expect_open($sformatf("one-edge reset %0d", k));
      @(posedge clk_core);
      for (int s = 0; s < 4; s++) send(w_counter_read(new_tag(), s));
      idle(20);
    end
  endtask

  // Straps of zero and one bench credit pulse on each port, sampled at edge
  // 'pulse_edge' after the release. Before CREDIT_EDGE the counters still
  // load the straps and the pulse is lost, so a cutting trim sends nothing
  // until a second pulse. From CREDIT_EDGE on the pulse counts.
  task automatic credit_from_edge(int pulse_edge);
    int flow;
    int updates;
    longint requests;
    bit counted;
    counted = pulse_edge >= CREDIT_EDGE;
    flow = 900 + pulse_edge;
    strap_rtx_credits = 8'd0;
    strap_wnd_credits = 8'd0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (5) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (pulse_edge - 1) @(posedge clk_core);
    @(negedge clk_core);
    bench_credit = 1'b1;
    @(negedge clk_core);
    bench_credit = 1'b0;
    if (counted) begin
      rx_rtx.limit = 1;
      rx_wnd.limit = 1;
    end
    wait_ready(200);
    updates = updates_of[flow];
    requests = sb.requests_of[flow];
    send_trim(flow, 24'h0A0000);
    idle(60);
    if (counted && (updates_of[flow] != updates + 1 || sb.requests_of[flow] != requests + 1))
      fail($sformatf("a credit pulse at edge %0d after the release was not counted", pulse_edge));
    if (!counted && (updates_of[flow] != updates || sb.requests_of[flow] != requests))
      fail($sformatf("a credit pulse at edge %0d after the release was counted", pulse_edge));
    if (!counted) begin
      rx_rtx.limit = 1;
      rx_wnd.limit = 1;
      @(negedge clk_core);
      bench_credit = 1'b1;
      @(negedge clk_core);
      bench_credit = 1'b0;
      idle(20);
      if (updates_of[flow] != updates + 1 || sb.requests_of[flow] != requests + 1)
        fail("a credit pulse after the ports opened was not counted");
    end
  endtask

  // One-edge core reset pulses while words wait at both output ports. Trims
  // of fresh flows, one a cycle over all four slices, each send a request
  // and a window update, and the receivers return credits a cycle after
  // each word. Counting from the pulse's low edge as edge 0, no port may
  // move a word at edges 2 to 8, and every word that leaves must be of a
  // type the interface defines.
  bit     pulse_watch = 1'b0;
  int     pulse_edge = -1;
  int     pulse_number = 0;
  int     pulse_busy_rtx = 0;
  int     pulse_busy_wnd = 0;
  int     pulse_open_errors = 0;
  int     pulse_word_errors = 0;

  function automatic bit well_formed(bit request_port, logic [63:0] word);
    if (request_port)
      return word[63:60] == TYPE_RETRANSMIT && word[59:42] == '0 && word[31:24] == '0;
    case (word[63:60])
      TYPE_WINDOW_UPDATE: return word[59:58] == '0 && word[31:24] == '0;
      TYPE_GLOBAL_RESPONSE: return word[51:32] == '0;
      TYPE_FLOW_RESPONSE: return 1'b1;
      TYPE_COUNTER_RESPONSE: return word[51:48] == '0;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk_core)
    if (pulse_watch) begin
      if (rst_core_n === 1'b0) pulse_edge = 0;
      else if (pulse_edge >= 0) pulse_edge++;
      if (pulse_edge < 0) begin
        pulse_busy_rtx = rtx_valid === 1'b1 ? pulse_busy_rtx + 1 : 0;
        pulse_busy_wnd = wnd_valid === 1'b1 ? pulse_busy_wnd + 1 : 0;
      end
      if (pulse_edge >= 2 && pulse_edge <= 8
          && (rtx_valid !== 1'b0 || wnd_valid !== 1'b0 || ntf_ready !== 1'b0)) begin
        pulse_open_errors++;
        fail($sformatf("one-edge reset %0d, edge %0d: port open, ntf_ready %b rtx_valid %b %h wnd_valid %b %h",
                       pulse_number, pulse_edge, ntf_ready, rtx_valid, rtx_data, wnd_valid, wnd_data));
      end
      if (rtx_valid === 1'b1 && !well_formed(1'b1, rtx_data)) begin
        pulse_word_errors++;
        fail($sformatf("one-edge reset %0d, edge %0d: malformed word %h on rtx", pulse_number, pulse_edge, rtx_data));
      end
      if (wnd_valid === 1'b1 && !well_formed(1'b0, wnd_data)) begin
        pulse_word_errors++;
        fail($sformatf("one-edge reset %0d, edge %0d: malformed word %h on wnd", pulse_number, pulse_edge, wnd_data));
      end
    end

  task automatic pulses_with_words();
    int next_flow;
    bit stop;
    strap_rtx_credits = 8'd32;
    strap_wnd_credits = 8'd32;
    rx_rtx.delay = 1;
    rx_wnd.delay = 1;
    rx_rtx.jitter = 0;
    rx_wnd.jitter = 0;
    next_flow = 400;
    stop = 1'b0;
    pulse_edge = -1;
    pulse_watch = 1'b1;
    fork
      while (!stop) begin
        send_trim(next_flow, 24'h0B0000 + 24'(next_flow));
        next_flow = next_flow == 799 ? 400 : next_flow + 1;
      end
      for (int k = 0; k < 8; k++) begin
        int busy_rtx;
        int busy_wnd;
        idle(80);
        pulse_number = k;
        // Fall at (2k + 1)/16 of the cycle before edge 0, rise at an odd
        // sixteenth of the cycle after it, each phase once
        #(period_ns * (2 * k + 1) / 16.0);
        busy_rtx = pulse_busy_rtx;
        busy_wnd = pulse_busy_wnd;
        rst_core_n = 1'b0;
        @(posedge clk_core);
        #(period_ns * (2 * ((5 * k + 3) % 8) + 1) / 16.0);
        rst_core_n = 1'b1;
        repeat (12) @(posedge clk_core);
        pulse_edge = -1;
        $display("one-edge reset %0d: fell at %0d/16 and rose at %0d/16 of a cycle, after %0d rtx and %0d wnd words in a row",
                 k, 2 * k + 1, 2 * ((5 * k + 3) % 8) + 1, busy_rtx, busy_wnd);
        if (busy_rtx < 4 || busy_wnd < 4)
          fail($sformatf("one-edge reset %0d: the ports were not busy before the pulse (%0d rtx and %0d wnd words in a row)",
                         k, busy_rtx, busy_wnd));
        if (k == 7) stop = 1'b1;
      end
    join
    pulse_watch = 1'b0;
    $display("one-edge resets with words waiting: %0d edges with a port open, %0d malformed words, receivers dropped %0d rtx and %0d wnd words at edge 1",
             pulse_open_errors, pulse_word_errors, rx_rtx.dropped, rx_wnd.dropped);
  endtask

  task automatic test_core_reset();
    start(24, 24, 2);
    sb.set_exact(1'b0);
    rx_rtx.jitter = 12;
    rx_wnd.jitter = 12;
    // A strap drawn near one credit drains the last traffic slowly
    stall_limit = 20000;
    drain_limit = 20000;
    reset_phases();
    traffic_with_resets(1'b1, 3);
    credit_from_edge(CREDIT_EDGE - 1);
    credit_from_edge(CREDIT_EDGE);
    short_resets();
    pulses_with_words();
    if (sb.resets < 4) fail($sformatf("only %0d core resets seen", sb.resets));
    finish_test();
  endtask

  // A time-base reset alone closes no port. Trims of fresh flows, one in
  // every cycle from 20 cycles before the fall to 40 after the release, are
  // each taken at once, and their requests and updates leave meanwhile.
  task automatic ts_reset_alone();
    longint taken;
    longint out;
    int low_cycles;
    bit done;
    taken = sb.accepted;
    out = sb.words_out;
    low_cycles = 0;
    done = 1'b0;
    fork
      begin
        for (int i = 0; i < 96; i++) send_trim(300 + i, 24'h300000 + 24'(i));
        done = 1'b1;
      end
      begin
        idle(20);
        rst_ts_n = 1'b0;
        repeat (4) @(posedge clk_ts);
        rst_ts_n = 1'b1;
      end
      begin
        while (!done) begin
          @(negedge clk_core);
          if (ntf_ready !== 1'b1) low_cycles++;
        end
      end
    join
    if (low_cycles != 0 || sb.accepted != taken + 96)
      fail($sformatf("time-base reset alone: ntf_ready low in %0d cycles, %0d of 96 words taken",
                     low_cycles, sb.accepted - taken));
    if (sb.words_out < out + 96)
      fail($sformatf("time-base reset alone: only %0d words left the engine meanwhile", sb.words_out - out));
    quiesce("time-base reset alone");
  endtask

  // Both resets, the core's released first and the time base's 30 cycles
  // later: the ports open at edge OPEN_EDGE of the core reset all the same
  task automatic both_resets();
    @(negedge clk_core);
    rst_ts_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (6) @(posedge clk_core);
    #(period_ns / 3.0);
    rst_core_n = 1'b1;
    fork
      begin
        int edges;
        expect_open("core reset with the time base still in reset");

        // A global read taken at edge OPEN_EDGE is answered at edge
        // OPEN_EDGE + 6
        driving = 1'b1;
        ntf_data = w_global_read(new_tag(), REG_INIT_WINDOW);
        ntf_valid = 1'b1;
        @(posedge clk_core);
        driving = 1'b0;
        edges = OPEN_EDGE;
        @(negedge clk_core);
        while (wnd_valid !== 1'b1 && edges < OPEN_EDGE + 40) begin
          @(negedge clk_core);
          edges++;
        end
        if (edges + 1 != OPEN_EDGE + 6)
          fail($sformatf("a global read taken at edge %0d was answered at edge %0d, expected %0d",
                         OPEN_EDGE, edges + 1, OPEN_EDGE + 6));
      end
      begin
        repeat (30) @(posedge clk_core);
        rst_ts_n = 1'b1;
      end
    join
    for (int f = 0; f < 1024; f++) used[f] = 1'b0;
    send_trim(301, 24'h310000);
    quiesce("after both resets");
  endtask

  function automatic logic [15:0] cut_of(logic [15:0] window);
    logic [15:0] cut;
    cut = window - (window >> sb.md_shift);
    return cut < sb.min_window ? sb.min_window : cut;
  endfunction

  // Counter read that waits for its answer
  task automatic read_counters(int slice, output logic [63:0] word);
    logic [7:0] tag;
    int waited;
    tag = new_tag();
    response_in[tag] = 1'b0;
    send(w_counter_read(tag, slice));
    waited = 0;
    while (!response_in[tag] && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (!response_in[tag]) fail($sformatf("slice %0d: no answer to a counter read", slice));
    word = response_in[tag] ? response_of[tag] : 64'd0;
  endtask

  // A fresh flow is cut once and then left quiet for about 1,900 cycles
  // while the time base is reset, either twelve times after 45 ticks each
  // or once for 540 ticks. Neither may keep the flow anchored, so a trim
  // 2^23 + 1000 past its sequence is fresh again: one request and one
  // update, and no stale count.
  task automatic quiet_across_time_resets(int flow, logic [23:0] seq, bit held);
    string where;
    logic [63:0] word;
    logic [23:0] stale;
    logic [15:0] window;
    int updates;
    longint requests;
    int sweeps;
    where = held ? "time base held in reset" : "time base reset every 47 ticks";
    if (sb.anchored[flow])
      fail($sformatf("%s: flow %0d is anchored before its first trim", where, flow));
    expect_cut(flow, seq, cut_of(sb.window_set[flow] ? sb.window[flow] : sb.init_window), where);
    sweeps = sb.sweeps;

    @(negedge clk_ts);
    if (held) begin
      rst_ts_n = 1'b0;
      repeat (540) @(posedge clk_ts);
      @(negedge clk_ts);
      rst_ts_n = 1'b1;
    end else begin
      repeat (12) begin
        repeat (45) @(posedge clk_ts);
        @(negedge clk_ts);
        rst_ts_n = 1'b0;
        repeat (2) @(posedge clk_ts);
        @(negedge clk_ts);
        rst_ts_n = 1'b1;
      end
    end

    sweeps = sb.sweeps - sweeps;
    read_flow(flow, 1'b0, word);
    if (word[1] != 1'b0)
      fail($sformatf("%s: flow %0d reads anchored %0d after %0d quiet sweeps, expected 0",
                     where, flow, word[1], sweeps));
    read_counters(flow % 4, word);
    stale = word[47:24];

    window = cut_of(sb.window[flow]);
    updates = updates_of[flow];
    requests = sb.requests_of[flow];
    send_trim(flow, seq + 24'h800000 + 24'd1000);
    idle(60);
    if (updates_of[flow] != updates + 1)
      fail($sformatf("%s: flow %0d sent %0d window updates for its trim past half the range, expected 1",
                     where, flow, updates_of[flow] - updates));
    else if (update_window[flow] != window)
      fail($sformatf("%s: flow %0d cut to window %0d, expected %0d", where, flow, update_window[flow], window));
    if (sb.requests_of[flow] != requests + 1)
      fail($sformatf("%s: flow %0d sent %0d requests for its trim past half the range, expected 1",
                     where, flow, sb.requests_of[flow] - requests));
    read_counters(flow % 4, word);
    $display("%s: flow %0d quiet across %0d sweeps, then its trim past half the range sent %0d updates and %0d requests, stale count %0d to %0d",
             where, flow, sweeps, updates_of[flow] - updates, sb.requests_of[flow] - requests, stale, word[47:24]);
    if (word[47:24] != stale)
      fail($sformatf("%s: slice %0d stale count rose from %0d to %0d with the trim of flow %0d",
                     where, flow % 4, stale, word[47:24], flow));
  endtask

  task automatic test_ts_reset();
    real core_period;
    int jump_phases [4] = '{1, 2, 4, 9};
    start(32, 32, 2);
    rx_rtx.jitter = 2;
    traffic_with_resets(1'b0, 2);
    quiesce("traffic across time-base resets");

    // time_now restarts from zero
    rst_ts_n = 1'b0;
    repeat (4) @(posedge clk_ts);
    rst_ts_n = 1'b1;
    repeat (20) @(posedge clk_core);
    send(w_global_read(new_tag(), REG_TIME_NOW));

    // R22: a time-base reset just after a sweep. Flows 90 to 93 are cut 40
    // cycles ahead of a sweep and owe nothing when the time base is reset 1
    // to 9 ticks after it. A second trim of the same round trip must not cut
    // again. Flows 100 to 103 are left alone. The reset must neither
    // unanchor them early nor give them a longer quiet interval, so they
    // are still anchored halfway to the next sweep and unanchored just
    // after it.
    write_sweep_bit(5);
    idle(400);
    foreach (jump_phases[k]) begin
      int updates;
      int swept;
      logic [23:0] seq;
      seq = 24'h001000 + 24'(k * 24'h001000);
      swept = sb.next_sweep_edge();
      if (sb.core_edge > swept - 44) swept += sb.interval_next();
      wait_edge(swept - 40);
      send_trim(90 + k, seq);
      send_trim(100 + k, seq);
      wait_edge(swept);
      repeat (jump_phases[k]) @(posedge clk_ts);
      updates = updates_of[90 + k];
      @(negedge clk_ts);
      rst_ts_n = 1'b0;
      repeat (3) @(posedge clk_ts);
      @(negedge clk_ts);
      rst_ts_n = 1'b1;
      wait_edge(swept + 60);
      send_trim(90 + k, seq + 24'd1);
      expect_anchored(90 + k, 1'b1, $sformatf("time-base reset %0d ticks after a sweep", jump_phases[k]));
      expect_anchored(100 + k, 1'b1, $sformatf("time-base reset %0d ticks after a sweep", jump_phases[k]));
      if (updates_of[90 + k] != updates)
        fail($sformatf("flow %0d cut again after a time-base reset %0d ticks after a sweep",
                       90 + k, jump_phases[k]));
      wait_edge(swept + sb.interval_next() + 2);
      expect_anchored(100 + k, 1'b0, "second sweep after its trim, with a time-base reset between");
    end
    if (sb.jumps < 6) fail($sformatf("only %0d time jumps seen", sb.jumps));
    idle(40);

    // Ageing goes on through time-base resets, here with sweeps every 256
    // cycles (sweep_bit 6)
    write_sweep_bit(6);
    quiet_across_time_resets(110, 24'h123456, 1'b0);
    quiet_across_time_resets(115, 24'h654321, 1'b1);
    write_sweep_bit(19);
    quiesce("time-base resets after sweeps");
    ts_reset_alone();
    both_resets();

    // time_now past 8,192 ticks. The core clock runs at 64 ns while the time
    // base counts there, to save simulation time. The core's filter accepts
    // no value meanwhile, so it sees one jump when the clock returns.
    quiesce("before the long count");
    core_period = period_ns;
    period_ns = 64.0;
    while (ts_count < 20'h2040) @(posedge clk_core);
    period_ns = core_period;
    idle(60);
    send(w_global_read(new_tag(), REG_TIME_NOW));
    finish_test();
  endtask

  // Lone owed flows. Flows 1020 to 1023, one in each slice, fill the request
  // path, and a flow write then clears what they still owe, so the path is
  // full while nothing is owed. Step k then trims local flow k in each
  // slice, which finds no request slot, and returns four port credits, one
  // for each slice. The drain search must find the lone owed flow, and a
  // read four steps later must find it drained.
  task automatic lone_flows();
    int         lone_flow [$];
    logic [7:0] lone_tag [$];
    rx_rtx.hold = 1'b1;
    for (int i = 0; i < 150; i++)
      for (int s = 0; s < 4; s++) send_trim(1020 + s, 24'h100000 + 24'(i));
    // Local flows 0 to 252 are anchored one below the sequence of their
    // later trim, so that every memory word they read holds a pending count
    // of 0. An idle slice keeps evaluating the last word its memory read,
    // and a power-up word there looks like an owed flow at S4, which would
    // hide a fault that lets S4 set the owed flag of the wrong flow.
    for (int k = 0; k < 253; k++)
      for (int s = 0; s < 4; s++) send(w_flow_write(4 * k + s, 24'h600000 + 24'(k) - 24'd1, 16'd64));
    idle(150);

    // An idle slice keeps evaluating the last words of its issue buffer. A
    // stale trim there looks like an owed flow at S4, which would hide a
    // fault that lets S4 set the owed flag of the wrong flow. So the buffer
    // is filled with reads of local flow 252, which owes nothing, first:
    // three flow writes back to back stall each slice for three cycles while
    // the reads queue behind them. Local flows 253 and 254 are anchored one
    // below the sequence of their later trim.
    for (int s = 0; s < 4; s++) begin
      send(w_flow_write(1020 + s, 24'h100200, 16'd64));
      send(w_flow_write(1016 + s, 24'h6000FD, 16'd64));
      send(w_flow_write(1012 + s, 24'h6000FC, 16'd64));
      for (int j = 0; j < 8; j++) send(w_flow_read(new_tag(), 1008 + s, 1'b0));
    end
    idle(20);

    for (int k = 0; k < 260; k++) begin
      for (int s = 0; s < 4; s++)
        if (k < 256) send_trim(4 * k + s, 24'h600000 + 24'(k));
      if (k >= 4)
        for (int s = 0; s < 4; s++) begin
          logic [7:0] tag;
          tag = new_tag();
          response_in[tag] = 1'b0;
          send(w_flow_read(tag, 4 * (k - 4) + s, 1'b0));
          lone_flow.push_back(4 * (k - 4) + s);
          lone_tag.push_back(tag);
        end
      rx_rtx.hold = k >= 256;
      idle(4);
      rx_rtx.hold = 1'b1;
      idle(k < 259 ? 4 : 40);
      while (lone_tag.size() > (k < 259 ? 8 : 0)) begin
        if (!response_in[lone_tag[0]])
          fail($sformatf("lone flow %0d: no answer to its read", lone_flow[0]));
        else if (response_of[lone_tag[0]][11:0] != 12'b10)
          fail($sformatf("lone flow %0d still owes %0d when read four steps after its trim",
                         lone_flow[0], response_of[lone_tag[0]][11:2]));
        void'(lone_flow.pop_front());
        void'(lone_tag.pop_front());
      end
    end
    drain_count();
    quiesce("lone owed flows");
  endtask

  // The drain count restarts while nothing is owed. The request path is full
  // and nothing is owed when forty port credits return. Each slice in turn
  // then issues ten reads of local flow 252, which owes nothing, with
  // request slots free, and three trims take the free slots just before a
  // fourth trim, of local flow 3, finds none. A read right behind it shows
  // whether it owes. Six more operations keep the slice busy, so the drain
  // is not yet due and a second read must find the flow still owing.
  task automatic drain_count();
    rx_rtx.hold = 1'b0;
    idle(40);
    rx_rtx.hold = 1'b1;
    idle(40);
    for (int s = 0; s < 4; s++) begin
      logic [7:0] first_tag;
      logic [7:0] second_tag;
      int owing;
      for (int i = 0; i < 10; i++) send(w_flow_read(new_tag(), 1008 + s, 1'b0));
      for (int k = 0; k < 4; k++) send_trim(4 * k + s, 24'h600001 + 24'(k));
      first_tag = new_tag();
      response_in[first_tag] = 1'b0;
      send(w_flow_read(first_tag, 12 + s, 1'b0));
      for (int i = 0; i < 5; i++) send(w_flow_read(new_tag(), 1008 + s, 1'b0));
      second_tag = new_tag();
      response_in[second_tag] = 1'b0;
      send(w_flow_read(second_tag, 12 + s, 1'b0));
      idle(40);
      if (!response_in[first_tag] || !response_in[second_tag]) begin
        fail($sformatf("drain count: no answer to the reads of flow %0d", 12 + s));
        continue;
      end
      owing = int'(response_of[first_tag][11:2]);
      $display("drain count: slice %0d flow %0d owes %0d, then %0d", s, 12 + s, owing,
               response_of[second_tag][11:2]);
      if (owing != 0 && response_of[second_tag][11:2] != 10'(owing))
        fail($sformatf("slice %0d drained flow %0d before eight operations had issued", s, 12 + s));
    end
  endtask

  // How long each of the drain test's flows has been owed without a request
  bit     drain_watch = 1'b0;
  int     drain_owed [4];
  longint drain_since [4];
  longint drain_longest [4];

  always @(posedge clk_core)
    if (drain_watch && rtx_valid === 1'b1 && rtx_data[41:32] < 16 && rtx_data[33:32] == 2'd0) begin
      int k;
      k = int'(rtx_data[35:34]);
      if (sb.cycle - drain_since[k] > drain_longest[k]) drain_longest[k] = sb.cycle - drain_since[k];
      drain_owed[k]--;
      drain_since[k] = sb.cycle;
    end

  // Four flows of slice 0 in turn with a slow request port. The credit
  // loop is swept so that at some point it lines up with the turn of flows.
  task automatic test_drain();
    int flows [4] = '{0, 4, 8, 12};
    longint total;
    longint longest;
    start(2, 16, 6);
    sb.set_exact(1'b0);
    for (int k = 0; k < 4; k++) begin
      drain_owed[k] = 0;
      drain_longest[k] = 0;
    end
    drain_watch = 1'b1;
    for (int i = 0; i < 640; i++) begin
      if (i % 80 == 0) rx_rtx.delay = 6 + i / 80;
      send_trim(flows[i % 4], 24'h000400 + 24'(i / 4));
      if (drain_owed[i % 4] == 0) drain_since[i % 4] = sb.cycle;
      drain_owed[i % 4]++;
    end
    total = 0;
    longest = 0;
    foreach (flows[k]) begin
      total += sb.requests_of[flows[k]];
      if (drain_owed[k] != 0 && sb.cycle - drain_since[k] > drain_longest[k])
        drain_longest[k] = sb.cycle - drain_since[k];
      if (drain_longest[k] > longest) longest = drain_longest[k];
    end
    $display("drain: requests while busy %0d %0d %0d %0d", sb.requests_of[0],
             sb.requests_of[4], sb.requests_of[8], sb.requests_of[12]);
    $display("drain: longest wait of an owed flow %0d %0d %0d %0d cycles", drain_longest[0],
             drain_longest[1], drain_longest[2], drain_longest[3]);
    $display("FIGURE drain_longest_wait_cycles %0d", longest);
    // R19: a flow shut out of the request slots would wait until the busy
    // phase ends, over a thousand cycles.
    if (longest > 300)
      fail($sformatf("an owed flow waited %0d cycles for a request while the slice was busy", longest));
    foreach (flows[k])
      if (sb.requests_of[flows[k]] * 16 < total)
        fail($sformatf("flow %0d got %0d of %0d requests while the slice was busy",
                       flows[k], sb.requests_of[flows[k]], total));
    rx_rtx.delay = 0;
    quiesce("drain");
    drain_watch = 1'b0;
    foreach (flows[k])
      if (sb.requests_of[flows[k]] != 160)
        fail($sformatf("flow %0d got %0d requests for its 160 trims", flows[k], sb.requests_of[flows[k]]));

    start(8, 64, 2);
    sb.set_exact(1'b0);
    lone_flows();
    finish_test();
  endtask

  // Directed cases from tests/cases
  task automatic run_case(string name);
    int fd;
    int n;
    reg [8*16-1:0] token;
    reg [8*16-1:0] port;
    reg [8*200-1:0] line;
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] c;
    int count;
    fd = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open case ", name});
      return;
    end
    start(16, 16, 2);
    printing = 1'b1;
    $display("CASE %s", name);
    forever begin
      n = $fscanf(fd, "%s", token);
      if (n != 1) break;
      if (text(token).substr(0, 0) == "#") begin
        n = $fgets(line, fd);
      end else if (token == "wait") begin
        n = $fscanf(fd, "%d", count);
        idle(count);
      end else if (token == "reset") begin
        quiesce({name, " seen_before reset"});
        printing = 1'b0;
        core_reset(6);
        wait_ready(200);
        printing = 1'b1;
      end else if (token == "hold" || token == "release") begin
        n = $fscanf(fd, "%s", port);
        if (text(port) == "rtx") rx_rtx.hold = token == "hold";
        else rx_wnd.hold = token == "hold";
      end else if (token == "trim") begin
        n = $fscanf(fd, "%h %h", a, b);
        send(w_trim(int'(a), b[23:0]));
      end else if (token == "fwrite") begin
        n = $fscanf(fd, "%h %h %h", a, b, c);
        send(w_flow_write(int'(a), b[23:0], c[15:0]));
      end else if (token == "fread") begin
        n = $fscanf(fd, "%h %h %h", a, b, c);
        send(w_flow_read(a[7:0], int'(b), c[0]));
      end else if (token == "cread") begin
        n = $fscanf(fd, "%h %h", a, b);
        send(w_counter_read(a[7:0], int'(b)));
      end else if (token == "gwrite") begin
        n = $fscanf(fd, "%h %h", a, b);
        send(w_global_write(a[7:0], b[31:0]));
      end else if (token == "gread") begin
        n = $fscanf(fd, "%h %h", a, b);
        send(w_global_read(a[7:0], b[7:0]));
      end else if (token == "word") begin
        n = $fscanf(fd, "%h", a);
        send(a);
      end else begin
        fail($sformatf("case %s: unknown directive %0s", name, token));
        break;
      end
    end
    $fclose(fd);
    quiesce(name);
    printing = 1'b0;
    $display("END %s", name);
  endtask

  task automatic test_cases();
    int fd;
    int n;
    int count;
    reg [8*64-1:0] name;
    string names [$];
    string only;
    fd = $fopen("tests/cases/cases.lst", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/cases.lst");
      finish_test();
    end
    forever begin
      n = $fscanf(fd, "%s", name);
      if (n != 1) break;
      names.push_back(text(name));
    end
    $fclose(fd);
    if ($value$plusargs("case=%s", only))
      names = names.find(item) with (item == only);
    foreach (names[i]) run_case(names[i]);
    if (names.size() == 0) fail("no cases listed");
    finish_test();
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    realtime watchdog_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($test$plusargs("trace")) sb.trace = 1'b1;
    void'($urandom(seed));
    for (int f = 0; f < 1024; f++) begin
      last_seq[f] = '0;
      used[f] = 1'b0;
    end

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(($urandom % 3200) / 1000.0);
        forever #1.6 clk_ts = ~clk_ts;
      end
    join_none

    // Time base starts first, at its own phase
    repeat (3) @(posedge clk_ts);
    #(($urandom % 3200) / 1000.0);
    rst_ts_n = 1'b1;

    watchdog_ns = 60000.0 * period_ns;
    fork
      begin
        #(watchdog_ns);
        $display("ERROR watchdog: test %s still running after %0d cycles", test_name, sb.cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "single_flow": test_single_flow();
      "latency": test_latency();
      "config": test_config();
      "rtx_backpressure": test_rtx_backpressure();
      "wnd_backpressure": test_wnd_backpressure();
      "limits": test_limits();
      "ageing": test_ageing();
      "core_reset": test_core_reset();
      "ts_reset": test_ts_reset();
      "drain": test_drain();
      "cases": test_cases();
      default: begin
        fail({"unknown test ", test_name});
        finish_test();
      end
    endcase
  end

endmodule
