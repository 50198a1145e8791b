-- Forsterite-CRE flow protocol: one flow of a slice, against the ports and the age sweep

const
  TW           : 4;     -- TRACK_WINDOW
  SPACE        : 32;    -- serial space, 2^24 in the design
  HALF         : 16;
  EXTRACT      : 4;
  BACK         : 5;     -- a trim names one of the last BACK sequences sent
  RATE         : 2;     -- sequences the flow sends between sweeps
  LATE         : 7;     -- oldest a notification may be when it issues
  GAP          : 17;    -- ghost distances saturate here
  QDEPTH       : 2;
  REQ_CREDITS  : 2;
  UPD_CREDITS  : 1;
  INIT_WINDOW  : 4;
  MIN_WINDOW   : 1;
  MD_SHIFT     : 1;
  WRITE_WINDOW : 3;
  TRIMS        : 3;
  OTHERS       : 1;     -- words that other flows send

type
  seq_t    : 0..SPACE-1;
  bit_t    : 0..TW-1;
  window_t : 0..INIT_WINDOW;
  gap_t    : 0..GAP;
  lead_t   : -GAP..INIT_WINDOW;
  slots_t  : 0..EXTRACT;
  place_t  : enum { STALE, INSIDE, PAST, UNKNOWN };
  verdict_t: enum { NO, YES, UNSURE };
  kind_t   : enum { TRIM, FLOW_WRITE, FLOW_READ };
  word_t   : enum { WINDOW_UPDATE, READ_RESPONSE };

  op_t : record
    kind : kind_t;
    seq  : seq_t;
    age  : gap_t;
  end;

var
  -- flow entry
  anchored   : boolean;
  seen       : boolean;
  owed       : boolean;
  window_set : boolean;
  bitmap     : array [bit_t] of boolean;
  base       : seq_t;
  pending    : 0..TW;
  window     : window_t;
  last_cut   : seq_t;

  -- Every sequence of the flow is held relative to the newest one its
  -- sender has sent, which is always 0. A packet sent moves the stored
  -- sequences down by one and rotates the bitmap to match. The protocol
  -- only compares sequences and indexes the bitmap modulo TW, so nothing
  -- it sees changes. The ghost fields count unwrapped steps and saturate
  -- at GAP.
  moved      : 0..RATE;
  lag        : gap_t;                      -- back to base
  lead       : lead_t;                     -- last_cut ahead of the newest
  due        : array [gap_t] of boolean;   -- owed, by distance back

  queue        : array [0..QDEPTH-1] of op_t;
  queued       : 0..QDEPTH;
  request_count: 0..REQ_CREDITS;
  req_credit   : 0..REQ_CREDITS;
  updates      : array [0..UPD_CREDITS-1] of word_t;
  update_count : 0..UPD_CREDITS;
  upd_credit   : 0..UPD_CREDITS;
  read_open    : boolean;

  trims_left   : 0..TRIMS;
  others_left  : 0..OTHERS;
  config_left  : 0..1;
  core_resets_left : 0..1;
  frozen       : boolean;

-- serial arithmetic

function Offset(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SPACE - b) % SPACE;
end;

function Precedes(a : seq_t; b : seq_t) : boolean;
begin
  return Offset(b, a) >= 1 & Offset(b, a) <= HALF - 1;
end;

function Place(s : seq_t) : place_t;
begin
  if Offset(s, base) < TW then
    return INSIDE;
  elsif Offset(s, base) <= HALF then
    return PAST;
  else
    return STALE;
  end;
end;

function Back(d : 0..GAP+TW) : seq_t;
begin
  return (SPACE - d % SPACE) % SPACE;
end;

function Saturate(d : 0..GAP+TW) : gap_t;
begin
  if d > GAP then return GAP; else return d; end;
end;

-- true order, from unwrapped distances

