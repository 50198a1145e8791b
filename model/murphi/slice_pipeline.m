-- Forsterite-CRE slice pipeline, one rule firing per clk_core cycle

const
  FLOWS       : 2;
  TW          : 2;      -- TRACK_WINDOW
  SPACE       : 4;      -- serial space
  HALF        : 2;
  EXTRACT     : 1;      -- 4 in the design
  REQ_FIFO    : 2;      -- 16 in the design
  UPD_FIFO    : 1;      -- 8 in the design
  DRAIN_AFTER : 2;      -- 8 in the design
  MISS_LIMIT  : DRAIN_AFTER * FLOWS + 1;   -- one more while the pick catches up
  SWEEPS      : 2;
  SWEEP_SPACING : 3;    -- 4 or more in the design
  NOTIFICATIONS : 4;

type
  flow_t  : 0..FLOWS-1;
  seq_t   : 0..SPACE-1;
  bit_t   : 0..TW-1;
  slots_t : 0..EXTRACT;
  stage_t : 1..4;
  kind_t  : enum { TRIM, DRAIN };

  -- one flow's row and state memory words
  data_t : record
    row        : array [bit_t] of boolean;
    pending    : 0..TW;
    last_cut   : seq_t;
  end;

  op_t : record
    kind     : kind_t;
    flow     : flow_t;
    seq      : seq_t;
    stale    : boolean;     -- before the base, if the flow is anchored
    slots    : slots_t;     -- request slots reserved at S0
    forward  : boolean;     -- S1 takes S4's result, selected at S0
    anchored : boolean;     -- flag read at S0
    result   : data_t;      -- from S1 on
    active   : boolean;
    cut      : boolean;
    taken    : slots_t;
  end;

var
  -- memories and flag vectors
  memory     : array [flow_t] of data_t;
  anchored   : array [flow_t] of boolean;
  seen       : array [flow_t] of boolean;
  owed       : array [flow_t] of boolean;

  -- pipeline
  head       : op_t;        -- queue head, offered to S0
  head_valid : boolean;
  busy       : array [stage_t] of boolean;
  stage      : array [stage_t] of op_t;
  req_fill   : 0..REQ_FIFO;
  req_held   : 0..REQ_FIFO;   -- reserved by operations in S1 to S4
  upd_fill   : 0..UPD_FIFO;
  upd_held   : 0..UPD_FIFO;
  drain_next : flow_t;        -- round-robin pointer
  pick_valid : boolean;       -- drain pick, a cycle behind the owed flags
  pick       : flow_t;
  streak     : 0..DRAIN_AFTER;

  -- ghosts: activity in program order, throughput, bounded wait
  active_since : array [flow_t] of boolean;
  last_flow  : flow_t;
  since      : 0..4;
  clean      : boolean;
  missed     : 0..MISS_LIMIT;
  sweeps_left: 0..SWEEPS;
  sweep_wait : 0..SWEEP_SPACING-1;
  arrivals_left : 0..NOTIFICATIONS;
  swept_quiet: array [flow_t] of boolean;   -- a sweep since the last activity

  -- age count
  sweep_soon : boolean;       -- sweep in the next cycle
  sweep_now  : boolean;

function Offset(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SPACE - b) % SPACE;
end;

function Precedes(a : seq_t; b : seq_t) : boolean;
begin
  return Offset(b, a) >= 1 & Offset(b, a) <= HALF - 1;
end;

function InFlight(f : flow_t; first : stage_t; last : stage_t) : boolean;
begin
  for i : stage_t do
    if i >= first & i <= last & busy[i] & stage[i].flow = f then
      return true;
    end;
  end;
  return false;
end;

function ActiveInFlight(f : flow_t) : boolean;
begin
  for i : stage_t do
    if busy[i] & stage[i].flow = f & stage[i].active then
      return true;
    end;
  end;
  return false;
end;

function Free() : 0..REQ_FIFO;
begin
  return REQ_FIFO - req_fill - req_held;
end;

-- steps 1 to 5 of a trim, or step 5 alone for a drain
procedure Apply(var op : op_t; in_anchored : boolean; input : data_t);
var
  data : data_t;
begin
  op.cut := false;
  op.taken := 0;
  op.active := false;
  if op.kind = DRAIN then
    assert in_anchored "drain on an unanchored flow";
    data := input;
  elsif in_anchored & op.stale then
    data := input;
  else
    op.active := true;
    if in_anchored then
      data := input;
    else
      for b : bit_t do
        data.row[b] := false;
      end;
      data.pending := 0;
      data.last_cut := op.seq;
    end;

    if !data.row[op.seq % TW] then
      data.row[op.seq % TW] := true;
      data.pending := data.pending + 1;
    end;

    -- The window stays at min_window here, so a cut moves last_cut to
    -- one past the notification.
    if !Precedes(op.seq, data.last_cut) then
      data.last_cut := (op.seq + 1) % SPACE;
      op.cut := true;
    end;
  end;

  for b : bit_t do
    if op.taken < op.slots & data.row[b] then
      data.row[b] := false;
      data.pending := data.pending - 1;
      op.taken := op.taken + 1;
    end;
  end;
  op.result := data;
