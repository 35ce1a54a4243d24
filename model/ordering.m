-- Row ordering across lanes with the document store, and the query reload drain

const
  LANES: 2;
  RING: 4;
  LONGEST: 2;
  HELD_MAX: 2;
  SLOTS: 1;
  FIFO_DEPTH: 2;
  BROADCAST_DEPTH: 2;

type
  lane_t: 0 .. LANES - 1;
  ring_t: 0 .. RING - 1;
  rows_t: 0 .. LONGEST;
  beat_t: 0 .. LONGEST - 1;
  age_t: 0 .. FIFO_DEPTH + 2;
  mode_t: enum { RUN, DRAIN, LOADING };
  kind_t: enum { BEAT, NODE_WRITE, NCOLS };

  -- Age, epoch and beat index travel for checking only. The age of a document
  -- is the number of rows due out before its own, and its epoch is true while
  -- the query that it was dispatched under is the committed one. The
  -- collector stamps its own counter and committed epoch on every row.
  document_t: record
    age: age_t;
    epoch: boolean;
  end;

  message_t: record
    kind: kind_t;
    beat: beat_t;
    last: boolean;
    age: age_t;
    epoch: boolean;
  end;

  ring_row_t: record
    held: boolean;
    age: age_t;
    row: 0 .. LONGEST - 1;
  end;

  descriptor_t: record
    age: age_t;
    epoch: boolean;
    start: ring_t;
    rows: rows_t;
    complete: boolean;
  end;

  lane_state_t: record
    inbox: array [0 .. BROADCAST_DEPTH - 1] of message_t;
    inbox_count: 0 .. BROADCAST_DEPTH;
    ncols_current: boolean;

    -- document store
    ring: array [ring_t] of ring_row_t;
    write_row: ring_t;
    held: array [0 .. HELD_MAX - 1] of descriptor_t;
    held_count: 0 .. HELD_MAX;

    -- walker, on held[0]
    walking: boolean;
    cursor: rows_t;

    slot: array [0 .. SLOTS - 1] of document_t;
    slot_count: 0 .. SLOTS;

    -- Backlog counter and relay of doc_credit are one count, since both only
    -- delay the pulses.
    credit_relay: 0 .. RING;
    done_relay: 0 .. SLOTS;
    request_relay: 0 .. SLOTS;
  end;

var
  lanes: array [lane_t] of lane_state_t;

  -- dispatcher
  mode: mode_t;
  written: boolean;
  free_rows: array [lane_t] of 0 .. RING;
  docs_held: array [lane_t] of 0 .. HELD_MAX;
  rotation: lane_t;
  next_age: age_t;

  -- choice for the next document, made ahead
  choice_valid: boolean;
  choice: lane_t;

  -- document being sent
  sending: boolean;
  current: lane_t;
  beats_sent: 0 .. LONGEST;

  -- order FIFO, entry 0 is the head
  order: array [0 .. FIFO_DEPTH - 1] of lane_t;
  order_count: 0 .. FIFO_DEPTH;

  -- collector
  finished: array [lane_t] of 0 .. SLOTS;
  head_valid: boolean;
  head: lane_t;
  request_valid: boolean;
  request_lane: lane_t;
  out_valid: boolean;
  out: document_t;

-- Queues

procedure send_broadcast(l: lane_t; m: message_t);
begin
  assert lanes[l].inbox_count < BROADCAST_DEPTH "broadcast relay overrun";
  lanes[l].inbox[lanes[l].inbox_count] := m;
  lanes[l].inbox_count := lanes[l].inbox_count + 1;
end;

procedure pop_inbox(l: lane_t);
begin
  for i := 0 to BROADCAST_DEPTH - 1 do
    if i + 1 < lanes[l].inbox_count then
      lanes[l].inbox[i] := lanes[l].inbox[i + 1];
    end;
  end;
  lanes[l].inbox_count := lanes[l].inbox_count - 1;
  undefine lanes[l].inbox[lanes[l].inbox_count];
end;

procedure pop_held(l: lane_t);
begin
  for i := 0 to HELD_MAX - 1 do
    if i + 1 < lanes[l].held_count then
      lanes[l].held[i] := lanes[l].held[i + 1];
    end;
  end;
  lanes[l].held_count := lanes[l].held_count - 1;
  undefine lanes[l].held[lanes[l].held_count];