function TruePlace(age : gap_t) : place_t;
begin
  if lag < GAP & age < GAP then
    if lag < age then
      return STALE;
    elsif lag - age < TW then
      return INSIDE;
    else
      return PAST;
    end;
  elsif age < GAP then
    if GAP - age >= TW then return PAST; else return UNKNOWN; end;
  elsif lag < GAP then
    return STALE;
  else
    return UNKNOWN;
  end;
end;

function TrueCut(age : gap_t) : verdict_t;
begin
  if age < GAP & lead > -GAP then
    if lead + age <= 0 then return YES; else return NO; end;
  elsif age < GAP then
    return YES;
  elsif lead > -GAP then
    return NO;
  else
    return UNSURE;
  end;
end;

function Marked() : 0..TW;
var
  n : 0..TW;
begin
  n := 0;
  for i : bit_t do
    if bitmap[i] then n := n + 1; end;
  end;
  return n;
end;

function Ready() : boolean;
begin
  return queued > 0 & (queue[0].kind = FLOW_WRITE | upd_credit > 0);
end;

function Slots() : slots_t;
begin
  if req_credit < EXTRACT then return req_credit; else return EXTRACT; end;
end;

-- flow entry

procedure Unanchor();
begin
  anchored := false;
  seen := false;
  owed := false;
  undefine bitmap;
  undefine base;
  undefine pending;
  undefine last_cut;
  undefine lag;
  undefine lead;
  undefine due;
end;

procedure Anchor(s : seq_t; age : gap_t; fresh_window : window_t);
begin
  anchored := true;
  owed := false;
  for i : bit_t do
    bitmap[i] := false;
  end;
  pending := 0;
  base := (s - TW + 1 + SPACE) % SPACE;
  last_cut := s;
  window := fresh_window;
  window_set := true;
  lag := Saturate(age + TW - 1);
  lead := -age;
  for d : gap_t do
    due[d] := false;
  end;
end;

-- A quiet flow is unanchored even while it still owes requests, and those
-- are dropped. Were owed to hold it, a request port blocked for long enough
-- would let the flow move half the serial space while anchored.
procedure Sweep();
begin
  if anchored & !seen then
    Unanchor();
  end;
  seen := false;
  moved := 0;
end;

-- step 5

procedure Extract();
var
  slots  : slots_t;
  taken  : slots_t;
  q      : seq_t;
  d      : seq_t;
begin
  assert anchored "extraction on an unanchored flow";
  slots := Slots();
  req_credit := req_credit - slots;
  taken := 0;
  for k : bit_t do
    q := (base + k) % SPACE;
    if taken < slots & bitmap[q % TW] then
      d := Offset(0, q);
      if d < GAP then
        assert due[d] "request for a sequence that is not owed";
        for e : gap_t do
          assert !(e > d & due[e]) "extraction skips an older owed sequence";
        end;
        due[d] := false;
      end;
      bitmap[q % TW] := false;
      pending := pending - 1;
      request_count := request_count + 1;
      taken := taken + 1;
    end;
  end;
  req_credit := req_credit + slots - taken;
  owed := pending > 0;
end;

-- trim notification, steps 1 to 5

procedure Trim(s : seq_t; age : gap_t);
var
  place    : place_t;
  truth    : place_t;
  verdict  : verdict_t;
  new_base : seq_t;
  q        : seq_t;
  old      : window_t;