end;

-- one clock edge

procedure Cycle(req_out : boolean; upd_out : boolean; soon : boolean);
var
  issue      : boolean;
  op         : op_t;
  held       : boolean;
  can_drain  : boolean;
  due        : boolean;
  expect     : data_t;
  input      : data_t;
  in_anchored: boolean;
  took_head  : boolean;
  head_ready : boolean;
  slot_open  : boolean;
  next_pick  : flow_t;
  any_owed   : boolean;
begin
  -- drain pick for the next cycle, from this cycle's owed flags
  any_owed := false;
  for k : flow_t do
    if !any_owed & owed[(drain_next + k) % FLOWS] then
      any_owed := true;
      next_pick := (drain_next + k) % FLOWS;
    end;
  end;

  -- S0: write slot, sweep, interlock, credits and drains
  issue := false;
  took_head := false;
  slot_open := !busy[4] & !sweep_soon & !sweep_now;
  head_ready := head_valid & !InFlight(head.flow, 1, 2) & upd_fill + upd_held < UPD_FIFO;
  can_drain := pick_valid & !InFlight(pick, 1, 2) & Free() > 0;
  due := streak = DRAIN_AFTER;

  if slot_open then
    if can_drain & (due | !head_ready) then
      issue := true;
      op.kind := DRAIN;
      op.flow := pick;
      op.stale := false;
      drain_next := (pick + 1) % FLOWS;
      streak := 0;
    elsif head_ready then
      issue := true;
      took_head := true;
      op := head;
      upd_held := upd_held + 1;
      -- An operation issued with no free request slot neither counts nor
      -- restarts the count. Restarting let a steady stream keep an owed
      -- flow from ever draining.
      if !pick_valid then
        streak := 0;
      elsif Free() > 0 & !due then
        streak := streak + 1;
      end;
    end;
  end;

  -- ghosts: throughput of one flow, and how long an owed flow waits
  if !head_valid | issue & op.kind = DRAIN | sweep_soon | sweep_now then
    clean := false;
  elsif !took_head & !InFlight(head.flow, 1, 2) then
    if upd_fill + upd_held >= UPD_FIFO | busy[4] & stage[4].flow != head.flow then
      clean := false;
    end;
  end;
  if clean & since < 4 then
    since := since + 1;
  end;
  if took_head then
    if clean & last_flow = op.flow then
      assert since = 3 "one flow alone does not issue every three cycles";
    end;
    last_flow := op.flow;
    since := 0;
    clean := true;
  end;
  if !clean then
    undefine last_flow;
    undefine since;
  end;

  -- Flow 0 could drain here. Count the notifications of other flows that
  -- take the chance instead.
  if !owed[0] then
    missed := 0;
  elsif issue & op.flow = 0 & Free() > 0 then
    missed := 0;
  elsif took_head & !InFlight(0, 1, 2) & Free() > 0 then
    assert missed < MISS_LIMIT "an owed flow is passed over too often";
    missed := missed + 1;
  end;

  if issue then
    if Free() < EXTRACT then op.slots := Free(); else op.slots := EXTRACT; end;
    req_held := req_held + op.slots;
    op.forward := busy[3] & stage[3].flow = op.flow;
    op.anchored := anchored[op.flow];
    undefine op.result;
    undefine op.active;
    undefine op.cut;
    undefine op.taken;
  end;

  -- S1: forwarding mux, then the work of S1 to S3. The shadow value is
  -- the result of the youngest earlier operation of the flow, or the
  -- memory word when none is in flight.
  if busy[1] then
    alias s1 : stage[1] do
      in_anchored := s1.anchored;
      if s1.forward then
        assert busy[4] & stage[4].flow = s1.flow "forward select without a source";
        input := stage[4].result;
      else
        input := memory[s1.flow];
      end;

      expect := memory[s1.flow];
      for i := 4 to 2 by -1 do
        if busy[i] & stage[i].flow = s1.flow then
          expect := stage[i].result;
        end;
      end;
      assert !in_anchored | input = expect
        "read does not see the latest write of its flow";

      Apply(s1, in_anchored, input);
      if s1.active then
        active_since[s1.flow] := true;
      end;
      undefine s1.seq;
      undefine s1.stale;
      undefine s1.forward;
      undefine s1.anchored;
    end;
  end;

  -- sweep: activity in S2 holds its flow
  if sweep_now then
    assert !busy[1] "operation in S1 at a sweep";
    for f : flow_t do
      held := busy[2] & stage[2].flow = f & stage[2].active;
      if anchored[f] & !seen[f] & !owed[f] & !held then
        assert !active_since[f] "a flow active since the last sweep is unanchored";
        for i : stage_t do
          assert !(busy[i] & stage[i].flow = f & stage[i].result.pending > 0)
            "a flow that will owe requests is unanchored";
        end;
        anchored[f] := false;
        undefine memory[f];
      end;
      seen[f] := false;
      active_since[f] := false;
    end;
  end;

  -- S1 anchors and S2 sets seen, after the sweep of the same cycle
  if busy[1] & stage[1].kind = TRIM then
    anchored[stage[1].flow] := true;
  end;
  if busy[2] & stage[2].active then
    seen[stage[2].flow] := true;
  end;

  -- ghost: a flow quiet across one whole sweep that owes nothing must be
  -- unanchored at the next, whatever stale trims or drains of it are in
  -- flight. Checked after S1 anchors, since an anchor there also keeps it.
  if sweep_now then
    for f : flow_t do
      assert !(anchored[f] & swept_quiet[f] & !owed[f] & !ActiveInFlight(f))
        "a quiet flow that owes nothing outlasts its second sweep";
      swept_quiet[f] := anchored[f];
    end;
  end;
  if busy[2] & stage[2].active then
    swept_quiet[stage[2].flow] := false;
  end;

  -- S4: write back, return unused slots, send
  if busy[4] then
    assert !issue "memory port read and written in one cycle";
    alias s4 : stage[4] do
      if anchored[s4.flow] then
        memory[s4.flow] := s4.result;
      end;
      owed[s4.flow] := s4.result.pending > 0;
      assert req_fill + s4.taken <= REQ_FIFO "request written to a full FIFO";
      req_held := req_held - s4.slots;
      req_fill := req_fill + s4.taken;
      if s4.cut then
        upd_held := upd_held - 1;
        assert upd_fill < UPD_FIFO "window update written to a full FIFO";
        upd_fill := upd_fill + 1;
      end;
    end;
  end;

  -- S2: the update credit goes back when there is no cut
  if busy[2] & stage[2].kind = TRIM & !stage[2].cut then
    upd_held := upd_held - 1;
  end;

  -- clock edge
  pick_valid := any_owed;
  if any_owed then
    pick := next_pick;
  else
    undefine pick;
  end;
  stage[4] := stage[3];
  busy[4] := busy[3];
  stage[3] := stage[2];
  busy[3] := busy[2];
  stage[2] := stage[1];
  busy[2] := busy[1];
  busy[1] := issue;
  if issue then
    stage[1] := op;
  else
    undefine stage[1];
  end;
  for i : stage_t do
    if !busy[i] then undefine stage[i]; end;
  end;

  if took_head then
    head_valid := false;
    undefine head;
  end;

  if req_out & req_fill > 0 then
    req_fill := req_fill - 1;
  end;
  if upd_out & upd_fill > 0 then
    upd_fill := upd_fill - 1;
  end;

  -- age count
  if sweep_wait > 0 then
    sweep_wait := sweep_wait - 1;
  end;
  if soon then
    sweeps_left := sweeps_left - 1;
    sweep_wait := SWEEP_SPACING - 1;
  end;
  sweep_now := sweep_soon;
  sweep_soon := soon;
