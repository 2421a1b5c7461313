-- Page lifecycle of writer, page table, request queue and extractors

const
  PAGES: 3;
  WORDS: 2;               -- words per page
  ADDRESSES: 6;           -- PAGES * WORDS, pages taken in ring order
  SLOTS: 16;              -- slot numbers are kept modulo 16
  ENTRIES: 2;             -- slot and pin table entries, index = slot mod 2
  QUEUE: 2;
  EXTRACTORS: 1;
  PIN_CHECK: true;

type
  page_t: 0..PAGES-1;
  address_t: 0..ADDRESSES-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  pin_t: 0..QUEUE + EXTRACTORS;
  queue_t: 0..QUEUE-1;
  level_t: 0..QUEUE;
  extractor_t: 0..EXTRACTORS-1;

  page_state_t: enum { FREE, WRITING, HELD };
  answer_t: enum { DATA, EXPIRED, INVALID };

  -- A word that was never written or lies in a freed page is invalid
  word_t: record
    valid: boolean;
    slot: slot_t;
  end;

  -- The entry keeps the whole slot number, which stands for epoch and index
  slot_entry_t: record
    slot: slot_t;
    address: address_t;
  end;

  -- Writer to page table
  writer_kind_t: enum { ALLOC, SLOT_WRITE, CLOSED };
  writer_message_t: record
    valid: boolean;
    kind: writer_kind_t;
    slot: slot_t;
    address: address_t;
  end;

  grant_message_t: record
    valid: boolean;
    page: page_t;
  end;

  -- Queue to page table and back
  queue_kind_t: enum { RELEASE };
  queue_message_t: record
    valid: boolean;
    kind: queue_kind_t;
    first: slot_t;
    last: slot_t;
  end;

  -- Queue to extractor and back
  dispatch_message_t: record
    valid: boolean;
    status: answer_t;
    first: slot_t;
    last: slot_t;
  end;

  done_message_t: record
    valid: boolean;
    first: slot_t;
    last: slot_t;
  end;

  request_t: record
    status: answer_t;
    first: slot_t;
    last: slot_t;
  end;

  extractor_state_t: enum { IDLE, READING };
  extractor_t_state: record
    state: extractor_state_t;
    first: slot_t;
    last: slot_t;
    address: address_t;
    finish: address_t;
  end;

var
  -- SRAM
  memory: array [address_t] of word_t;
  readable_through: slot_t;     -- closed, written to SRAM and described by its slot information

  -- Page writer
  write_page: page_t;
  write_address: address_t;
  write_slot: slot_t;
  writer_phase: enum { RUN, ALLOCATING, CLOSING };

  -- Page table
  page_state: array [page_t] of page_state_t;
  free_head: page_t;
  free_count: 0..PAGES;
  slot_table: array [entry_t] of slot_entry_t;
  pins: array [entry_t] of pin_t;
  closed_slot: slot_t;
  reclaim_slot: slot_t;
  reclaim_page: page_t;

  -- Request queue
  queue: array [queue_t] of request_t;
  queue_level: level_t;
  holding: array [extractor_t] of boolean;
  holding_first: array [extractor_t] of slot_t;

  -- Extractors
  extractor: array [extractor_t] of extractor_t_state;

  -- Channels, one message each
  writer_channel: writer_message_t;
  grant_channel: grant_message_t;
  queue_channel: queue_message_t;
  dispatch_channel: array [extractor_t] of dispatch_message_t;
  done_channel: array [extractor_t] of done_message_t;

-- Modular order

function distance(later: slot_t; earlier: slot_t): slot_t;
begin
  return (later + SLOTS - earlier) % SLOTS;
end;

function at_or_before(a: slot_t; b: slot_t): boolean;
begin
  return distance(b, a) < SLOTS / 2;
end;

function page_of(a: address_t): page_t;
begin
  return a / WORDS;
end;

function in_free_list(p: page_t): boolean;
begin
  return (p + PAGES - free_head) % PAGES < free_count;
end;

function alive(): 0..QUEUE + 2 * EXTRACTORS + 1;
var total: 0..QUEUE + 2 * EXTRACTORS + 1;
begin
  -- A release on its way still holds a pin
  total := queue_level;
  if queue_channel.valid then total := total + 1; endif;
  for e: extractor_t do
    if holding[e] | dispatch_channel[e].valid then total := total + 1; endif;
  endfor;
  return total;