end;

procedure pop_slot(l: lane_t);
begin
  for i := 0 to SLOTS - 1 do
    if i + 1 < lanes[l].slot_count then
      lanes[l].slot[i] := lanes[l].slot[i + 1];
    end;
  end;
  lanes[l].slot_count := lanes[l].slot_count - 1;
  undefine lanes[l].slot[lanes[l].slot_count];
end;

procedure push_order(l: lane_t);
begin
  assert order_count < FIFO_DEPTH "order FIFO overflow";
  order[order_count] := l;
  order_count := order_count + 1;
end;

procedure pop_order();
begin
  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

-- Derived state

function count(b: boolean): 0 .. 1;
begin
  return b ? 1 : 0;
end;

function lane_idle(l: lane_t): boolean;
begin
  return lanes[l].held_count = 0 & lanes[l].slot_count = 0;
end;

function documents_in_inbox(l: lane_t): 0 .. BROADCAST_DEPTH;
var n: 0 .. BROADCAST_DEPTH;
begin
  n := 0;
  for i := 0 to BROADCAST_DEPTH - 1 do
    if i < lanes[l].inbox_count & lanes[l].inbox[i].kind = BEAT & lanes[l].inbox[i].beat = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function rows_in_inbox(l: lane_t): 0 .. BROADCAST_DEPTH;
var n: 0 .. BROADCAST_DEPTH;
begin
  n := 0;
  for i := 0 to BROADCAST_DEPTH - 1 do
    if i < lanes[l].inbox_count & lanes[l].inbox[i].kind = BEAT then
      n := n + 1;
    end;
  end;
  return n;
end;

function rows_held(l: lane_t): 0 .. RING;
var n: 0 .. RING;
begin
  n := 0;
  for r: ring_t do
    if lanes[l].ring[r].held then
      n := n + 1;
    end;
  end;
  return n;
end;

function outstanding(): age_t;
begin
  return next_age;
end;

function documents_in_lanes(): 0 .. LANES * (BROADCAST_DEPTH + HELD_MAX + SLOTS + 1);
var n: 0 .. LANES * (BROADCAST_DEPTH + HELD_MAX + SLOTS + 1);
begin
  n := 0;
  for l: lane_t do
    n := n + lanes[l].held_count + lanes[l].slot_count + documents_in_inbox(l);
  end;
  return n;
end;

-- Rows reserved by the document being sent and not yet taken by its beats
function reserved(l: lane_t): 0 .. LONGEST;
begin
  if sending & current = l then
    return LONGEST - beats_sent;
  end;
  return 0;
end;

function eligible(l: lane_t): boolean;
begin
  return docs_held[l] < HELD_MAX & free_rows[l] >= LONGEST;
end;

-- Fewest queued rows among the eligible lanes, ties to the first in rotation
function next_lane(): lane_t;
var best: lane_t;
var found: boolean;
var l: lane_t;
begin
  found := false;
  for k := 0 to LANES - 1 do
    l := (rotation + k) % LANES;
    if eligible(l) then
      if !found then
        best := l;
        found := true;
      elsif free_rows[l] > free_rows[best] then
        best := l;
      end;
    end;
  end;
  assert found "no lane can take a document";
  return best;
end;

-- Reset

startstate "reset"
begin
  for l: lane_t do
    undefine lanes[l];
    lanes[l].inbox_count := 0;
    lanes[l].ncols_current := true;
    for r: ring_t do
      lanes[l].ring[r].held := false;
    end;
    lanes[l].write_row := 0;
    lanes[l].held_count := 0;
    lanes[l].walking := false;
    lanes[l].slot_count := 0;
    lanes[l].credit_relay := 0;
    lanes[l].done_relay := 0;
    lanes[l].request_relay := 0;
    free_rows[l] := RING;
    docs_held[l] := 0;
    finished[l] := 0;
  end;
  mode := RUN;
  written := false;
  rotation := 0;
  next_age := 0;
  choice_valid := false;
  undefine choice;
  sending := false;
  undefine current;
  beats_sent := 0;
  undefine order;
  order_count := 0;
  head_valid := false;
  undefine head;
  request_valid := false;
  undefine request_lane;
  out_valid := false;
  undefine out;