end;

-- A notification reaches the queue head between two clock edges, so a
-- head taken at S0 can be refilled for the next cycle.
ruleset f : flow_t; s : seq_t; stale : boolean do
  rule "notification"
    !head_valid & arrivals_left > 0 & (stale -> s = 0)
  ==>
  begin
    arrivals_left := arrivals_left - 1;
    head_valid := true;
    head.kind := TRIM;
    head.flow := f;
    head.seq := s;
    head.stale := stale;
  end;
end;

-- The top takes a request word, the top takes an update word, the next
-- cycle is the one before a sweep.
ruleset req_out : boolean; upd_out : boolean; soon : boolean do
  rule "clock"
    (req_out -> req_fill > 0) & (upd_out -> upd_fill > 0)
    & (soon -> sweeps_left > 0 & sweep_wait = 0)
  ==>
  begin
    Cycle(req_out, upd_out, soon);
  end;
end;

startstate
begin
  undefine memory;
  for f : flow_t do
    anchored[f] := false;
    seen[f] := false;
    owed[f] := false;
    active_since[f] := false;
    swept_quiet[f] := false;
  end;
  head_valid := false;
  undefine head;
  for i : stage_t do
    busy[i] := false;
  end;
  undefine stage;
  req_fill := 0;
  req_held := 0;
  upd_fill := 0;
  upd_held := 0;
  drain_next := 0;
  pick_valid := false;
  undefine pick;
  streak := 0;
  undefine last_flow;
  undefine since;
  clean := false;
  missed := 0;
  sweeps_left := SWEEPS;
  sweep_wait := 0;
  arrivals_left := NOTIFICATIONS;
  sweep_soon := false;
  sweep_now := false;
end;

invariant "an owed flow stays anchored"
  forall f : flow_t do
    owed[f] -> anchored[f]
  end;

invariant "owed flag follows the row when no operation is in flight"
  forall f : flow_t do
    anchored[f] & !InFlight(f, 1, 4) -> owed[f] = (memory[f].pending > 0)
  end;

-- Notifications and sweeps are never forced, so this asks that everything
-- owed is requested once they stop.
liveness "everything owed is requested"
  !head_valid & req_fill = 0 & upd_fill = 0
  & forall i : stage_t do !busy[i] end
  & forall f : flow_t do !owed[f] end;
