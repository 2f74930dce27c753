-- Messages between lanes, queues and the page allocator of one slice

-- Every agent takes one message at a time, and a message that its state does
-- not expect is an error. Queue FULL (even) is modelled with its lane,
-- scheduler and both sides of the slice. The odd queue NEIGHBOUR only asks
-- for pages and frees the pages it holds, in any order, because two full
-- queues interleave past the time limit. The ring is cut to 4 slots and a
-- page to 2 cells.

const
  PAGES: 4;
  RING: 4;
  CELLS: 2;
  QUEUES: 2;
  DEPTH: RING * CELLS;
  NOBODY: QUEUES;
  FULL: 0;
  NEIGHBOUR: 1;

type
  page_t: 0..PAGES - 1;
  slot_t: 0..RING - 1;
  offset_t: 0..CELLS - 1;
  address_t: 0..PAGES * CELLS - 1;
  queue_t: 0..QUEUES - 1;
  owner_t: 0..NOBODY;
  cells_t: 0..DEPTH;
  pages_t: 0..RING;
  credit_t: 0..DEPTH + 1;
  position_t: 0..DEPTH - 1;

  kind_t: enum {
    NONE,
    ENQ_REQ,
    ADMIT,
    DROP,
    PAGE_REQ,
    GRANT,
    NO_PAGE,
    DEQ_REQ,
    CELL,
    EMPTY,
    PAGE_FREE
  };

  -- value is a page or a cell address, undefined when unused
  message_t: record
    kind: kind_t;
    value: address_t;
  end;

  channel_t: enum {
    ENQ_REQUEST,
    ENQ_RESPONSE,
    ALLOC_REQUEST,
    ALLOC_RESPONSE,
    DEQ_REQUEST,
    DEQ_RESPONSE,
    FREE
  };

  waiting_t: enum { IDLE, WAITING };

var
  -- one-place channels per queue
  channel: array[queue_t] of array[channel_t] of message_t;

  -- ingress lanes and schedulers
  lane: array[queue_t] of waiting_t;
  scheduler: array[queue_t] of waiting_t;
  expect_cell: array[queue_t] of boolean;
  credit: array[queue_t] of credit_t;

  -- slice state per queue
  tail_waiting: array[queue_t] of boolean;
  never_enqueued: array[queue_t] of boolean;
  tail_slot: array[queue_t] of slot_t;
  tail_offset: array[queue_t] of offset_t;
  tail_page: array[queue_t] of page_t;
  never_dequeued: array[queue_t] of boolean;
  head_slot: array[queue_t] of slot_t;
  head_offset: array[queue_t] of offset_t;
  cells: array[queue_t] of cells_t;
  pages: array[queue_t] of pages_t;
  page_table: array[queue_t] of array[slot_t] of page_t;

  -- allocator
  free: array[page_t] of boolean;

  -- reference state
  owner: array[page_t] of owner_t;
  expected: array[queue_t] of array[position_t] of address_t;
  expected_count: array[queue_t] of cells_t;

function owned(q: queue_t): 0..PAGES;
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

procedure send(q: queue_t; c: channel_t; kind: kind_t; value: address_t);
begin
  assert channel[q][c].kind = NONE "message sent into a full channel";
  channel[q][c].kind := kind;
  channel[q][c].value := value;
end;

procedure send_bare(q: queue_t; c: channel_t; kind: kind_t);
begin
  assert channel[q][c].kind = NONE "message sent into a full channel";
  channel[q][c].kind := kind;
  undefine channel[q][c].value;
end;

procedure consume(q: queue_t; c: channel_t);
begin
  channel[q][c].kind := NONE;
  undefine channel[q][c].value;
end;

procedure admit(q: queue_t);
var
  address: address_t;
begin
  address := tail_page[q] * CELLS + tail_offset[q];
  assert owner[tail_page[q]] = q "cell admitted into a page the queue does not hold";
  assert expected_count[q] < DEPTH "reference FIFO overflow";
  expected[q][expected_count[q]] := address;
  expected_count[q] := expected_count[q] + 1;
  cells[q] := cells[q] + 1;
  credit[q] := credit[q] + 1;
  send(q, ENQ_RESPONSE, ADMIT, address);
end;

procedure pop_expected(q: queue_t; address: address_t);
begin
  assert expected_count[q] > 0 "cell returned with none enqueued";
  assert expected[q][0] = address "dequeue address differs from the enqueue address";
  for i: position_t do
    if i < DEPTH - 1 then
      if isundefined(expected[q][i + 1]) then
        undefine expected[q][i];
      else
        expected[q][i] := expected[q][i + 1];
      endif;
    endif;
  endfor;
  undefine expected[q][DEPTH - 1];
  expected_count[q] := expected_count[q] - 1;
end;

