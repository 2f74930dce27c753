-- Slice enqueue and dequeue pipelines, one rule per clock cycle

-- Queue FULL is modelled stage by stage on its own lane. The queue on the
-- other lane is kept only as the pages it holds, asks for and frees, because
-- its pipeline is the same logic and modelling both in full ran past the time
-- limit. Key OTHER stands for the rest of a parity's queues, whose operations
-- only take cache entries and so push queue FULL onto the bank read path.
-- The ring is cut to 4 slots and a page to 2 cells. Other-queue traffic on
-- both sides at once runs past the time limit, so one run takes it on the
-- enqueue side and a second run, with the two switches below swapped, on the
-- dequeue side.

const
  PAGES: 4;
  RING: 4;
  CELLS: 2;
  CACHE: 4;
  DEPTH: RING * CELLS;
  FULL: 1;
  NEIGHBOUR: 1 - FULL;
  OTHER: 2;
  NOBODY: 3;
  OTHER_ENQUEUES: true;
  OTHER_DEQUEUES: false;

type
  page_t: 0..PAGES - 1;
  choice_t: 0..PAGES;
  slot_t: 0..RING - 1;
  offset_t: 0..CELLS - 1;
  address_t: 0..PAGES * CELLS - 1;
  lane_t: 0..1;
  key_t: 0..OTHER;
  owner_t: 0..NOBODY;
  cells_t: 0..DEPTH;
  pages_t: 0..RING;
  entry_t: 0..CACHE - 1;
  position_t: 0..DEPTH - 1;

  tail_word_t: record
    slot: slot_t;
    offset: offset_t;
    page: page_t;
  end;

  head_word_t: record
    slot: slot_t;
    offset: offset_t;
  end;

  tail_entry_t: record
    valid: boolean;
    queue: key_t;
    word: tail_word_t;
  end;

  head_entry_t: record
    valid: boolean;
    queue: key_t;
    word: head_word_t;
  end;

  slot_entry_t: record
    valid: boolean;
    slot: slot_t;
    page: page_t;
  end;

  enq_e1_t: record
    valid: boolean;
    queue: key_t;
    bank: tail_word_t;
  end;

  enq_e2_t: record
    valid: boolean;
    word: tail_word_t;
    opened: boolean;
  end;

  deq_d1_t: record
    valid: boolean;
    queue: key_t;
    bank: head_word_t;
  end;

  deq_d2_t: record
    valid: boolean;
    slot: slot_t;
    offset: offset_t;
    next: head_word_t;
    bank_page: page_t;
  end;

var
  -- occupancy and bitmap flops
  cells: cells_t;
  pages: pages_t;
  never_enqueued: boolean;
  never_dequeued: boolean;
  free: array[page_t] of boolean;

  -- banks, never initialised
  tail_bank: tail_word_t;
  head_bank: head_word_t;
  page_table: array[slot_t] of page_t;

  -- write-through caches of the lane
  tail_cache: array[entry_t] of tail_entry_t;
  head_cache: array[entry_t] of head_entry_t;
  slot_cache: array[entry_t] of slot_entry_t;

  -- pipeline registers
  enq_e1: enq_e1_t;
  enq_e2: enq_e2_t;
  deq_d1: deq_d1_t;
  deq_d2: deq_d2_t;

  -- reference state
  owner: array[page_t] of owner_t;
  expected: array[position_t] of address_t;
  expected_count: cells_t;

function owned(q: owner_t): 0..PAGES;
var
  count: 0..PAGES;
begin
  count := 0;
  for p: page_t do
    if owner[p] = q then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- PAGES stands for no page
function lowest_free(skip: choice_t): choice_t;
begin
  for p: page_t do
    if free[p] & p != skip then
      return p;
    endif;
  endfor;
  return PAGES;
end;

procedure push_expected(address: address_t);
begin
  assert expected_count < DEPTH "reference FIFO overflow";
  expected[expected_count] := address;
  expected_count := expected_count + 1;
end;