end;

procedure clear_writer_channel();
begin
  undefine writer_channel;
  writer_channel.valid := false;
end;

procedure clear_queue_channel();
begin
  undefine queue_channel;
  queue_channel.valid := false;
end;

procedure send_release(first: slot_t; last: slot_t);
begin
  assert !queue_channel.valid "queue channel busy";
  queue_channel.valid := true;
  queue_channel.kind := RELEASE;
  queue_channel.first := first;
  queue_channel.last := last;
end;

procedure make_idle(e: extractor_t);
begin
  undefine extractor[e];
  extractor[e].state := IDLE;
end;

procedure pop_queue();
begin
  for i: queue_t do
    if i + 1 < queue_level then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_level := queue_level - 1;
  undefine queue[queue_level];
end;

startstate
begin
  for a: address_t do
    undefine memory[a];
    memory[a].valid := false;
  endfor;
  readable_through := SLOTS - 1;

  -- The writer owns page 0 and has written the entry of slot 0
  write_page := 0;
  write_address := 0;
  write_slot := 0;
  writer_phase := RUN;

  for p: page_t do page_state[p] := FREE; endfor;
  page_state[0] := WRITING;
  free_head := 1;
  free_count := PAGES - 1;
  undefine slot_table;
  slot_table[0].slot := 0;
  slot_table[0].address := 0;
  for i: entry_t do pins[i] := 0; endfor;
  closed_slot := SLOTS - 1;
  reclaim_slot := 0;
  reclaim_page := 0;

  undefine queue;
  queue_level := 0;
  for e: extractor_t do
    holding[e] := false;
    undefine holding_first[e];
    make_idle(e);
    undefine dispatch_channel[e];
    dispatch_channel[e].valid := false;
    undefine done_channel[e];
    done_channel[e].valid := false;
  endfor;

  clear_writer_channel();
  undefine grant_channel;
  grant_channel.valid := false;
  clear_queue_channel();
end;

-- Renumber after every free so that the reclaim slot and page are always 0.
-- Only relative positions matter, and this keeps one state per shape.
function back(x: slot_t): slot_t;
begin
  return (x + SLOTS - 1) % SLOTS;
end;

procedure renumber(pages: 0..PAGES);
var words: 0..ADDRESSES;
    old_memory: array [address_t] of word_t;
    old_pages: array [page_t] of page_state_t;
    old_table: array [entry_t] of slot_entry_t;
    old_pins: array [entry_t] of pin_t;
