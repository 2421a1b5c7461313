-- Pin-table pipeline shared by admission, release, reclaim and scrub

const
  SLOTS: 8;             -- slot numbers are kept modulo 8
  ENTRIES: 4;           -- pin table entries, indexed by slot mod 4
  REQUESTS: 2;          -- admitted requests alive at once
  INTERLOCK: true;      -- hold an op whose index is still in flight
  DECIDE_LATE: true;    -- admission compares with the reclaim pointer in the modify stage

type
  slot_t: 0..SLOTS-1;
  index_t: 0..ENTRIES-1;
  count_t: 0..REQUESTS;
  kind_t: enum { ADMIT, RELEASE, RECLAIM, SCRUB };

  -- Pipeline register. Fields beyond valid are undefined in an empty stage.
  stage_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    index: index_t;
    count: count_t;        -- value read from the table
    poisoned: boolean;     -- read was uncorrectable
    early: boolean;        -- admission verdict taken at issue
    write: boolean;        -- write stage only
  end;

var
  pin: array [index_t] of count_t;
  poison: array [index_t] of boolean;
  poison_used: boolean;

  reclaim_slot: slot_t;
  reclaim_busy: boolean;

  read_stage: stage_t;
  decode_stage: stage_t;
  modify_stage: stage_t;
  write_stage: stage_t;

  -- Requests that hold a pin, by first slot, and releases not yet decided
  held: array [slot_t] of count_t;
  releasing: array [slot_t] of count_t;

function unfreed(a: slot_t; b: slot_t): boolean;
begin
  -- a lies at or after b in modular slot order
  return (a + SLOTS - b) % SLOTS < SLOTS / 2;
end;

function alive(): 0..SLOTS * REQUESTS;
var total: 0..SLOTS * REQUESTS;
begin
  total := 0;
  for s: slot_t do total := total + held[s]; endfor;
  return total;
end;

function owners(i: index_t): 0..SLOTS * REQUESTS;
var total: 0..SLOTS * REQUESTS;
begin
  total := 0;
  for s: slot_t do
    if s % ENTRIES = i then total := total + held[s]; endif;
  endfor;
  return total;
end;

function in_flight(i: index_t): boolean;
begin
  return (read_stage.valid & read_stage.index = i)
       | (decode_stage.valid & decode_stage.index = i)
       | (modify_stage.valid & modify_stage.index = i)
       | (write_stage.valid & write_stage.index = i);
end;