begin
  if !anchored then
    if window_set then
      Anchor(s, age, window);
    else
      Anchor(s, age, INIT_WINDOW);
    end;
  end;

  place := Place(s);
  truth := TruePlace(age);
  assert truth = UNKNOWN | place = truth "trim placed on the wrong side of the base";

  if place != STALE then
    seen := true;

    -- base advance
    if place = PAST then
      new_base := (s - TW + 1 + SPACE) % SPACE;
      for k : bit_t do
        q := (base + k) % SPACE;
        if Offset(q, base) < Offset(new_base, base) & bitmap[q % TW] then
          bitmap[q % TW] := false;
          pending := pending - 1;
        end;
      end;
      base := new_base;
      for d : gap_t do
        if d > age + TW - 1 then
          due[d] := false;
        end;
      end;
      lag := Saturate(age + TW - 1);
    end;

    -- mark
    if !bitmap[s % TW] then
      bitmap[s % TW] := true;
      pending := pending + 1;
    end;
    due[age] := true;

    -- cut
    verdict := TrueCut(age);
    if !Precedes(s, last_cut) then
      assert verdict != NO "second cut inside one round trip";
      old := window;
      if old - (old >> MD_SHIFT) > MIN_WINDOW then
        window := old - (old >> MD_SHIFT);
      else
        window := MIN_WINDOW;
      end;
      last_cut := (s + old) % SPACE;
      lead := old - age;
      updates[update_count] := WINDOW_UPDATE;
      update_count := update_count + 1;
    else
      assert verdict != YES "no cut although the round trip has ended";
      upd_credit := upd_credit + 1;
    end;
  else
    upd_credit := upd_credit + 1;
  end;

  Extract();
end;

procedure Pop();
begin
  for i := 0 to QDEPTH-1 do
    if i < QDEPTH-1 then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QDEPTH-1];
  queued := queued - 1;
end;

procedure Push(kind : kind_t; back : gap_t);
begin
  queue[queued].kind := kind;
  if kind = TRIM | kind = FLOW_WRITE then
    queue[queued].seq := Back(back);
    queue[queued].age := back;
  end;
  queued := queued + 1;
end;

-- sender and notifications

-- The slice takes an operation within a few cycles, so senders and
-- notifications wait while the queue head can issue. Only a held update
-- credit keeps an operation queued. The sender also waits while one of its
-- notifications is LATE sequences old and still queued, because serial
-- order cannot place a notification older than about half the space.
rule "packet sent"
  !frozen & !Ready() & moved < RATE
  & forall i : 0..QDEPTH-1 do
      i >= queued | !(queue[i].kind = TRIM | queue[i].kind = FLOW_WRITE) | queue[i].age < LATE
    end
==>
var
  rotated : array [bit_t] of boolean;
begin
  moved := moved + 1;
  if anchored then
    lag := Saturate(lag + 1);
    if lead > -GAP then
      lead := lead - 1;
    end;
    due[GAP] := due[GAP] | due[GAP-1];
    for d := GAP-1 to 1 by -1 do
      due[d] := due[d-1];
    end;
    due[0] := false;
    base := (base + SPACE - 1) % SPACE;
    last_cut := (last_cut + SPACE - 1) % SPACE;
    for i : bit_t do
      rotated[i] := bitmap[(i + 1) % TW];
    end;
    bitmap := rotated;
  end;
  for i := 0 to QDEPTH-1 do
    if i < queued & (queue[i].kind = TRIM | queue[i].kind = FLOW_WRITE) then
      queue[i].age := Saturate(queue[i].age + 1);
      queue[i].seq := (queue[i].seq + SPACE - 1) % SPACE;
    end;
  end;
end;

ruleset back : 0..BACK-1 do
  rule "trim"
    !frozen & !Ready() & trims_left > 0 & queued < QDEPTH
  ==>
  begin
    trims_left := trims_left - 1;
    Push(TRIM, back);
  end;
end;

rule "flow write"
  !frozen & !Ready() & config_left > 0 & queued < QDEPTH
==>
begin
  config_left := 0;
  Push(FLOW_WRITE, 0);
end;

rule "flow read"
  !frozen & !Ready() & config_left > 0 & queued < QDEPTH
==>
begin
  config_left := 0;
  read_open := true;
  Push(FLOW_READ, 0);
end;

-- slice

rule "issue"
  Ready()
==>
var
  op : op_t;