begin
  words := pages * WORDS;

  -- Slot numbers
  write_slot := back(write_slot);
  closed_slot := back(closed_slot);
  reclaim_slot := back(reclaim_slot);
  readable_through := back(readable_through);
  for a: address_t do
    if memory[a].valid then memory[a].slot := back(memory[a].slot); endif;
  endfor;
  for i: queue_t do
    if i < queue_level & queue[i].status = DATA then
      queue[i].first := back(queue[i].first);
      queue[i].last := back(queue[i].last);
    endif;
  endfor;
  for e: extractor_t do
    if holding[e] then holding_first[e] := back(holding_first[e]); endif;
    if extractor[e].state != IDLE then
      extractor[e].first := back(extractor[e].first);
      extractor[e].last := back(extractor[e].last);
    endif;
    if dispatch_channel[e].valid & dispatch_channel[e].status = DATA then
      dispatch_channel[e].first := back(dispatch_channel[e].first);
      dispatch_channel[e].last := back(dispatch_channel[e].last);
    endif;
    if done_channel[e].valid then
      done_channel[e].first := back(done_channel[e].first);
      done_channel[e].last := back(done_channel[e].last);
    endif;
  endfor;
  if queue_channel.valid then
    queue_channel.first := back(queue_channel.first);
    queue_channel.last := back(queue_channel.last);
  endif;
  if writer_channel.valid & writer_channel.kind != ALLOC then
    writer_channel.slot := back(writer_channel.slot);
  endif;

  -- Entries move with their slot, so the index turns by one
  old_table := slot_table;
  old_pins := pins;
  for i: entry_t do
    slot_table[i] := old_table[(i + 1) % ENTRIES];
    pins[i] := old_pins[(i + 1) % ENTRIES];
    if !isundefined(slot_table[i].slot) then
      slot_table[i].slot := back(slot_table[i].slot);
      slot_table[i].address := (slot_table[i].address + ADDRESSES - words) % ADDRESSES;
    endif;
  endfor;

  -- Pages and addresses
  old_memory := memory;
  old_pages := page_state;
  for a: address_t do memory[a] := old_memory[(a + words) % ADDRESSES]; endfor;
  for p: page_t do page_state[p] := old_pages[(p + pages) % PAGES]; endfor;
  write_page := (write_page + PAGES - pages) % PAGES;
  write_address := (write_address + ADDRESSES - words) % ADDRESSES;
  free_head := (free_head + PAGES - pages) % PAGES;
  reclaim_page := (reclaim_page + PAGES - pages) % PAGES;
  for e: extractor_t do
    if extractor[e].state != IDLE then
      extractor[e].address := (extractor[e].address + ADDRESSES - words) % ADDRESSES;
      extractor[e].finish := (extractor[e].finish + ADDRESSES - words) % ADDRESSES;
    endif;
  endfor;
  if writer_channel.valid & writer_channel.kind = SLOT_WRITE then
    writer_channel.address := (writer_channel.address + ADDRESSES - words) % ADDRESSES;
  endif;
  if grant_channel.valid then
    grant_channel.page := (grant_channel.page + PAGES - pages) % PAGES;
  endif;
end;

------------------------------------------------------------------------
-- Page writer

rule "writer stores a hit"
  writer_phase = RUN & !writer_channel.valid
==>
begin
  assert !memory[write_address].valid "writer overwrites a word in use";
  memory[write_address].valid := true;
  memory[write_address].slot := write_slot;
  write_address := (write_address + 1) % ADDRESSES;

  -- A full page is handed on and the next one taken before any other step
  if write_address % WORDS = 0 then
    page_state[write_page] := HELD;
    writer_channel.valid := true;
    writer_channel.kind := ALLOC;
    writer_phase := ALLOCATING;
  endif;
end;

rule "writer closes its slot"
  writer_phase = RUN & !writer_channel.valid
==>
begin
  writer_channel.valid := true;
  writer_channel.kind := SLOT_WRITE;
  writer_channel.slot := (write_slot + 1) % SLOTS;
  writer_channel.address := write_address;
  writer_phase := CLOSING;
end;

rule "writer reports the closure"
  writer_phase = CLOSING & !writer_channel.valid
==>
begin
  writer_channel.valid := true;
  writer_channel.kind := CLOSED;
  writer_channel.slot := write_slot;
  write_slot := (write_slot + 1) % SLOTS;
  writer_phase := RUN;
end;

rule "writer receives a page"
  grant_channel.valid
==>
begin
  if writer_phase != ALLOCATING then
    error "grant while the writer is not allocating";
  endif;
  assert grant_channel.page = page_of(write_address) "granted page is not next in the ring";
  write_page := grant_channel.page;
  writer_phase := RUN;
  undefine grant_channel;
  grant_channel.valid := false;
end;

-- Writes retire in order and slot information arrives in order, so both
-- are folded into one pointer that follows the closures
rule "closed slot becomes readable"
  readable_through != closed_slot
==>
begin
  readable_through := (readable_through + 1) % SLOTS;
end;

------------------------------------------------------------------------
-- Page table

rule "table takes a writer message"
  writer_channel.valid
==>
var index: entry_t;
begin
  switch writer_channel.kind
  case ALLOC:
    -- Held until a page is free and the grant channel is empty
    if free_count > 0 & !grant_channel.valid then
      assert page_state[free_head] = FREE "allocating a page in use";
      page_state[free_head] := WRITING;
      grant_channel.valid := true;
      grant_channel.page := free_head;
      free_head := (free_head + 1) % PAGES;
      free_count := free_count - 1;
      clear_writer_channel();
    endif;

  case SLOT_WRITE:
    -- The old slot of this entry must have been freed, else the write waits
    if distance(writer_channel.slot, reclaim_slot) < ENTRIES then
      index := writer_channel.slot % ENTRIES;
      slot_table[index].slot := writer_channel.slot;
      slot_table[index].address := writer_channel.address;
      clear_writer_channel();
    endif;

  case CLOSED:
    assert writer_channel.slot = (closed_slot + 1) % SLOTS "closures out of order";
    closed_slot := writer_channel.slot;
    clear_writer_channel();
  endswitch;