startstate "reset"
begin
  undefine channel;
  undefine tail_slot;
  undefine tail_offset;
  undefine tail_page;
  undefine head_slot;
  undefine head_offset;
  undefine page_table;
  undefine expected;

  for q: queue_t do
    for c: channel_t do
      channel[q][c].kind := NONE;
    endfor;
    lane[q] := IDLE;
    scheduler[q] := IDLE;
    expect_cell[q] := false;
    credit[q] := 0;
    tail_waiting[q] := false;
    never_enqueued[q] := true;
    never_dequeued[q] := true;
    cells[q] := 0;
    pages[q] := 0;
    expected_count[q] := 0;
  endfor;

  for p: page_t do
    free[p] := true;
    owner[p] := NOBODY;
  endfor;
end;

ruleset q: queue_t do

  -- ingress lane

  rule "lane sends an enqueue request"
    q = FULL
    & lane[q] = IDLE & channel[q][ENQ_REQUEST].kind = NONE
  ==>
  begin
    send_bare(q, ENQ_REQUEST, ENQ_REQ);
    lane[q] := WAITING;
  end;

  rule "lane takes a response"
    channel[q][ENQ_RESPONSE].kind != NONE
  ==>
  begin
    if lane[q] != WAITING then
      error "enqueue response with no request";
    endif;
    switch channel[q][ENQ_RESPONSE].kind
    case ADMIT, DROP:
      lane[q] := IDLE;
    else
      error "unexpected message at the ingress lane";
    endswitch;
    consume(q, ENQ_RESPONSE);
  end;

  -- enqueue side of the slice. The threshold follows the block's free
  -- total and the class codes, so it may drop any request.

  ruleset below_threshold: boolean do
  rule "slice takes an enqueue request"
    q = FULL
    & channel[q][ENQ_REQUEST].kind != NONE
    & channel[q][ENQ_RESPONSE].kind = NONE
    & channel[q][ALLOC_REQUEST].kind = NONE
  ==>
  var
    need_page: boolean;
  begin
    if channel[q][ENQ_REQUEST].kind != ENQ_REQ | tail_waiting[q] then
      error "unexpected message at the enqueue side";
    endif;
    consume(q, ENQ_REQUEST);

    need_page := never_enqueued[q] | tail_offset[q] = CELLS - 1;
    if !below_threshold | (need_page & pages[q] = RING) then
      send_bare(q, ENQ_RESPONSE, DROP);
    elsif need_page then
      send_bare(q, ALLOC_REQUEST, PAGE_REQ);
      tail_waiting[q] := true;
    else
      tail_offset[q] := tail_offset[q] + 1;
      admit(q);
    endif;
  end;
  end;

  rule "slice takes an allocator response"
    q = FULL
    & channel[q][ALLOC_RESPONSE].kind != NONE
    & channel[q][ENQ_RESPONSE].kind = NONE
  ==>
  begin
    if !tail_waiting[q] then
      error "allocator response with no page request";
    endif;
    switch channel[q][ALLOC_RESPONSE].kind
    case GRANT:
      if never_enqueued[q] then
        tail_slot[q] := 0;
      else
        tail_slot[q] := (tail_slot[q] + 1) % RING;
      endif;
      never_enqueued[q] := false;
      tail_offset[q] := 0;
      tail_page[q] := channel[q][ALLOC_RESPONSE].value;
      page_table[q][tail_slot[q]] := tail_page[q];
      pages[q] := pages[q] + 1;
      admit(q);
    case NO_PAGE:
      send_bare(q, ENQ_RESPONSE, DROP);
    else
      error "unexpected message at the enqueue side";
    endswitch;
    tail_waiting[q] := false;
    consume(q, ALLOC_RESPONSE);
  end;

  -- allocator

  rule "allocator takes a page request"
    channel[q][ALLOC_REQUEST].kind != NONE
    & channel[q][ALLOC_RESPONSE].kind = NONE
  ==>
  var
    found: boolean;
  begin
    if channel[q][ALLOC_REQUEST].kind != PAGE_REQ then
      error "unexpected message at the allocator";
    endif;
    consume(q, ALLOC_REQUEST);

    found := false;
    for p: page_t do
      if !found & free[p] then
        assert owner[p] = NOBODY "page granted while owned";
        free[p] := false;
        owner[p] := q;
        send(q, ALLOC_RESPONSE, GRANT, p);
        found := true;
      endif;
    endfor;
    if !found then
      send_bare(q, ALLOC_RESPONSE, NO_PAGE);
    endif;
  end;

  rule "allocator takes a page free"
    channel[q][FREE].kind != NONE
  ==>
  var
    page: page_t;
  begin
    if channel[q][FREE].kind != PAGE_FREE then
      error "unexpected message at the allocator";
    endif;
    page := channel[q][FREE].value;
    if free[page] | owner[page] != q then
      error "page freed by a queue that does not hold it";
    endif;
    free[page] := true;
    owner[page] := NOBODY;
    consume(q, FREE);
  end;

  -- egress scheduler

  -- The notice is counted when the cell is admitted. It reaches the
  -- scheduler after the occupancy update, so a dequeue sent on credit
  -- must find a cell.

  rule "scheduler sends a dequeue request"
    q = FULL
    & scheduler[q] = IDLE & channel[q][DEQ_REQUEST].kind = NONE
  ==>
  begin
    send_bare(q, DEQ_REQUEST, DEQ_REQ);
    expect_cell[q] := credit[q] > 0;
    scheduler[q] := WAITING;
  end;

  rule "scheduler takes a response"
    channel[q][DEQ_RESPONSE].kind != NONE
  ==>
  begin
    if scheduler[q] != WAITING then
      error "dequeue response with no request";
    endif;
    switch channel[q][DEQ_RESPONSE].kind
    case CELL:
      credit[q] := credit[q] - 1;
    case EMPTY:
      if expect_cell[q] then
        error "empty response to a queue that was announced";
      endif;
    else
      error "unexpected message at the scheduler";
    endswitch;
    scheduler[q] := IDLE;
    consume(q, DEQ_RESPONSE);
  end;

  -- dequeue side of the slice

  rule "slice takes a dequeue request"
    q = FULL
    & channel[q][DEQ_REQUEST].kind != NONE
    & channel[q][DEQ_RESPONSE].kind = NONE
    & channel[q][FREE].kind = NONE
  ==>
  var
    page: page_t;
    address: address_t;
  begin
    if channel[q][DEQ_REQUEST].kind != DEQ_REQ then
      error "unexpected message at the dequeue side";
    endif;
    consume(q, DEQ_REQUEST);

    if cells[q] = 0 then
      send_bare(q, DEQ_RESPONSE, EMPTY);
    else
      if never_dequeued[q] then
        head_slot[q] := 0;
        head_offset[q] := 0;
        never_dequeued[q] := false;
      endif;
      assert !isundefined(page_table[q][head_slot[q]]) "ring slot read before it was written";
      page := page_table[q][head_slot[q]];
      assert owner[page] = q "cell returned from a page the queue does not hold";
      address := page * CELLS + head_offset[q];
      pop_expected(q, address);
      cells[q] := cells[q] - 1;
      if head_offset[q] = CELLS - 1 then
        undefine page_table[q][head_slot[q]];
        head_slot[q] := (head_slot[q] + 1) % RING;
        head_offset[q] := 0;
        pages[q] := pages[q] - 1;
        send(q, FREE, PAGE_FREE, page);
      else
        head_offset[q] := head_offset[q] + 1;
      endif;
      send(q, DEQ_RESPONSE, CELL, address);
    endif;
  end;

