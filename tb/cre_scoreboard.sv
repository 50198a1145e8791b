// Scoreboard: reference model of the engine, checking every word at the ports
module cre_scoreboard
  import cre_pkg::*;
(
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         ntf_valid,
  input logic         ntf_ready,
  input logic [127:0] ntf_data,
  input logic         rtx_valid,
  input logic [63:0]  rtx_data,
  input logic         wnd_valid,
  input logic [63:0]  wnd_data,
  input logic [19:0]  ts_count
);

  localparam int HALF = 1 << 23;
  localparam int SWEEP_FIRST = 6;
  localparam int SWEEP_SETTLE = 64;
  localparam logic [1:0] BIT_CLEAR = 2'd0;
  localparam logic [1:0] BIT_SET = 2'd1;
  localparam logic [1:0] BIT_MAYBE = 2'd2;
  localparam logic [1:0] CHECK_PENDING = 2'd1;
  localparam logic [1:0] CHECK_DROPPED = 2'd2;
  localparam logic [1:0] CHECK_TIME = 2'd3;
  localparam logic [63:0] FULL = '1;

  // One sequence of one flow. The bitmap bit is known set, known clear, or
  // maybe set (a drain may have taken it). lo and hi bound the requests for
  // it that are still to come, counting those already extracted.
  typedef struct packed {
    logic [1:0]  state;
    logic [15:0] lo;
    logic [15:0] hi;
  } entry_t;

  typedef struct packed {
    logic [63:0] word;
    logic [63:0] mask;
    logic [1:0]  check;
    logic [23:0] lo;
    logic [23:0] hi;
    logic [31:0] jumps;
  } expect_t;

  // Modes, set by the test
  bit exact = 1'b1;
  bit blocked [4];
  bit measure_latency = 1'b0;
  bit trace = 1'b0;
  int log_flow = -1;
  logic [23:0] log_seqs [$];
  // Reads of this flow are judged on the window fields alone, because they
  // land around the sweep that unanchors it. The test judges the rest itself.
  int loose_flow = -1;
  // Trims of a held flow are left to the test, for a flow whose trims meet a
  // sweep at a place where the interface leaves their order free. The model
  // keeps the flow's entry and stale count as they were, and its requests
  // and window updates are only collected, until the test releases it.
  bit held [1024];
  int held_edges [1024][$];
  logic [23:0] held_trims [1024][$];
  logic [23:0] held_requests [1024][$];
  logic [63:0] held_updates [1024][$];

  // Results
  int errors = 0;
  longint cycle = 0;
  longint accepted = 0;
  longint words_out = 0;
  longint last_output = 0;
  int latency_max = 0;
  int latency_count = 0;
  longint requests_of [1024];
  int jumps = 0;
  int sweeps = 0;
  int core_edge = 0;
  int taken_edge = 0;
  int resets = 0;
  bit x_check = 1'b0;

  // Global registers
  logic [15:0] init_window;
  logic [15:0] min_window;
  logic [2:0]  md_shift;
  logic [4:0]  sweep_stored;
  logic [15:0] unknown_count;

  // Sweep interval in the slices. A write of sweep_bit reaches them some
  // cycles after it is taken, so for SWEEP_SETTLE edges either interval may
  // be in force.
  int          sweep_interval;
  int          sweep_pending;
  int          sweep_write_edge = -1;

  // With sweep_either set, a write of sweep_bit may land where only one of
  // its intervals sweeps. The ports don't show which one acted, so such an
  // edge leaves every quiet flow's anchored flag open until two sure sweeps
  // have passed.
  bit          sweep_either = 1'b0;

  // Flow state
  bit          anchored [1024];
  bit          seen [1024];
  bit          anchored_open [1024];
  bit          seen_open [1024];
  bit          window_set [1024];
  logic [15:0] window [1024];
  logic [23:0] base [1024];
  logic [23:0] last_cut [1024];
  logic [19:0] stamp [1024];
  int          stamp_jumps [1024];
  entry_t      owed [1024][int unsigned];
  int          count_set [1024];
  int          count_maybe [1024];
  logic [23:0] exp_rtx [1024][$];
  longint      trim_cycle [1024];
  bit          latency_open [1024];

  // Slice counters and ordered output
  int          stale [4];
  int          dropped_lo [4];
  int          dropped_hi [4];
  expect_t     exp_wnd [4][$];
  expect_t     exp_glob [int];

  logic [19:0] ts_prev = '0;
  longint      jump_cycle = -1000;
  int          reset_cycles = 0;
  int          pulse_left = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [23:0] offset(logic [23:0] s, logic [23:0] from);
    return s - from;
  endfunction

  function automatic bit precedes(logic [23:0] a, logic [23:0] b);
    logic [23:0] d;
    d = b - a;
    return d >= 1 && d <= HALF - 1;
  endfunction

  function automatic int sweep_bit();
    return sweep_stored > 19 ? 19 : int'(sweep_stored);
  endfunction

  function automatic int interval_of(logic [4:0] value);
    return 1 << ((value > 19 ? 19 : int'(value)) + 2);
  endfunction

  // Sweeps take effect at edges 6 + k x interval, k > 0, counted from the
  // core reset's release
  function automatic bit sweep_at(int edge_number, int interval);
    return edge_number > SWEEP_FIRST && (edge_number - SWEEP_FIRST) % interval == 0;
  endfunction

  // The interval that holds once any write of sweep_bit has settled
  function automatic int interval_next();
    return sweep_write_edge >= 0 ? sweep_pending : sweep_interval;
  endfunction

  // Edges since the last sweep edge of the interval in force, for the bench
  function automatic int sweep_phase();
    if (core_edge <= SWEEP_FIRST) return core_edge - SWEEP_FIRST;
    return (core_edge - SWEEP_FIRST) % interval_next();
  endfunction

  function automatic int next_sweep_edge();
    int e;
    e = core_edge + 1;
    while (!sweep_at(e, interval_next())) e++;
    return e;
  endfunction

  // Whether a write of sweep_bit taken within 'lead' edges from now settles
  // without meeting an edge that only one of the two intervals sweeps at
  function automatic bit sweep_write_clear(logic [4:0] value, int lead);
    if (sweep_write_edge >= 0) return 1'b0;
    for (int e = core_edge + 1; e <= core_edge + lead + SWEEP_SETTLE; e++)
      if (sweep_at(e, sweep_interval) != sweep_at(e, interval_of(value))) return 1'b0;
    return 1'b1;
  endfunction

  // Model reset

  function automatic void reset_model();
    init_window = INIT_WINDOW_RESET;
    min_window = MIN_WINDOW_RESET;
    md_shift = MD_SHIFT_RESET;
    sweep_stored = SWEEP_BIT_RESET;
    sweep_interval = interval_of(SWEEP_BIT_RESET);
    sweep_write_edge = -1;
    unknown_count = '0;
    for (int f = 0; f < 1024; f++) begin
      anchored[f] = 1'b0;
      seen[f] = 1'b0;
      anchored_open[f] = 1'b0;
      seen_open[f] = 1'b0;
      window_set[f] = 1'b0;
      window[f] = '0;
      base[f] = '0;
      last_cut[f] = '0;
      owed[f].delete();
      count_set[f] = 0;
      count_maybe[f] = 0;
      exp_rtx[f].delete();
      latency_open[f] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      stale[s] = 0;
      dropped_lo[s] = 0;
      dropped_hi[s] = 0;
      exp_wnd[s].delete();
      blocked[s] = 1'b0;
    end
    exp_glob.delete();
  endfunction

  initial begin
    reset_model();
    for (int f = 0; f < 1024; f++) begin
      held[f] = 1'b0;
      requests_of[f] = 0;
      trim_cycle[f] = 0;
      stamp[f] = '0;
      stamp_jumps[f] = 0;
    end
  end

  // Bitmap entries

  function automatic entry_t get_entry(int f, logic [23:0] s);
    entry_t e;
    e = owed[f].exists(s) ? owed[f][s] : '0;
    return e;
  endfunction

  function automatic void put_entry(int f, logic [23:0] s, entry_t e);
    entry_t old;
    old = get_entry(f, s);
    if (old.state == BIT_SET) count_set[f]--;
    if (old.state == BIT_MAYBE) count_maybe[f]--;
    if (e.state == BIT_SET) count_set[f]++;
    if (e.state == BIT_MAYBE) count_maybe[f]++;
    if (e.state == BIT_CLEAR && e.hi == 0)
      owed[f].delete(s);
    else
      owed[f][s] = e;
  endfunction

  function automatic void mark(int f, logic [23:0] s);
    entry_t e;
    e = get_entry(f, s);
    if (exact || blocked[f & 3]) begin
      if (e.state == BIT_MAYBE) begin
        e.hi++;
        if (e.lo == 0) e.lo = 1;
      end else if (e.state == BIT_CLEAR) begin
        e.lo++;
        e.hi++;
      end
      e.state = BIT_SET;
    end else begin
      if (e.state == BIT_CLEAR) begin
        e.lo++;
        e.hi++;
      end else if (e.state == BIT_MAYBE) begin
        e.hi++;
      end
      e.state = BIT_MAYBE;
    end
    put_entry(f, s, e);
  endfunction

  function automatic void drop(int f, logic [23:0] s);
    entry_t e;
    int sl;
    sl = f & 3;
    e = get_entry(f, s);
    if (e.state == BIT_SET) begin
      dropped_lo[sl]++;
      dropped_hi[sl]++;
      if (e.lo > 0) e.lo--;
      e.hi--;
    end else if (e.state == BIT_MAYBE) begin
      dropped_hi[sl]++;
      if (e.lo > 0) e.lo--;
    end
    e.state = BIT_CLEAR;
    put_entry(f, s, e);
  endfunction

  // Drop every owed bit that lies outside base .. base + TRACK_WINDOW - 1
  function automatic void drop_outside(int f, logic [23:0] new_base, bit all);
    int unsigned key;
    int unsigned keys [$];
    if (owed[f].first(key))
      do keys.push_back(key); while (owed[f].next(key));
    foreach (keys[i]) begin
      entry_t e;
      e = owed[f][keys[i]];
      if (e.state != BIT_CLEAR && (all || offset(keys[i][23:0], new_base) >= TRACK_WINDOW))
        drop(f, keys[i][23:0]);
    end
  endfunction

  function automatic void extract(int f);
    int unsigned key;
    int unsigned keys [$];
    if (!exact || count_set[f] == 0)
      return;
    if (owed[f].first(key))
      do if (owed[f][key].state == BIT_SET) keys.push_back(key); while (owed[f].next(key));
    keys.sort() with (offset(item[23:0], base[f]));
    for (int i = 0; i < 4 && i < keys.size(); i++) begin
      entry_t e;
      e = owed[f][keys[i]];
      e.state = BIT_CLEAR;
      put_entry(f, keys[i][23:0], e);
      exp_rtx[f].push_back(keys[i][23:0]);
    end
  endfunction

  // Mode changes

  function automatic void set_blocked(int sl, bit on);
    if (!on && blocked[sl]) begin
      for (int f = sl; f < 1024; f += 4) begin
        int unsigned key;
        int unsigned keys [$];
        if (owed[f].first(key))
          do if (owed[f][key].state == BIT_SET) keys.push_back(key); while (owed[f].next(key));
        foreach (keys[i]) begin
          entry_t e;
          e = owed[f][keys[i]];
          e.state = BIT_MAYBE;
          put_entry(f, keys[i][23:0], e);
        end
      end
    end
    blocked[sl] = on;
  endfunction

  function automatic void set_exact(bit on);
    if (on && !exact) begin
      for (int f = 0; f < 1024; f++)
        if (owed[f].num() != 0)
          fail($sformatf("exact mode set while flow %0d still has owed sequences", f));
    end
    if (!on)
      for (int f = 0; f < 1024; f++)
        exp_rtx[f].delete();
    exact = on;
  endfunction

  // Once a test has reported a flow's missing outputs, the model drops what
  // it still expects of that flow, so that the rest of the run is judged.
  function automatic void forget(int f);
    expect_t kept [$];
    for (int i = 0; i < exp_wnd[f & 3].size(); i++)
      if (exp_wnd[f & 3][i].word[63:60] != TYPE_WINDOW_UPDATE || exp_wnd[f & 3][i].word[57:48] != 10'(f))
        kept.push_back(exp_wnd[f & 3][i]);
    exp_wnd[f & 3] = kept;
    owed[f].delete();
    exp_rtx[f].delete();
    count_set[f] = 0;
    count_maybe[f] = 0;
  endfunction

  // Sequences that may still be set in a flow's bitmap
  function automatic void owed_keys(int f, ref int unsigned keys [$]);
    int unsigned key;
    keys.delete();
    if (owed[f].first(key))
      do if (owed[f][key].state != BIT_CLEAR) keys.push_back(key); while (owed[f].next(key));
  endfunction

  // Nothing is owed for certain and no read or update is outstanding
  function automatic bit settled();
    for (int s = 0; s < 4; s++)
      if (exp_wnd[s].size() != 0) return 1'b0;
    if (exp_glob.num() != 0) return 1'b0;
    for (int f = 0; f < 1024; f++) begin
      int unsigned key;
      if (exp_rtx[f].size() != 0) return 1'b0;
      if (owed[f].first(key))
        do if (owed[f][key].lo != 0) return 1'b0; while (owed[f].next(key));
    end
    return 1'b1;
  endfunction

  // After traffic has stopped and credits have come back, nothing may stay owed
  function automatic void drain_check(string where);
    for (int s = 0; s < 4; s++)
      if (exp_wnd[s].size() != 0)
        fail($sformatf("%s: %0d words of slice %0d never left on wnd, first %h",
                       where, exp_wnd[s].size(), s, exp_wnd[s][0].word));
    if (exp_glob.num() != 0)
      fail($sformatf("%s: %0d global reads never answered", where, exp_glob.num()));
    for (int f = 0; f < 1024; f++) begin
      int unsigned key;
      int missing;
      missing = exp_rtx[f].size();
      if (owed[f].first(key))
        do
          if (exact ? owed[f][key].state == BIT_SET : owed[f][key].lo != 0)
            missing++;
        while (owed[f].next(key));
      if (missing != 0)
        fail($sformatf("%s: flow %0d still owed %0d requests", where, f, missing));
      owed[f].delete();
      exp_rtx[f].delete();
      count_set[f] = 0;
      count_maybe[f] = 0;
    end
  endfunction

  // Ageing

  // An open flag (anchored_open, seen_open) may be either value, with the
  // entry kept for the anchored case. A flow owing nothing for certain that
  // may be quiet at a sweep may be unanchored after it.
  function automatic bit quiet_owing_nothing(int f);
    if (!anchored[f] || (seen[f] && !seen_open[f]) || count_set[f] != 0)
      return 1'b0;
    if (count_maybe[f] != 0) begin
      fail($sformatf("sweep finds flow %0d quiet with owed bits that may or may not be set", f));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void sweep();
    sweeps++;
    for (int f = 0; f < 1024; f++) begin
      if (quiet_owing_nothing(f)) begin
        if (seen[f]) begin
          anchored_open[f] = 1'b1;
        end else begin
          anchored[f] = 1'b0;
          anchored_open[f] = 1'b0;
        end
      end
      seen[f] = 1'b0;
      seen_open[f] = 1'b0;
    end
  endfunction

  // An edge where only one of the intervals around a write of sweep_bit
  // sweeps
  function automatic void open_sweep();
    for (int f = 0; f < 1024; f++) begin
      if (quiet_owing_nothing(f))
        anchored_open[f] = 1'b1;
      if (seen[f])
        seen_open[f] = 1'b1;
    end
  endfunction

  function automatic void hold(int f);
    held[f] = 1'b1;
    held_edges[f].delete();
    held_trims[f].delete();
    held_requests[f].delete();
    held_updates[f].delete();
  endfunction

  // The test found which held trim wrote a fresh entry (sequence s), or that
  // none did, and how many were stale. The words of that fresh entry have
  // left already.
  function automatic void release_held(int f, bit fresh_entry, logic [23:0] s, int stale_count);
    held[f] = 1'b0;
    anchored_open[f] = 1'b0;
    stale[f & 3] += stale_count;
    if (!fresh_entry) begin
      anchored[f] = 1'b1;
      return;
    end
    anchored[f] = 1'b0;
    do_trim(f, s);
    void'(exp_wnd[f & 3].pop_back());
    exp_rtx[f].delete();
    owed[f].delete();
    count_set[f] = 0;
    count_maybe[f] = 0;
    stamp_jumps[f] = -1;
  endfunction

  // Expected output words

  function automatic expect_t plain(logic [63:0] word);
    expect_t x;
    x = '0;
    x.word = word;
    x.mask = FULL;
    return x;
  endfunction

  function automatic void fresh(int f, logic [23:0] s, logic [15:0] w);
    anchored[f] = 1'b1;
    anchored_open[f] = 1'b0;
    window_set[f] = 1'b1;
    window[f] = w;
    base[f] = s - (TRACK_WINDOW - 1);
    last_cut[f] = s;
  endfunction

  function automatic void do_trim(int f, logic [23:0] s);
    int sl;
    logic [23:0] d;
    sl = f & 3;
    if (anchored_open[f]) begin
      fail($sformatf("bench sent a trim of flow %0d while the sweeps around a write of sweep_bit leave it anchored or not", f));
      anchored_open[f] = 1'b0;
    end
    if (!anchored[f])
      fresh(f, s, window_set[f] ? window[f] : init_window);
    if (measure_latency) begin
      trim_cycle[f] = cycle;
      latency_open[f] = 1'b1;
    end

    d = offset(s, base[f]);
    if (d > HALF) begin
      stale[sl]++;
    end else begin
      seen[f] = 1'b1;
      seen_open[f] = 1'b0;
      if (d >= TRACK_WINDOW) begin
        base[f] = s - (TRACK_WINDOW - 1);
        drop_outside(f, base[f], 1'b0);
      end
      mark(f, s);
      if (!precedes(s, last_cut[f])) begin
        logic [15:0] old_window;
        logic [15:0] new_window;
        old_window = window[f];
        new_window = old_window - (old_window >> md_shift);
        if (new_window < min_window) new_window = min_window;
        window[f] = new_window;
        last_cut[f] = s + 24'(old_window);
        stamp[f] = ts_count - 20'd4;
        stamp_jumps[f] = stamp_era();
        exp_wnd[sl].push_back(plain({TYPE_WINDOW_UPDATE, 2'b00, 10'(f), new_window, 8'h00, s}));
      end
    end
    extract(f);
  endfunction

  function automatic void do_flow_write(int f, logic [23:0] s, logic [15:0] w);
    if (anchored[f])
      drop_outside(f, base[f], 1'b1);
    fresh(f, s, w);
    stamp[f] = ts_count - 20'd4;
    stamp_jumps[f] = stamp_era();
    seen[f] = 1'b1;
    seen_open[f] = 1'b0;
  endfunction

  function automatic void do_flow_read(logic [7:0] tag, int f, bit select);
    expect_t x;
    x = plain({TYPE_FLOW_RESPONSE, tag, 52'd0});
    if (!select) begin
      if (anchored[f]) begin
        x.word[51:36] = window[f];
        x.word[35:12] = last_cut[f];
        x.word[1] = 1'b1;
        if (exact || count_maybe[f] == 0) begin
          x.word[11:2] = 10'(count_set[f]);
          x.word[0] = count_set[f] != 0;
        end else begin
          x.mask[11:2] = '0;
          x.mask[0] = 1'b0;
          x.check = CHECK_PENDING;
          x.lo = 24'(count_set[f]);
          x.hi = 24'(count_set[f] + count_maybe[f]);
        end
      end else begin
        x.word[51:36] = window_set[f] ? window[f] : init_window;
      end
    end else begin
      if (anchored[f]) begin
        x.word[51:28] = base[f];
        x.mask[27:8] = '0;
        x.check = CHECK_TIME;
        x.lo = 24'(stamp[f]);
        x.jumps = stamp_jumps[f];
      end
      x.word[0] = window_set[f];
    end
    if (f == loose_flow) begin
      x.check = '0;
      if (!select) x.mask[35:0] = '0;
      else x.mask[51:1] = '0;
    end else if (anchored_open[f]) begin
      x.check = '0;
      if (!select) begin
        x.mask[35:12] = '0;
        x.mask[1] = 1'b0;
      end else begin
        x.mask[51:8] = '0;
      end
    end
    exp_wnd[f & 3].push_back(x);
  endfunction

  function automatic void do_counter_read(logic [7:0] tag, int sl);
    expect_t x;
    x = plain({TYPE_COUNTER_RESPONSE, tag, 4'h0, 24'(stale[sl]), 24'(dropped_lo[sl])});
    if (dropped_lo[sl] != dropped_hi[sl]) begin
      x.mask[23:0] = '0;
      x.check = CHECK_DROPPED;
      x.lo = 24'(dropped_lo[sl]);
      x.hi = 24'(dropped_hi[sl]);
    end
    exp_wnd[sl].push_back(x);
  endfunction

  function automatic void do_global_write(logic [7:0] addr, logic [31:0] value);
    case (addr)
      REG_INIT_WINDOW: init_window = value[15:0];
      REG_MIN_WINDOW: min_window = value[15:0];
      REG_MD_SHIFT: md_shift = value[2:0];
      REG_SWEEP_BIT: begin
        sweep_stored = value[4:0];
        if (interval_of(value[4:0]) != interval_next()) begin
          if (sweep_write_edge >= 0)
            fail("sweep_bit written again before the previous write settled");
          sweep_pending = interval_of(value[4:0]);
          sweep_write_edge = core_edge;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void do_global_read(logic [7:0] tag, logic [7:0] addr);
    expect_t x;
    logic [31:0] value;
    value = '0;
    case (addr)
      REG_INIT_WINDOW: value = 32'(init_window);
      REG_MIN_WINDOW: value = 32'(min_window);
      REG_MD_SHIFT: value = 32'(md_shift);
      REG_SWEEP_BIT: value = 32'(sweep_bit());
      REG_UNKNOWN_COUNT: value = 32'(unknown_count);
      default: value = '0;
    endcase
    x = plain({TYPE_GLOBAL_RESPONSE, tag, 20'd0, value});
    if (addr == REG_TIME_NOW) begin
      x.mask[19:0] = '0;
      x.check = CHECK_TIME;
      x.lo = 24'(ts_count - 20'd4);
      x.jumps = stamp_era();
    end
    if (exp_glob.exists(int'(tag)))
      fail($sformatf("bench reused global read tag %h while it was outstanding", tag));
    exp_glob[int'(tag)] = x;
  endfunction

  function automatic void take_word(logic [127:0] w);
    logic [3:0] kind;
    int f;
    if (trace)
      $display("TRACE %0d in %h", cycle, w);
    kind = w[NTF_KIND_HI:NTF_KIND_LO];
    f = int'(w[NTF_FLOW_HI:NTF_FLOW_LO]);
    accepted++;
    taken_edge = core_edge;
    if (kind == KIND_TRIM && held[f]) begin
      held_edges[f].push_back(core_edge);
      held_trims[f].push_back(w[NTF_SEQ_HI:NTF_SEQ_LO]);
      return;
    end
    case (kind)
      KIND_TRIM: do_trim(f, w[NTF_SEQ_HI:NTF_SEQ_LO]);
      KIND_GLOBAL_WRITE: do_global_write(w[NTF_ADDR_HI:NTF_ADDR_LO], w[NTF_VALUE_HI:NTF_VALUE_LO]);
      KIND_GLOBAL_READ: do_global_read(w[NTF_TAG_HI:NTF_TAG_LO], w[NTF_ADDR_HI:NTF_ADDR_LO]);
      KIND_FLOW_WRITE: do_flow_write(f, w[NTF_SEQ_HI:NTF_SEQ_LO], w[NTF_WINDOW_HI:NTF_WINDOW_LO]);
      KIND_FLOW_READ: do_flow_read(w[NTF_TAG_HI:NTF_TAG_LO], f, w[NTF_SELECT]);
      KIND_COUNTER_READ: do_counter_read(w[NTF_TAG_HI:NTF_TAG_LO], f & 3);
      default: unknown_count++;
    endcase
  endfunction

  // Output checks

  // The engine's count restarts a few clk_ts edges after the bench's own, so
  // a stamp taken within that gap is not judged.
  function automatic int stamp_era();
    return cycle - jump_cycle < 40 ? -1 : jumps;
  endfunction

  function automatic bit in_time(logic [19:0] value, expect_t x);
    logic [19:0] span;
    logic [19:0] late;
    if (x.jumps != jumps)
      return 1'b1;
    span = ts_count - x.lo[19:0] + 20'd1;
    late = value - x.lo[19:0];
    return late <= span;
  endfunction

  function automatic bit fits(logic [63:0] w, expect_t x);
    if (((w ^ x.word) & x.mask) != 0)
      return 1'b0;
    case (x.check)
      CHECK_PENDING: begin
        if (w[11:2] < x.lo[9:0] || w[11:2] > x.hi[9:0]) return 1'b0;
        if (w[0] != (w[11:2] != 0)) return 1'b0;
      end
      CHECK_DROPPED: begin
        if (w[23:0] - x.lo > x.hi - x.lo) return 1'b0;
      end
      CHECK_TIME: begin
        if (w[63:60] == TYPE_GLOBAL_RESPONSE ? !in_time(w[19:0], x) : !in_time(w[27:8], x))
          return 1'b0;
      end
      default: ;
    endcase
    return 1'b1;
  endfunction

  function automatic void check_rtx(logic [63:0] w);
    int f;
    logic [23:0] s;
    entry_t e;
    f = int'(w[41:32]);
    s = w[23:0];
    if (w[63:60] != TYPE_RETRANSMIT || w[59:42] != 0 || w[31:24] != 0) begin
      fail($sformatf("malformed request word %h", w));
      return;
    end
    requests_of[f]++;
    if (log_flow == f)
      log_seqs.push_back(s);
    if (held[f]) begin
      held_requests[f].push_back(s);
      return;
    end
    if (measure_latency && latency_open[f]) begin
      int latency;
      latency = int'(cycle - trim_cycle[f]);
      latency_open[f] = 1'b0;
      latency_count++;
      if (latency > latency_max) latency_max = latency;
    end

    if (exact) begin
      if (exp_rtx[f].size() == 0) begin
        fail($sformatf("request flow %0d seq %h, none expected", f, s));
        return;
      end
      if (exp_rtx[f][0] != s) begin
        fail($sformatf("request flow %0d seq %h, expected seq %h", f, s, exp_rtx[f][0]));
        return;
      end
      void'(exp_rtx[f].pop_front());
    end

    e = get_entry(f, s);
    if (e.hi == 0) begin
      fail($sformatf("request flow %0d seq %h is not owed", f, s));
      return;
    end
    e.hi--;
    if (e.lo > 0) e.lo--;
    if (e.state == BIT_SET && e.lo == 0) begin
      if (e.hi == 0)
        fail($sformatf("request flow %0d seq %h left while its bit was held in a blocked slice", f, s));
      e.lo = 1;
    end
    if (e.hi == 0) e.state = BIT_CLEAR;
    put_entry(f, s, e);
  endfunction

  function automatic string heads();
    string text;
    text = "";
    for (int sl = 0; sl < 4; sl++)
      text = {text, $sformatf(" slice %0d: %s", sl,
                              exp_wnd[sl].size() != 0 ? $sformatf("%h", exp_wnd[sl][0].word) : "none")};
    return text;
  endfunction

  function automatic void check_wnd(logic [63:0] w);
    logic [3:0] kind;
    logic [7:0] tag;
    kind = w[63:60];
    tag = w[59:52];
    case (kind)
      TYPE_WINDOW_UPDATE: begin
        int sl;
        sl = int'(w[49:48]);
        if (held[w[57:48]])
          held_updates[w[57:48]].push_back(w);
        else if (exp_wnd[sl].size() == 0)
          fail($sformatf("window update %h, nothing expected from slice %0d", w, sl));
        else if (!fits(w, exp_wnd[sl][0])) begin
          fail($sformatf("window update %h, slice %0d expected %h", w, sl, exp_wnd[sl][0].word));
          // Same flow: a wrong value, not a lost or extra word
          if (exp_wnd[sl][0].word[63:48] == w[63:48])
            void'(exp_wnd[sl].pop_front());
        end else
          void'(exp_wnd[sl].pop_front());
      end
      TYPE_GLOBAL_RESPONSE: begin
        if (!exp_glob.exists(int'(tag)))
          fail($sformatf("global response %h with a tag not outstanding", w));
        else begin
          if (!fits(w, exp_glob[int'(tag)]))
            fail($sformatf("global response %h, expected %h", w, exp_glob[int'(tag)].word));
          exp_glob.delete(int'(tag));
        end
      end
      TYPE_FLOW_RESPONSE, TYPE_COUNTER_RESPONSE: begin
        int found;
        found = -1;
        for (int sl = 0; sl < 4; sl++)
          if (found < 0 && exp_wnd[sl].size() != 0 && exp_wnd[sl][0].word[63:52] == w[63:52])
            found = sl;
        if (found < 0)
          fail($sformatf("read response %h matches no slice's next expected word (%s)", w, heads()));
        else begin
          if (!fits(w, exp_wnd[found][0]))
            fail($sformatf("read response %h, expected %h", w, exp_wnd[found][0].word));
          void'(exp_wnd[found].pop_front());
        end
      end
      default:
        fail($sformatf("malformed window port word %h", w));
    endcase
  endfunction

  // Per-cycle monitor

  always @(posedge clk_core) begin
    cycle++;

    // Time-base jumps matter only to cut-time stamps
    if (ts_count != ts_prev) begin
      if (ts_count != ts_prev + 20'd1) begin
        jumps++;
        jump_cycle = cycle;
      end
      ts_prev = ts_count;
    end

    if (x_check) begin
      if ($isunknown({ntf_ready, rtx_valid, wnd_valid}))
        fail($sformatf("control output unknown: ntf_ready %b rtx_valid %b wnd_valid %b",
                       ntf_ready, rtx_valid, wnd_valid));
      if (rtx_valid === 1'b1 && $isunknown(rtx_data))
        fail($sformatf("rtx_data unknown while valid: %h", rtx_data));
      if (wnd_valid === 1'b1 && $isunknown(wnd_data))
        fail($sformatf("wnd_data unknown while valid: %h", wnd_data));
    end

    if (!rst_core_n) begin
      core_edge = 0;
      reset_cycles++;
      if (trace)
        $display("TRACE %0d reset cycle %0d ntf_valid %b ntf_ready %b rtx_valid %b wnd_valid %b",
                 cycle, reset_cycles, ntf_valid, ntf_ready, rtx_valid, wnd_valid);
      // Words may still move in the two cycles before the ports close. At
      // power-on the ports are unknown until the reset has acted.
      if (reset_cycles >= 3 && (resets != 0 || x_check)) begin
        if (ntf_valid === 1'b1 && ntf_ready !== 1'b0)
          fail("ntf_ready not low during core reset");
        if (rtx_valid !== 1'b0)
          fail("rtx_valid not low during core reset");
        if (wnd_valid !== 1'b0)
          fail("wnd_valid not low during core reset");
      end else if (resets != 0 || x_check) begin
        if (rtx_valid === 1'b1) check_rtx(rtx_data);
        if (wnd_valid === 1'b1) check_wnd(wnd_data);
      end
      if (reset_cycles == 3) begin
        reset_model();
        resets++;
      end
      if (reset_cycles == 4)
        x_check = 1'b1;
    end else begin
      // A pulse shorter than three cycles resets the engine too, two edges
      // after it was first sampled low, as a longer one does. A word taken
      // at edge 1 after a pulse low at one edge is lost with the rest.
      if (reset_cycles == 1 || reset_cycles == 2)
        pulse_left = 3 - reset_cycles;
      reset_cycles = 0;
      if (pulse_left > 0) begin
        pulse_left--;
        if (pulse_left == 0) begin
          reset_model();
          resets++;
        end
      end

      core_edge++;
      if (sweep_write_edge >= 0 && core_edge - sweep_write_edge > SWEEP_SETTLE) begin
        sweep_interval = sweep_pending;
        sweep_write_edge = -1;
      end
      if (sweep_write_edge >= 0 && sweep_at(core_edge, sweep_interval) != sweep_at(core_edge, sweep_pending)
          && sweep_either) begin
        open_sweep();
      end else begin
        if (sweep_write_edge >= 0 && sweep_at(core_edge, sweep_interval) != sweep_at(core_edge, sweep_pending))
          fail($sformatf("sweep_bit written %0d edges before edge %0d, where only one of its intervals sweeps",
                         core_edge - sweep_write_edge, core_edge));
        if (sweep_at(core_edge, sweep_interval))
          sweep();
      end
      if (ntf_valid === 1'b1 && ntf_ready === 1'b1)
        take_word(ntf_data);
      if (trace && rtx_valid === 1'b1)
        $display("TRACE %0d rtx %h", cycle, rtx_data);
      if (trace && wnd_valid === 1'b1)
        $display("TRACE %0d wnd %h", cycle, wnd_data);
      if (rtx_valid === 1'b1) begin
        words_out++;
        last_output = cycle;
        check_rtx(rtx_data);
      end
      if (wnd_valid === 1'b1) begin
        words_out++;
        last_output = cycle;
        check_wnd(wnd_data);
      end
    end
  end

endmodule