end;

-- Freeing ignores the retention age, which only delays it
rule "reclaimer frees a slot"
  at_or_before(reclaim_slot, readable_through)
  & (!PIN_CHECK | pins[reclaim_slot % ENTRIES] = 0)
==>
var finish: slot_entry_t;
    last_page: page_t;
    freed: 0..PAGES;
begin
  finish := slot_table[(reclaim_slot + 1) % ENTRIES];
  assert !isundefined(finish.slot) & finish.slot = (reclaim_slot + 1) % SLOTS
    "end entry of a closed slot is missing";
  last_page := page_of(finish.address);
  freed := 0;
  while reclaim_page != last_page do
    assert page_state[reclaim_page] = HELD "freeing a page that is not held";
    page_state[reclaim_page] := FREE;
    for o: 0..WORDS-1 do
      undefine memory[reclaim_page * WORDS + o];
      memory[reclaim_page * WORDS + o].valid := false;
    endfor;
    free_count := free_count + 1;
    reclaim_page := (reclaim_page + 1) % PAGES;
    freed := freed + 1;
  endwhile;
  reclaim_slot := (reclaim_slot + 1) % SLOTS;
  renumber(freed);
end;

rule "table takes a release"
  queue_channel.valid
==>
var first: slot_t;
begin
  first := queue_channel.first;
  if queue_channel.kind != RELEASE then
    error "unexpected message from the queue";
  endif;
  if pins[first % ENTRIES] = 0 then
    error "release of an unpinned slot";
  endif;
  pins[first % ENTRIES] := pins[first % ENTRIES] - 1;
  clear_queue_channel();
end;

-- The page table answers the slot reads of an extractor at once
procedure slot_lookup(s: slot_t; var start: address_t; var finish: address_t);
var here: slot_entry_t;
    after: slot_entry_t;
begin
  here := slot_table[s % ENTRIES];
  after := slot_table[(s + 1) % ENTRIES];
  if isundefined(here.slot) | isundefined(after.slot)
     | here.slot != s | after.slot != (s + 1) % SLOTS then
    error "readable slot has a stale entry";
  endif;
  start := here.address;
  finish := after.address;
end;

------------------------------------------------------------------------
-- Request queue

-- Admission goes through the pin pipeline, modelled on its own, so here it
-- is one step
ruleset offset: 0..3; span: 0..1 do
  rule "request arrives"
    queue_level < QUEUE & alive() < QUEUE + EXTRACTORS
  ==>
  var first: slot_t;
      last: slot_t;
  begin
    first := (reclaim_slot + SLOTS - 1 + offset) % SLOTS;
    last := (first + span) % SLOTS;
    -- Only an admitted request keeps its slots
    if !at_or_before(last, (write_slot + 1) % SLOTS) then
      queue[queue_level].status := INVALID;
    elsif !at_or_before(reclaim_slot, first) | distance(first, reclaim_slot) >= ENTRIES then
      queue[queue_level].status := EXPIRED;
    else
      pins[first % ENTRIES] := pins[first % ENTRIES] + 1;
      queue[queue_level].status := DATA;
      queue[queue_level].first := first;
      queue[queue_level].last := last;
    endif;
    queue_level := queue_level + 1;
  end;
endruleset;

-- The expiry age is free here: any pending request may expire
ruleset i: queue_t do
  rule "request expires in the queue"
    i < queue_level & queue[i].status = DATA & !queue_channel.valid
  ==>
  begin
    queue[i].status := EXPIRED;
    send_release(queue[i].first, queue[i].last);
    undefine queue[i].first;
    undefine queue[i].last;
  end;
endruleset;