end;

-- Dispatcher

procedure note_choice(c: lane_t);
begin
  cover "choice by queued rows against rotation" c != rotation & eligible(rotation);
  cover "tie broken by rotation"
    exists l: lane_t do l != c & eligible(l) & free_rows[l] = free_rows[c] endexists;
  cover "choice of the lane being written" sending & c = current;
end;

-- Lane for a first beat. Without a choice made ahead (the input was idle) it
-- is chosen in the same step.
function first_lane(): lane_t;
begin
  return choice_valid ? choice : next_lane();
end;

-- The choice for the next document is made while the current one is sent,
-- from the counters of that moment. The current document's rows are already
-- reserved, so the counters only get better until the choice is used.
rule "choose lane for the next document"
  sending
  & !choice_valid
  & exists l: lane_t do eligible(l) endexists
==>
begin
  choice := next_lane();
  note_choice(choice);
  choice_valid := true;
end;

-- A first beat reserves the rows of the longest document, and the rows that
-- the document did not take come back with its last beat. docs_held and the
-- FIFO count the document with its first beat.
ruleset last: boolean do
  rule "first beat"
    mode = RUN
    & !sending
    & (choice_valid | exists l: lane_t do eligible(l) endexists)
    & order_count < FIFO_DEPTH
    & lanes[first_lane()].inbox_count < BROADCAST_DEPTH
  ==>
  var m: message_t;
  begin
    if !choice_valid then
      choice := next_lane();
      note_choice(choice);
    end;
    m.kind := BEAT;
    m.beat := 0;
    m.last := last;
    m.age := next_age;
    m.epoch := true;
    send_broadcast(choice, m);
    assert docs_held[choice] < HELD_MAX "document beyond the lane's descriptors";
    docs_held[choice] := docs_held[choice] + 1;
    push_order(choice);
    assert free_rows[choice] >= LONGEST "document started without the rows of the longest";
    free_rows[choice] := free_rows[choice] - LONGEST;
    if last then
      free_rows[choice] := free_rows[choice] + (LONGEST - 1);
    end;
    assert next_age < FIFO_DEPTH + 2 "more documents in flight than the FIFO allows";
    next_age := next_age + 1;
    rotation := (choice + 1) % LANES;
    current := choice;
    sending := !last;
    beats_sent := last ? 0 : 1;
    choice_valid := false;
    undefine choice;
    if last then
      undefine current;
    end;
  end;
endruleset;

ruleset last: boolean do
  rule "next beat"
    sending
    & (last | beats_sent + 1 < LONGEST)
    & lanes[current].inbox_count < BROADCAST_DEPTH
  ==>
  var m: message_t;
  begin
    m.kind := BEAT;
    m.beat := beats_sent;
    m.last := last;
    undefine m.age;
    undefine m.epoch;
    send_broadcast(current, m);
    if last then
      assert free_rows[current] + reserved(current) - 1 <= RING "refund beyond the ring";
      free_rows[current] := free_rows[current] + reserved(current) - 1;
      sending := false;
      beats_sent := 0;
      undefine current;
    else
      beats_sent := beats_sent + 1;
    end;
  end;
endruleset;

ruleset l: lane_t do

  rule "dispatcher takes doc_credit"
    lanes[l].credit_relay > 0
  ==>
  begin
    lanes[l].credit_relay := lanes[l].credit_relay - 1;
    assert free_rows[l] < RING "credit beyond the ring";
    free_rows[l] := free_rows[l] + 1;
  end;

  rule "dispatcher takes row_done"
    lanes[l].done_relay > 0
  ==>
  begin
    lanes[l].done_relay := lanes[l].done_relay - 1;
    assert docs_held[l] > 0 "row_done with no document held";
    docs_held[l] := docs_held[l] - 1;
    assert finished[l] < SLOTS "finished-row count beyond the lane's slots";
    finished[l] := finished[l] + 1;
  end;

endruleset;

-- Lane