begin
  op := queue[0];
  Pop();
  switch op.kind
  case TRIM:
    upd_credit := upd_credit - 1;
    Trim(op.seq, op.age);
  case FLOW_WRITE:
    Anchor(op.seq, op.age, WRITE_WINDOW);
    seen := true;
  case FLOW_READ:
    upd_credit := upd_credit - 1;
    updates[update_count] := READ_RESPONSE;
    update_count := update_count + 1;
  end;
end;

-- A drain may issue in any state here. That covers both the drain in an
-- idle slot and the one that displaces a ready operation after eight. A
-- drain without a free request slot extracts nothing and is left out.
rule "drain"
  req_credit > 0 & owed
==>
begin
  Extract();
end;

-- Other flows of the slice take request slots and update credits in the
-- same ports.
rule "other flow request"
  !frozen & others_left > 0 & req_credit > 0
==>
begin
  others_left := others_left - 1;
  req_credit := req_credit - 1;
  request_count := request_count + 1;
end;

rule "other flow update"
  !frozen & others_left > 0 & upd_credit > 0
==>
begin
  others_left := others_left - 1;
  upd_credit := upd_credit - 1;
  updates[update_count] := WINDOW_UPDATE;
  update_count := update_count + 1;
end;

-- receivers

rule "request received"
  request_count > 0
==>
begin
  request_count := request_count - 1;
  assert req_credit < REQ_CREDITS "request credit returned beyond the grant";
  req_credit := req_credit + 1;
end;

rule "update received"
  update_count > 0
==>
begin
  if updates[0] = READ_RESPONSE then
    assert read_open "read response without a read";
    read_open := false;
  end;
  for i := 0 to UPD_CREDITS-1 do
    if i < UPD_CREDITS-1 then
      updates[i] := updates[i+1];
    end;
  end;
  undefine updates[UPD_CREDITS-1];
  update_count := update_count - 1;
  assert upd_credit < UPD_CREDITS "update credit returned beyond the grant";
  upd_credit := upd_credit + 1;
end;

-- age sweep

-- Sweeps follow the slice's count of core cycles, so one can fall between
-- two operations of the queue. The time base has no part in ageing, and the
-- model holds none. Sweeps stop with the inputs, so that the liveness check
-- cannot pass by letting a sweep drop what is owed.
rule "sweep"
  !frozen
==>
begin
  Sweep();
end;

-- core reset, with both receivers reset alongside

procedure CoreReset();
begin
  Unanchor();
  window_set := false;
  undefine window;
  undefine queue;
  queued := 0;
  request_count := 0;
  req_credit := REQ_CREDITS;
  undefine updates;
  update_count := 0;
  upd_credit := UPD_CREDITS;
  read_open := false;
end;

rule "core reset"
  !frozen & core_resets_left > 0
==>
begin
  core_resets_left := 0;
  CoreReset();
end;

-- From here on nothing new arrives and no sweep comes. The liveness
-- check asks that everything still owed is then requested.
rule "inputs stop"
  !frozen
==>
begin
  frozen := true;
end;

startstate
begin
  moved := 0;
  CoreReset();
  trims_left := TRIMS;
  others_left := OTHERS;
  config_left := 1;
  core_resets_left := 1;
  frozen := false;
end;

-- ownership and data

invariant "bitmap holds exactly the owed sequences in true order"
  anchored ->
    forall d : gap_t do
      d = GAP | due[d] = (Offset(Back(d), base) < TW & bitmap[Back(d) % TW])
    end;

invariant "pending count and owed flag follow the bitmap"
  anchored -> (pending = Marked() & owed = (pending > 0));

invariant "credits and words in flight add up"
  req_credit + request_count = REQ_CREDITS
  & upd_credit + update_count = UPD_CREDITS;

-- deadlock

liveness "everything owed is requested once inputs stop"
  frozen & queued = 0 & request_count = 0 & update_count = 0 & !owed;