ruleset e: extractor_t do
  rule "queue dispatches its head"
    queue_level > 0 & !dispatch_channel[e].valid & !holding[e]
    & extractor[e].state = IDLE
    & (queue[0].status != DATA | at_or_before(queue[0].last, readable_through))
  ==>
  begin
    dispatch_channel[e].valid := true;
    dispatch_channel[e].status := queue[0].status;
    if queue[0].status = DATA then
      dispatch_channel[e].first := queue[0].first;
      dispatch_channel[e].last := queue[0].last;
      holding[e] := true;
      holding_first[e] := queue[0].first;
    endif;
    pop_queue();
  end;

  rule "queue releases a finished request"
    done_channel[e].valid & !queue_channel.valid
  ==>
  begin
    if !holding[e] then
      error "done from an extractor that holds no request";
    endif;
    send_release(done_channel[e].first, done_channel[e].last);
    holding[e] := false;
    undefine holding_first[e];
    undefine done_channel[e];
    done_channel[e].valid := false;
  end;
endruleset;

------------------------------------------------------------------------
-- Extractors

ruleset e: extractor_t do
  rule "extractor takes a request"
    dispatch_channel[e].valid
  ==>
  var start: address_t;
      finish: address_t;
  begin
    if extractor[e].state != IDLE then
      error "dispatch to a busy extractor";
    endif;
    if dispatch_channel[e].status = DATA then
      extractor[e].first := dispatch_channel[e].first;
      extractor[e].last := dispatch_channel[e].last;
      slot_lookup(extractor[e].first, start, finish);
      extractor[e].address := start;
      slot_lookup(extractor[e].last, start, finish);
      extractor[e].finish := finish;
      extractor[e].state := READING;
    endif;
    undefine dispatch_channel[e];
    dispatch_channel[e].valid := false;
  end;

  -- The whole window is read in one step, at any moment before done
  rule "extractor reads its window"
    extractor[e].state = READING & !done_channel[e].valid
  ==>
  var address: address_t;
      seen: slot_t;
      w: word_t;
  begin
    address := extractor[e].address;
    seen := extractor[e].first;
    while address != extractor[e].finish do
      w := memory[address];
      if !w.valid then
        error "read of a freed or unwritten word";
      endif;
      if !at_or_before(w.slot, readable_through) then
        error "read of a word that is not yet readable";
      endif;
      assert at_or_before(extractor[e].first, w.slot) & at_or_before(w.slot, extractor[e].last)
        "word outside the slots of the request";
      assert at_or_before(seen, w.slot) "hits read out of order";
      seen := w.slot;
      address := (address + 1) % ADDRESSES;
    endwhile;
    done_channel[e].valid := true;
    done_channel[e].first := extractor[e].first;
    done_channel[e].last := extractor[e].last;
    make_idle(e);
  end;

  -- Below the critical mark the queue aborts a request on the blocked slot
  rule "extractor aborts"
    extractor[e].state = READING & holding[e] & holding_first[e] = reclaim_slot
    & free_count = 0 & !done_channel[e].valid
  ==>
  begin
    done_channel[e].valid := true;
    done_channel[e].first := extractor[e].first;
    done_channel[e].last := extractor[e].last;
    make_idle(e);
  end;
endruleset;

------------------------------------------------------------------------
-- Properties

invariant "free list and page states agree"
  forall p: page_t do
    (page_state[p] = FREE) = in_free_list(p)
  endforall;

invariant "writer owns its page"
  page_state[write_page] = WRITING & page_of(write_address) = write_page
  | writer_phase = ALLOCATING;

invariant "pinned requests are ahead of the reclaimer"
  (forall i: queue_t do
     i >= queue_level | queue[i].status != DATA
     | (at_or_before(reclaim_slot, queue[i].first) & distance(queue[i].first, reclaim_slot) < ENTRIES)
   endforall)
  & (forall e: extractor_t do
       !holding[e] | at_or_before(reclaim_slot, holding_first[e])
     endforall);

invariant "free pages hold no live word"
  forall a: address_t do
    page_state[page_of(a)] != FREE | !memory[a].valid
  endforall;

liveness "every request is eventually answered"
  queue_level = 0 & !queue_channel.valid
  & (forall e: extractor_t do
       extractor[e].state = IDLE & !holding[e] & !dispatch_channel[e].valid
     endforall);