procedure free_row(l: lane_t; k: rows_t);
var r: ring_t;
begin
  r := (lanes[l].held[0].start + k) % RING;
  assert lanes[l].ring[r].held
    & lanes[l].ring[r].age = lanes[l].held[0].age
    & lanes[l].ring[r].row = k
    "walker leaves a row that is not its document's";
  lanes[l].ring[r].held := false;
  undefine lanes[l].ring[r].age;
  undefine lanes[l].ring[r].row;
  assert lanes[l].credit_relay < RING "credit relay overrun";
  lanes[l].credit_relay := lanes[l].credit_relay + 1;
end;

-- The window holds the cursor's row and the next. Rows at or past the document's
-- row count are stale and not checked.
procedure check_window(l: lane_t);
var r: ring_t;
begin
  for k := 0 to LONGEST - 1 do
    if k >= lanes[l].cursor & k <= lanes[l].cursor + 1 & k < lanes[l].held[0].rows then
      r := (lanes[l].held[0].start + k) % RING;
      assert lanes[l].ring[r].held
        & lanes[l].ring[r].age = lanes[l].held[0].age
        & lanes[l].ring[r].row = k
        "window reads a row that is not its document's";
    end;
  end;
end;

ruleset l: lane_t do

  rule "lane takes broadcast"
    lanes[l].inbox_count > 0
  ==>
  var m: message_t;
  var n: 0 .. HELD_MAX;
  var r: ring_t;
  begin
    m := lanes[l].inbox[0];
    pop_inbox(l);
    switch m.kind
    case BEAT:
      if m.beat = 0 then
        -- An empty ring is turned so that the document starts at row 0. That
        -- is a rotation of the ring, which changes no outcome, and it keeps
        -- the state count down.
        if rows_held(l) = 0 then
          lanes[l].write_row := 0;
        end;
        assert lanes[l].held_count < HELD_MAX "document beyond the lane's descriptors";
        assert lanes[l].ncols_current "document decoded under a stale column count";
        n := lanes[l].held_count;
        lanes[l].held[n].age := m.age;
        lanes[l].held[n].epoch := m.epoch;
        lanes[l].held[n].start := lanes[l].write_row;
        lanes[l].held[n].rows := 0;
        lanes[l].held[n].complete := false;
        lanes[l].held_count := n + 1;
      end;
      n := lanes[l].held_count - 1;
      assert !lanes[l].held[n].complete "beat after the last beat";
      assert m.beat = lanes[l].held[n].rows "beat counted differently by lane and dispatcher";
      r := lanes[l].write_row;
      assert !lanes[l].ring[r].held "ring row overwritten before it was walked";
      lanes[l].ring[r].held := true;
      lanes[l].ring[r].age := lanes[l].held[n].age;
      lanes[l].ring[r].row := lanes[l].held[n].rows;
      cover "document wraps the ring" lanes[l].held[n].rows > 0 & r = 0;
      lanes[l].write_row := (r + 1) % RING;
      lanes[l].held[n].rows := lanes[l].held[n].rows + 1;
      lanes[l].held[n].complete := m.last;
    case NODE_WRITE:
      assert lanes[l].held_count = 0 "trie written while the lane holds a document";
    case NCOLS:
      assert lane_idle(l) "column count changed while the lane holds a document or row";
      lanes[l].ncols_current := true;
    endswitch;
  end;

  rule "walker starts a document"
    !lanes[l].walking
    & lanes[l].held_count > 0
    & lanes[l].held[0].complete
    & lanes[l].slot_count < SLOTS
  ==>
  begin
    lanes[l].walking := true;
    lanes[l].cursor := 0;
    check_window(l);
  end;

  -- The cursor moves on by one row or more, freeing the rows it leaves.
  ruleset step: 1 .. LONGEST do
    rule "walker moves on"
      lanes[l].walking
      & lanes[l].cursor + step <= lanes[l].held[0].rows
    ==>
    begin
      for k := 0 to LONGEST - 1 do
        if k >= lanes[l].cursor & k < lanes[l].cursor + step then
          free_row(l, k);
        end;
      end;
      cover "credit returned in the middle of a document" lanes[l].cursor + step < lanes[l].held[0].rows;
      lanes[l].cursor := lanes[l].cursor + step;
      check_window(l);
    end;
  endruleset;

  -- The walk may end at any row (a malformed document stops early). Rows not
  -- yet freed are freed with the finished row.
  rule "walker finishes a document"
    lanes[l].walking
  ==>
  begin
    cover "row finished ahead of an older document"
      exists m: lane_t do
        m != l & lanes[m].held_count > 0 & lanes[m].held[0].age < lanes[l].held[0].age
      endexists;
    for k := 0 to LONGEST - 1 do
      if k >= lanes[l].cursor & k < lanes[l].held[0].rows then
        free_row(l, k);
      end;
    end;
    lanes[l].slot[lanes[l].slot_count].age := lanes[l].held[0].age;
    lanes[l].slot[lanes[l].slot_count].epoch := lanes[l].held[0].epoch;
    lanes[l].slot_count := lanes[l].slot_count + 1;
    pop_held(l);
    lanes[l].walking := false;
    undefine lanes[l].cursor;
    assert lanes[l].done_relay < SLOTS "row_done relay overrun";
    lanes[l].done_relay := lanes[l].done_relay + 1;
  end;

  rule "lane takes row_req"
    lanes[l].request_relay > 0
  ==>
  begin
    lanes[l].request_relay := lanes[l].request_relay - 1;
    assert lanes[l].slot_count > 0 "row_req to a lane with no finished row";
    assert request_valid & request_lane = l "row sent that was not requested";
    assert !out_valid "row arrived with the output buffer full";
    out := lanes[l].slot[0];
    out_valid := true;
    request_valid := false;
    undefine request_lane;
    pop_slot(l);
  end;