procedure pop_expected(address: address_t);
begin
  assert expected_count > 0 "dequeue with no cell enqueued";
  assert expected[0] = address "dequeue address differs from the enqueue address";
  for i: position_t do
    if i < DEPTH - 1 then
      if isundefined(expected[i + 1]) then
        undefine expected[i];
      else
        expected[i] := expected[i + 1];
      endif;
    endif;
  endfor;
  undefine expected[DEPTH - 1];
  expected_count := expected_count - 1;
end;

-- A correct lookup stops at the newest entry of queue FULL, so the entries
-- older than that one are never read. They keep their valid bit and lose
-- their contents, which keeps the state count down and makes a read of one
-- an error.

procedure load_tail_cache(key: key_t; word: tail_word_t);
var
  shadowed: boolean;
begin
  for i: entry_t do
    if i < CACHE - 1 then
      tail_cache[CACHE - 1 - i] := tail_cache[CACHE - 2 - i];
    endif;
  endfor;
  tail_cache[0].valid := true;
  tail_cache[0].queue := key;
  tail_cache[0].word := word;

  shadowed := false;
  for i: entry_t do
    if shadowed then
      undefine tail_cache[i].queue;
      undefine tail_cache[i].word;
    elsif tail_cache[i].valid & tail_cache[i].queue = FULL then
      shadowed := true;
    endif;
  endfor;
end;

procedure load_head_cache(key: key_t; word: head_word_t);
var
  shadowed: boolean;
begin
  for i: entry_t do
    if i < CACHE - 1 then
      head_cache[CACHE - 1 - i] := head_cache[CACHE - 2 - i];
    endif;
  endfor;
  head_cache[0].valid := true;
  head_cache[0].queue := key;
  head_cache[0].word := word;

  shadowed := false;
  for i: entry_t do
    if shadowed then
      undefine head_cache[i].queue;
      undefine head_cache[i].word;
    elsif head_cache[i].valid & head_cache[i].queue = FULL then
      shadowed := true;
    endif;
  endfor;
end;

-- Ring-slot entries age out after four cycles whether or not a slot is written.
procedure age_slot_cache();
begin
  for i: entry_t do
    if i < CACHE - 1 then
      slot_cache[CACHE - 1 - i] := slot_cache[CACHE - 2 - i];
    endif;
  endfor;
  slot_cache[0].valid := false;
  undefine slot_cache[0].slot;
  undefine slot_cache[0].page;
end;

startstate "reset"
begin
  undefine tail_bank;
  undefine head_bank;
  undefine page_table;
  undefine expected;
  undefine tail_cache;
  undefine head_cache;
  undefine slot_cache;
  undefine enq_e1;
  undefine enq_e2;
  undefine deq_d1;
  undefine deq_d2;

  cells := 0;
  pages := 0;
  never_enqueued := true;
  never_dequeued := true;
  expected_count := 0;
  enq_e1.valid := false;
  enq_e2.valid := false;
  deq_d1.valid := false;
  deq_d2.valid := false;
  for i: entry_t do
    tail_cache[i].valid := false;
    head_cache[i].valid := false;
    slot_cache[i].valid := false;
  endfor;

  for p: page_t do
    free[p] := true;
    owner[p] := NOBODY;
  endfor;
end;

-- Inputs of one cycle. On lane FULL an enqueue and a dequeue can each be
-- absent, for queue FULL, or for another queue of that parity. The other
-- lane can ask for a page in E1 and free one of its pages in D2. An enqueue
-- dropped by its threshold changes no state and asks for no page, so it
-- looks like an idle lane here.

ruleset enq_in: 0..2; deq_in: 0..2; neighbour_request: boolean; neighbour_free: choice_t do
rule "cycle"
  (enq_in != 2 | OTHER_ENQUEUES)
  & (deq_in != 2 | OTHER_DEQUEUES)
  & (neighbour_free = PAGES | owner[neighbour_free] = NEIGHBOUR)
  & (!neighbour_request | owned(NEIGHBOUR) < RING)