procedure empty(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- Modify stage: the only place that changes the reclaim pointer or the owner count
procedure decide(op: stage_t; var result: stage_t);
var admit: boolean;
begin
  result := op;
  result.write := false;
  undefine result.early;

  switch op.kind
  case ADMIT:
    if DECIDE_LATE then
      admit := unfreed(op.slot, reclaim_slot) & (op.slot + SLOTS - reclaim_slot) % SLOTS < ENTRIES;
    else
      admit := op.early;
    endif;
    if admit then
      held[op.slot] := held[op.slot] + 1;
      if !op.poisoned then
        assert op.count < REQUESTS "pin count overflow";
        result.count := op.count + 1;
        result.write := true;
      endif;
    endif;

  case RELEASE:
    held[op.slot] := held[op.slot] - 1;
    releasing[op.slot] := releasing[op.slot] - 1;
    if !op.poisoned then
      assert op.count > 0 "release of a zero pin count";
      result.count := op.count - 1;
      result.write := true;
    endif;

  case RECLAIM:
    reclaim_busy := false;
    assert op.slot = reclaim_slot "reclaim op for a slot other than the pointer";
    if op.poisoned then
      -- An unreadable count is freed only once the slot is older than the
      -- expiry setting, and by then every request on it has been released.
      if held[op.slot] = 0 & releasing[op.slot] = 0 then
        reclaim_slot := (reclaim_slot + 1) % SLOTS;
        result.count := 0;
        result.write := true;
      endif;
    elsif op.count = 0 then
      assert held[op.slot] = 0 "slot freed while pinned";
      reclaim_slot := (reclaim_slot + 1) % SLOTS;
    endif;

  case SCRUB:
    -- Worst case: every scrub read writes back what it saw
    if !op.poisoned then
      result.write := true;
    endif;
  endswitch;

  if !result.write then
    undefine result.count;
  endif;
end;

procedure clock(kind: kind_t; slot: slot_t; issue: boolean);
var read_value: count_t;
    read_poison: boolean;
    next_write: stage_t;
    index: index_t;
begin
  index := slot % ENTRIES;

  -- Read at this edge sees the table before this edge's write
  read_value := pin[index];
  read_poison := poison[index];

  if write_stage.valid & write_stage.write then
    pin[write_stage.index] := write_stage.count;
    poison[write_stage.index] := false;
  endif;

  if modify_stage.valid then
    decide(modify_stage, next_write);
  else
    empty(next_write);
  endif;
  write_stage := next_write;
  modify_stage := decode_stage;
  decode_stage := read_stage;

  if issue then
    read_stage.valid := true;
    read_stage.kind := kind;
    read_stage.slot := slot;
    read_stage.index := index;
    read_stage.poisoned := read_poison;
    if read_poison then
      undefine read_stage.count;
    else
      read_stage.count := read_value;
    endif;
    if kind = ADMIT then
      read_stage.early := unfreed(slot, reclaim_slot) & (slot + SLOTS - reclaim_slot) % SLOTS < ENTRIES;
    else
      undefine read_stage.early;
    endif;
    undefine read_stage.write;
    if kind = RECLAIM then reclaim_busy := true; endif;
    if kind = RELEASE then releasing[slot] := releasing[slot] + 1; endif;
  else
    empty(read_stage);
  endif;
end;

startstate
begin
  for i: index_t do pin[i] := 0; poison[i] := false; endfor;
  for s: slot_t do held[s] := 0; releasing[s] := 0; endfor;
  poison_used := false;
  reclaim_slot := 0;
  reclaim_busy := false;
  empty(read_stage);
  empty(decode_stage);
  empty(modify_stage);
  empty(write_stage);
end;

rule "idle cycle"
  true
==>
begin
  clock(SCRUB, 0, false);
end;

ruleset slot: slot_t do

  rule "admission"
    alive() + (read_stage.valid & read_stage.kind = ADMIT ? 1 : 0)
            + (decode_stage.valid & decode_stage.kind = ADMIT ? 1 : 0)
            + (modify_stage.valid & modify_stage.kind = ADMIT ? 1 : 0) < REQUESTS
    & (!INTERLOCK | !in_flight(slot % ENTRIES))
  ==>
  begin
    clock(ADMIT, slot, true);
  end;

  rule "release"
    held[slot] > releasing[slot]
    & (!INTERLOCK | !in_flight(slot % ENTRIES))
  ==>
  begin
    clock(RELEASE, slot, true);
  end;

  rule "reclaim test"
    slot = reclaim_slot & !reclaim_busy
    & (!INTERLOCK | !in_flight(slot % ENTRIES))
  ==>
  begin
    clock(RECLAIM, slot, true);
  end;

endruleset;

ruleset index: index_t do

  rule "scrub"
    !INTERLOCK | !in_flight(index)
  ==>
  begin
    clock(SCRUB, index, true);
  end;

  rule "uncorrectable error"
    !poison_used
  ==>
  begin
    poison[index] := true;
    poison_used := true;
  end;

endruleset;

-- Once no op is in flight for an entry, it holds the number of owners
invariant "pin count matches owners"
  forall i: index_t do
    in_flight(i) | poison[i] | pin[i] = owners(i)
  endforall;

invariant "held slot at or ahead of the reclaim pointer"
  forall s: slot_t do
    held[s] = 0 | (s + SLOTS - reclaim_slot) % SLOTS < SLOTS / 2
  endforall;