endruleset;

-- Every document still in flight moves one row closer to the output. A
-- document of age 0 here would be a repeat of the row that just left.
procedure age_one(var a: age_t);
begin
  assert a > 0 "row repeated";
  a := a - 1;
end;

procedure age_documents();
begin
  for l: lane_t do
    for i := 0 to BROADCAST_DEPTH - 1 do
      if i < lanes[l].inbox_count & lanes[l].inbox[i].kind = BEAT & lanes[l].inbox[i].beat = 0 then
        age_one(lanes[l].inbox[i].age);
      end;
    end;
    for i := 0 to HELD_MAX - 1 do
      if i < lanes[l].held_count then
        age_one(lanes[l].held[i].age);
      end;
    end;
    for r: ring_t do
      if lanes[l].ring[r].held then
        age_one(lanes[l].ring[r].age);
      end;
    end;
    for i := 0 to SLOTS - 1 do
      if i < lanes[l].slot_count then
        age_one(lanes[l].slot[i].age);
      end;
    end;
  end;
  next_age := next_age - 1;
end;

-- Collector

rule "collector pops order FIFO"
  !head_valid
  & order_count > 0
==>
begin
  head := order[0];
  head_valid := true;
  pop_order();
end;

-- A row_req goes out only when the whole row can be taken, because lane
-- transfers are never stalled.
rule "collector sends row_req"
  head_valid
  & finished[head] > 0
  & !request_valid
  & !out_valid
==>
begin
  finished[head] := finished[head] - 1;
  assert lanes[head].request_relay < SLOTS "row_req relay overrun";
  lanes[head].request_relay := lanes[head].request_relay + 1;
  request_valid := true;
  request_lane := head;
  head_valid := false;
  undefine head;
end;

-- The output stream may stall for any time, so this rule need not fire.
rule "row leaves the cluster"
  out_valid
==>
begin
  assert out.age = 0 "row out of document order or lost";
  assert out.epoch "row stamped with the wrong epoch";
  out_valid := false;
  undefine out;
  age_documents();
end;

-- Query reload

rule "QUERY_CMD.begin"
  mode = RUN
==>
begin
  cover "begin with documents in flight" outstanding() > 0;
  mode := DRAIN;
end;

rule "drain complete"
  mode = DRAIN
  & order_count = 0
  & !head_valid
  & !request_valid
  & !out_valid
==>
begin
  assert outstanding() = 0 & !sending "drain complete with a document in flight";
  assert forall l: lane_t do lane_idle(l) endforall "drain complete with a lane not idle";
  mode := LOADING;
end;