==>
var
  own_enqueue: boolean;
  own_dequeue: boolean;
  tail_word: tail_word_t;
  tail_next: tail_word_t;
  need_page: boolean;
  request: array[lane_t] of boolean;
  grant: array[lane_t] of choice_t;
  admitted: boolean;
  opened: boolean;
  head_word: head_word_t;
  head_next: head_word_t;
  dequeued: boolean;
  page_done: boolean;
  freed: choice_t;
  page: page_t;
  hit: boolean;
  lowest: choice_t;
  second: choice_t;
  next_e1: enq_e1_t;
  next_d1: deq_d1_t;
  next_d2: deq_d2_t;
  unknown_tail: tail_word_t;
  unknown_head: head_word_t;
begin
  undefine tail_word;
  undefine tail_next;
  undefine head_word;
  undefine head_next;
  undefine next_e1;
  undefine next_d1;
  undefine next_d2;
  undefine unknown_tail;
  undefine unknown_head;

  -- E1: tail state from flag, cache or bank
  own_enqueue := enq_e1.valid & enq_e1.queue = FULL;
  need_page := false;
  if own_enqueue then
    if never_enqueued then
      need_page := true;
    else
      hit := false;
      for i: entry_t do
        if !hit & tail_cache[i].valid & tail_cache[i].queue = FULL then
          tail_word := tail_cache[i].word;
          hit := true;
        endif;
      endfor;
      if !hit then
        assert !isundefined(enq_e1.bank.page) "tail state read from an unwritten bank word";
        tail_word := enq_e1.bank;
      endif;
      need_page := tail_word.offset = CELLS - 1;
    endif;
  endif;

  -- E1: allocator, even lane first
  request[FULL] := own_enqueue & need_page & pages < RING;
  request[NEIGHBOUR] := neighbour_request;
  lowest := lowest_free(PAGES);
  second := PAGES;
  if lowest != PAGES then
    second := lowest_free(lowest);
  endif;
  grant[0] := PAGES;
  grant[1] := PAGES;
  if request[0] then
    grant[0] := lowest;
  endif;
  if request[1] then
    if request[0] then
      grant[1] := second;
    else
      grant[1] := lowest;
    endif;
  endif;
  for lane: lane_t do
    if grant[lane] != PAGES then
      assert free[grant[lane]] & owner[grant[lane]] = NOBODY "page granted while owned";
      owner[grant[lane]] := lane;
    endif;
  endfor;

  -- E1: admission and next tail state
  opened := grant[FULL] != PAGES;
  admitted := own_enqueue & (!need_page | opened);
  if opened then
    if never_enqueued then
      tail_next.slot := 0;
    else
      tail_next.slot := (tail_word.slot + 1) % RING;
    endif;
    tail_next.offset := 0;
    tail_next.page := grant[FULL];
  elsif admitted then
    tail_next.slot := tail_word.slot;
    tail_next.offset := tail_word.offset + 1;
    tail_next.page := tail_word.page;
    assert owner[tail_next.page] = FULL "enqueue into a page the queue does not own";
  endif;
  if admitted then
    push_expected(tail_next.page * CELLS + tail_next.offset);
  endif;

  -- D1: empty check and next head state
  own_dequeue := deq_d1.valid & deq_d1.queue = FULL;
  dequeued := own_dequeue & cells > 0;
  page_done := false;
  next_d2.valid := dequeued;
  if dequeued then
    if never_dequeued then
      head_word.slot := 0;
      head_word.offset := 0;
    else
      hit := false;
      for i: entry_t do
        if !hit & head_cache[i].valid & head_cache[i].queue = FULL then
          head_word := head_cache[i].word;
          hit := true;
        endif;
      endfor;
      if !hit then
        assert !isundefined(deq_d1.bank.slot) "head state read from an unwritten bank word";
        head_word := deq_d1.bank;
      endif;
    endif;
    page_done := head_word.offset = CELLS - 1;
    if page_done then
      head_next.slot := (head_word.slot + 1) % RING;
      head_next.offset := 0;
    else
      head_next.slot := head_word.slot;
      head_next.offset := head_word.offset + 1;
    endif;
    next_d2.slot := head_word.slot;
    next_d2.offset := head_word.offset;
    next_d2.next := head_next;
    if !isundefined(page_table[head_word.slot]) then
      next_d2.bank_page := page_table[head_word.slot];
    endif;
  endif;

  -- D2: page from ring-slot cache or bank, address check, page free
  freed := PAGES;
  if deq_d2.valid then
    hit := false;
    for i: entry_t do
      if !hit & slot_cache[i].valid & slot_cache[i].slot = deq_d2.slot then
        page := slot_cache[i].page;
        hit := true;
      endif;
    endfor;
    if !hit then
      assert !isundefined(deq_d2.bank_page) "page read from an unwritten or freed ring slot";
      page := deq_d2.bank_page;
    endif;
    assert owner[page] = FULL "dequeue from a page the queue does not own";
    pop_expected(page * CELLS + deq_d2.offset);
    if deq_d2.offset = CELLS - 1 then
      freed := page;
    endif;
  endif;

  -- D2 of the other lane
  if neighbour_free != PAGES then
    assert owner[neighbour_free] = NEIGHBOUR "neighbour frees a page it does not own";
  endif;

  -- E0 and D0 bank reads see the banks before this cycle's writes
  next_e1.valid := enq_in != 0;
  if enq_in = 1 then
    next_e1.queue := FULL;
    next_e1.bank := tail_bank;
  elsif enq_in = 2 then
    next_e1.queue := OTHER;
  endif;
  next_d1.valid := deq_in != 0;
  if deq_in = 1 then
    next_d1.queue := FULL;
    next_d1.bank := head_bank;
  elsif deq_in = 2 then
    next_d1.queue := OTHER;
  endif;

  -- end of cycle: bank writes from E2 and D2
  age_slot_cache();
  if freed != PAGES then
    undefine page_table[deq_d2.slot];
  endif;
  if deq_d2.valid then
    head_bank := deq_d2.next;
  endif;
  if enq_e2.valid then
    tail_bank := enq_e2.word;
    if enq_e2.opened then
      page_table[enq_e2.word.slot] := enq_e2.word.page;
      slot_cache[0].valid := true;
      slot_cache[0].slot := enq_e2.word.slot;
      slot_cache[0].page := enq_e2.word.page;
    endif;
  endif;

  -- end of cycle: occupancy and caches
  if admitted then
    never_enqueued := false;
    cells := cells + 1;
    load_tail_cache(FULL, tail_next);
  elsif enq_e1.valid & enq_e1.queue = OTHER then
    load_tail_cache(OTHER, unknown_tail);
  endif;
  if opened then
    pages := pages + 1;
  endif;
  if dequeued then
    never_dequeued := false;
    cells := cells - 1;
    load_head_cache(FULL, head_next);
  elsif deq_d1.valid & deq_d1.queue = OTHER then
    load_head_cache(OTHER, unknown_head);
  endif;
  if page_done then
    pages := pages - 1;
  endif;

  -- end of cycle: bitmap, grants clear and frees set
  for lane: lane_t do
    if grant[lane] != PAGES then
      free[grant[lane]] := false;
    endif;
  endfor;
  if freed != PAGES then
    assert !free[freed] "page freed twice";
    free[freed] := true;
    owner[freed] := NOBODY;
  endif;
  if neighbour_free != PAGES then
    free[neighbour_free] := true;
    owner[neighbour_free] := NOBODY;
  endif;

  -- end of cycle: pipeline registers
  enq_e2.valid := admitted;
  if admitted then
    enq_e2.word := tail_next;
    enq_e2.opened := opened;
  else
    undefine enq_e2.word;
    undefine enq_e2.opened;
  endif;
  enq_e1 := next_e1;
  deq_d1 := next_d1;
  deq_d2 := next_d2;
end;
end;

-- Properties

invariant "bitmap matches page ownership"
  forall p: page_t do
    free[p] = (owner[p] = NOBODY)
  end;

invariant "pages held match pages owned"
  pages + (deq_d2.valid & deq_d2.offset = CELLS - 1 ? 1 : 0) = owned(FULL);

invariant "cells held match cells enqueued"
  cells + (deq_d2.valid ? 1 : 0) = expected_count;