end;

-- page traffic of the other queue

rule "neighbour asks for a page"
  !tail_waiting[NEIGHBOUR]
  & channel[NEIGHBOUR][ALLOC_REQUEST].kind = NONE
  & pages[NEIGHBOUR] < RING
==>
begin
  send_bare(NEIGHBOUR, ALLOC_REQUEST, PAGE_REQ);
  tail_waiting[NEIGHBOUR] := true;
end;

rule "neighbour takes an allocator response"
  channel[NEIGHBOUR][ALLOC_RESPONSE].kind != NONE
==>
begin
  if !tail_waiting[NEIGHBOUR] then
    error "allocator response with no page request";
  endif;
  switch channel[NEIGHBOUR][ALLOC_RESPONSE].kind
  case GRANT:
    pages[NEIGHBOUR] := pages[NEIGHBOUR] + 1;
  case NO_PAGE:
  else
    error "unexpected message at the neighbour";
  endswitch;
  tail_waiting[NEIGHBOUR] := false;
  consume(NEIGHBOUR, ALLOC_RESPONSE);
end;

ruleset p: page_t do
  rule "neighbour frees a page"
    owner[p] = NEIGHBOUR
    & channel[NEIGHBOUR][FREE].kind = NONE
    & !(channel[NEIGHBOUR][ALLOC_RESPONSE].kind = GRANT
        & channel[NEIGHBOUR][ALLOC_RESPONSE].value = p)
  ==>
  begin
    send(NEIGHBOUR, FREE, PAGE_FREE, p);
    pages[NEIGHBOUR] := pages[NEIGHBOUR] - 1;
  end;
end;

-- Properties

invariant "bitmap matches page ownership"
  forall p: page_t do
    free[p] = (owner[p] = NOBODY)
  end;

invariant "a queue owns its pages and the pages in flight"
  forall q: queue_t do
    pages[q] + (channel[q][FREE].kind = PAGE_FREE ? 1 : 0)
      + (channel[q][ALLOC_RESPONSE].kind = GRANT ? 1 : 0) = owned(q)
  end;

invariant "cells held match cells enqueued"
  forall q: queue_t do
    cells[q] = expected_count[q]
  end;