-- A commit makes every document still in flight one of the old query, and
-- every lane's column count stale until the new one arrives.
procedure new_epoch();
begin
  for l: lane_t do
    lanes[l].ncols_current := false;
    for i := 0 to BROADCAST_DEPTH - 1 do
      if i < lanes[l].inbox_count & lanes[l].inbox[i].kind = BEAT & lanes[l].inbox[i].beat = 0 then
        lanes[l].inbox[i].epoch := false;
      end;
    end;
    for i := 0 to HELD_MAX - 1 do
      if i < lanes[l].held_count then
        lanes[l].held[i].epoch := false;
      end;
    end;
    for i := 0 to SLOTS - 1 do
      if i < lanes[l].slot_count then
        lanes[l].slot[i].epoch := false;
      end;
    end;
  end;
  if out_valid then
    out.epoch := false;
  end;
end;

-- One write stands for the whole load, since every node write takes the same
-- relay and meets the same lane state.
rule "QUERY_CMD.write"
  mode = LOADING
  & !written
  & forall l: lane_t do lanes[l].inbox_count < BROADCAST_DEPTH endforall
==>
var m: message_t;
begin
  written := true;
  m.kind := NODE_WRITE;
  undefine m.beat;
  undefine m.last;
  undefine m.age;
  undefine m.epoch;
  for l: lane_t do
    send_broadcast(l, m);
  end;
end;

-- cfg_ncols travels in the broadcast relay, so no document can overtake it.
rule "QUERY_CMD.commit"
  mode = LOADING
  & forall l: lane_t do lanes[l].inbox_count < BROADCAST_DEPTH endforall
==>
var m: message_t;
begin
  written := false;
  new_epoch();
  m.kind := NCOLS;
  undefine m.beat;
  undefine m.last;
  undefine m.age;
  undefine m.epoch;
  for l: lane_t do
    send_broadcast(l, m);
  end;
  mode := RUN;
end;

-- Checks

invariant "order FIFO holds every document not yet collected"
  outstanding() = order_count + count(head_valid) + count(request_valid) + count(out_valid);

invariant "every document in flight is in one place"
  outstanding() = documents_in_lanes() + count(out_valid);

invariant "rows balance"
  forall l: lane_t do
    free_rows[l] + reserved(l) + rows_in_inbox(l) + rows_held(l) + lanes[l].credit_relay = RING
  endforall;

invariant "documents held balance"
  forall l: lane_t do
    docs_held[l] = documents_in_inbox(l) + lanes[l].held_count + lanes[l].done_relay
  endforall;

invariant "finished-row counts balance"
  forall l: lane_t do
    lanes[l].slot_count = finished[l] + lanes[l].done_relay + lanes[l].request_relay
  endforall;

invariant "walker holds a row slot"
  forall l: lane_t do
    lanes[l].slot_count + count(lanes[l].walking) <= SLOTS
  endforall;

-- Collisions that the run must reach

cover "order FIFO full while a lane can take a document"
  mode = RUN & order_count = FIFO_DEPTH & exists l: lane_t do eligible(l) endexists;

cover "most documents in flight"
  outstanding() = FIFO_DEPTH + 2;

cover "walker stopped with no free row slot"
  exists l: lane_t do
    !lanes[l].walking & lanes[l].held_count > 0 & lanes[l].held[0].complete & lanes[l].slot_count = SLOTS
  endexists;

cover "lane refused for documents held with rows to spare"
  exists l: lane_t do docs_held[l] = HELD_MAX & free_rows[l] >= LONGEST endexists;

cover "lane refused for rows with a descriptor to spare"
  exists l: lane_t do docs_held[l] < HELD_MAX & free_rows[l] < LONGEST endexists;

cover "ring full"
  exists l: lane_t do rows_held(l) = RING endexists;

cover "credit in flight to a lane that cannot take a document"
  exists l: lane_t do free_rows[l] < LONGEST & lanes[l].credit_relay > 0 endexists;

cover "document behind the new column count in one relay"
  exists l: lane_t do
    lanes[l].inbox_count > 1 & lanes[l].inbox[0].kind = NCOLS & lanes[l].inbox[1].kind = BEAT
  endexists;
