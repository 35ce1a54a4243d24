-- Row ordering across lanes, with the query reload drain

const
  LANES: 2;
  BANKS: 2;
  SLOTS: 2;
  FIFO_DEPTH: 3;
  SEQ_RANGE: 8;
  RELOADS: 2;
  INBOX_DEPTH: BANKS + 2 * RELOADS;

type
  lane_t: 0 .. LANES - 1;
  seq_t: 0 .. SEQ_RANGE - 1;
  epoch_t: 0 .. RELOADS;
  mode_t: enum { RUN, DRAIN, LOADING };
  kind_t: enum { DOCUMENT, NODE_WRITE, NCOLS };

  -- The sequence and epoch of a document are carried for checking only. The
  -- collector stamps its own counter and committed epoch on every row.
  document_t: record
    seq: seq_t;
    epoch: epoch_t;
  end;

  -- Broadcast beat. A document is one message, a node write carries no data,
  -- and NCOLS carries the epoch of the commit that set the column count.
  message_t: record
    kind: kind_t;
    seq: seq_t;
    epoch: epoch_t;
  end;

  lane_state_t: record
    inbox: array [0 .. INBOX_DEPTH - 1] of message_t;
    inbox_count: 0 .. INBOX_DEPTH;
    bank: array [0 .. BANKS - 1] of document_t;
    bank_count: 0 .. BANKS;
    slot: array [0 .. SLOTS - 1] of document_t;
    slot_count: 0 .. SLOTS;
    ncols_epoch: epoch_t;

    -- relays between lane and hub; pulses carry no data, so a count suffices
    credit_relay: 0 .. BANKS;
    done_relay: 0 .. SLOTS;
    request_relay: 0 .. SLOTS;
    row_relay: document_t;
    row_relay_valid: boolean;
  end;

var
  lanes: array [lane_t] of lane_state_t;

  -- dispatcher
  mode: mode_t;
  epoch: epoch_t;
  written: boolean;
  credit: array [lane_t] of 0 .. BANKS;
  rotation: lane_t;
  next_seq: seq_t;
  idle_seen: array [lane_t] of boolean;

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
  sent: seq_t;

-- Queues

procedure send_broadcast(l: lane_t; kind: kind_t; seq: seq_t; e: epoch_t);
begin
  assert lanes[l].inbox_count < INBOX_DEPTH "broadcast relay overrun";
  lanes[l].inbox[lanes[l].inbox_count].kind := kind;
  if kind = DOCUMENT then
    lanes[l].inbox[lanes[l].inbox_count].seq := seq;
  end;
  if kind != NODE_WRITE then
    lanes[l].inbox[lanes[l].inbox_count].epoch := e;
  end;
  lanes[l].inbox_count := lanes[l].inbox_count + 1;
end;

procedure pop_inbox(l: lane_t);
begin
  for i := 1 to INBOX_DEPTH - 1 do
    if i < lanes[l].inbox_count then
      lanes[l].inbox[i - 1] := lanes[l].inbox[i];
    end;
  end;
  lanes[l].inbox_count := lanes[l].inbox_count - 1;
  undefine lanes[l].inbox[lanes[l].inbox_count];
end;

procedure pop_bank(l: lane_t);
begin
  for i := 1 to BANKS - 1 do
    if i < lanes[l].bank_count then
      lanes[l].bank[i - 1] := lanes[l].bank[i];
    end;
  end;
  lanes[l].bank_count := lanes[l].bank_count - 1;
  undefine lanes[l].bank[lanes[l].bank_count];
end;

procedure pop_slot(l: lane_t);
begin
  for i := 1 to SLOTS - 1 do
    if i < lanes[l].slot_count then
      lanes[l].slot[i - 1] := lanes[l].slot[i];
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
  for i := 1 to FIFO_DEPTH - 1 do
    if i < order_count then
      order[i - 1] := order[i];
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
  return lanes[l].bank_count = 0 & lanes[l].slot_count = 0;
end;

function documents_in_inbox(l: lane_t): 0 .. INBOX_DEPTH;
var n: 0 .. INBOX_DEPTH;
begin
  n := 0;
  for i := 0 to INBOX_DEPTH - 1 do
    if i < lanes[l].inbox_count & lanes[l].inbox[i].kind = DOCUMENT then
      n := n + 1;
    end;
  end;
  return n;
end;

function outstanding(): 0 .. SEQ_RANGE - 1;
begin
  return (next_seq + SEQ_RANGE - sent) % SEQ_RANGE;
end;

function documents_in_lanes(): 0 .. LANES * (INBOX_DEPTH + BANKS + SLOTS + 1);
var n: 0 .. LANES * (INBOX_DEPTH + BANKS + SLOTS + 1);
begin
  n := 0;
  for l: lane_t do
    n := n + lanes[l].bank_count + lanes[l].slot_count + documents_in_inbox(l)
      + count(lanes[l].row_relay_valid);
  end;
  return n;
end;

function age(seq: seq_t): 0 .. SEQ_RANGE - 1;
begin
  return (seq + SEQ_RANGE - sent) % SEQ_RANGE;
end;

function next_lane(): lane_t;
var l: lane_t;
begin
  for k := 0 to LANES - 1 do
    l := (rotation + k) % LANES;
    if credit[l] > 0 then
      return l;
    end;
  end;
  error "no lane has a free bank";
end;

-- Reset

startstate "reset"
begin
  for l: lane_t do
    undefine lanes[l];
    lanes[l].inbox_count := 0;
    lanes[l].bank_count := 0;
    lanes[l].slot_count := 0;
    lanes[l].ncols_epoch := 0;
    lanes[l].credit_relay := 0;
    lanes[l].done_relay := 0;
    lanes[l].request_relay := 0;
    lanes[l].row_relay_valid := false;
    credit[l] := BANKS;
    idle_seen[l] := true;
    finished[l] := 0;
  end;
  mode := RUN;
  epoch := 0;
  written := false;
  rotation := 0;
  next_seq := 0;
  undefine order;
  order_count := 0;
  head_valid := false;
  undefine head;
  request_valid := false;
  undefine request_lane;
  out_valid := false;
  undefine out;
  sent := 0;
end;

-- Dispatcher

rule "dispatch"
  mode = RUN
  & order_count < FIFO_DEPTH
  & exists l: lane_t do credit[l] > 0 endexists
==>
var target: lane_t;
begin
  target := next_lane();
  cover "dispatch skips a lane with no free bank" target != rotation;
  credit[target] := credit[target] - 1;
  push_order(target);
  send_broadcast(target, DOCUMENT, next_seq, epoch);
  next_seq := (next_seq + 1) % SEQ_RANGE;
  rotation := (target + 1) % LANES;
end;

ruleset l: lane_t do

  rule "dispatcher takes doc_credit"
    lanes[l].credit_relay > 0
  ==>
  begin
    lanes[l].credit_relay := lanes[l].credit_relay - 1;
    assert credit[l] < BANKS "credit beyond the lane's banks";
    credit[l] := credit[l] + 1;
  end;

  rule "stat_idle relay"
    idle_seen[l] != lane_idle(l)
  ==>
  begin
    idle_seen[l] := lane_idle(l);
  end;

endruleset;

-- Lane

ruleset l: lane_t do

  rule "lane takes broadcast"
    lanes[l].inbox_count > 0
  ==>
  var m: message_t;
  begin
    m := lanes[l].inbox[0];
    pop_inbox(l);
    switch m.kind
    case DOCUMENT:
      assert lanes[l].bank_count < BANKS "document for a lane with no free bank";
      assert m.epoch = lanes[l].ncols_epoch "document decoded under a stale column count";
      lanes[l].bank[lanes[l].bank_count].seq := m.seq;
      lanes[l].bank[lanes[l].bank_count].epoch := m.epoch;
      lanes[l].bank_count := lanes[l].bank_count + 1;
    case NODE_WRITE:
      assert lanes[l].bank_count = 0 "trie written while the lane holds a document";
    case NCOLS:
      assert lane_idle(l) "column count changed while the lane holds a document or row";
      lanes[l].ncols_epoch := m.epoch;
    endswitch;
  end;

  -- Walking a document is one step. The bank is freed and the row announced in
  -- the cycle the row is stored.
  rule "lane finishes row"
    lanes[l].bank_count > 0
    & lanes[l].slot_count < SLOTS
  ==>
  begin
    cover "row finished ahead of an older document"
      exists m: lane_t do
        m != l & lanes[m].bank_count > 0 & age(lanes[m].bank[0].seq) < age(lanes[l].bank[0].seq)
      endexists;
    lanes[l].slot[lanes[l].slot_count] := lanes[l].bank[0];
    lanes[l].slot_count := lanes[l].slot_count + 1;
    pop_bank(l);
    assert lanes[l].credit_relay < BANKS "credit relay overrun";
    lanes[l].credit_relay := lanes[l].credit_relay + 1;
    assert lanes[l].done_relay < SLOTS "row_done relay overrun";
    lanes[l].done_relay := lanes[l].done_relay + 1;
  end;

  rule "lane takes row_req"
    lanes[l].request_relay > 0
  ==>
  begin
    lanes[l].request_relay := lanes[l].request_relay - 1;
    assert lanes[l].slot_count > 0 "row_req to a lane with no finished row";
    assert !lanes[l].row_relay_valid "row relay overrun";
    lanes[l].row_relay := lanes[l].slot[0];
    lanes[l].row_relay_valid := true;
    pop_slot(l);
  end;

endruleset;

-- Collector

ruleset l: lane_t do

  rule "collector takes row_done"
    lanes[l].done_relay > 0
  ==>
  begin
    lanes[l].done_relay := lanes[l].done_relay - 1;
    assert finished[l] < SLOTS "finished-row count beyond the lane's slots";
    finished[l] := finished[l] + 1;
  end;

  rule "collector takes row"
    lanes[l].row_relay_valid
  ==>
  begin
    assert request_valid & request_lane = l "row transfer that was not requested";
    assert !out_valid "row arrived with the output buffer full";
    out := lanes[l].row_relay;
    out_valid := true;
    undefine lanes[l].row_relay;
    lanes[l].row_relay_valid := false;
    request_valid := false;
    undefine request_lane;
  end;

endruleset;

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
  assert out.seq = sent "row out of document order, lost or repeated";
  assert out.epoch = epoch "row stamped with the wrong epoch";
  sent := (sent + 1) % SEQ_RANGE;
  out_valid := false;
  undefine out;
end;

-- Query reload

rule "QUERY_CMD.begin"
  mode = RUN
  & epoch < RELOADS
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
  & forall l: lane_t do idle_seen[l] endforall
==>
begin
  mode := LOADING;
end;

-- One write stands for the whole load, since every node write takes the same
-- relay and meets the same lane state.
rule "QUERY_CMD.write"
  mode = LOADING
  & !written
==>
begin
  written := true;
  for l: lane_t do
    send_broadcast(l, NODE_WRITE, 0, 0);
  end;
end;

-- cfg_ncols travels in the broadcast relay, so no document can overtake it.
rule "QUERY_CMD.commit"
  mode = LOADING
==>
begin
  written := false;
  epoch := epoch + 1;
  for l: lane_t do
    send_broadcast(l, NCOLS, 0, epoch);
  end;
  mode := RUN;
end;

-- Checks

invariant "order FIFO holds every document not yet collected"
  outstanding() = order_count + count(head_valid) + count(request_valid) + count(out_valid);

invariant "every document in flight is in one place"
  outstanding() = documents_in_lanes() + count(out_valid);

invariant "bank credits balance"
  forall l: lane_t do
    credit[l] + lanes[l].credit_relay + lanes[l].bank_count + documents_in_inbox(l) = BANKS
  endforall;

invariant "finished-row counts balance"
  forall l: lane_t do
    lanes[l].slot_count = finished[l] + lanes[l].done_relay + lanes[l].request_relay
  endforall;

invariant "no document of another epoch in flight"
  forall l: lane_t do
    (forall i: 0 .. BANKS - 1 do i < lanes[l].bank_count -> lanes[l].bank[i].epoch = epoch endforall)
    & (forall i: 0 .. SLOTS - 1 do i < lanes[l].slot_count -> lanes[l].slot[i].epoch = epoch endforall)
    & (forall i: 0 .. INBOX_DEPTH - 1 do
         (i < lanes[l].inbox_count & lanes[l].inbox[i].kind = DOCUMENT) -> lanes[l].inbox[i].epoch = epoch
       endforall)
    & (lanes[l].row_relay_valid -> lanes[l].row_relay.epoch = epoch)
  endforall
  & (out_valid -> out.epoch = epoch);

-- Collisions that the run must reach

cover "order FIFO full while a lane has a free bank"
  mode = RUN & order_count = FIFO_DEPTH & exists l: lane_t do credit[l] > 0 endexists;

cover "most documents in flight"
  outstanding() = FIFO_DEPTH + 2;

cover "walker stopped with no free row slot"
  exists l: lane_t do lanes[l].bank_count > 0 & lanes[l].slot_count = SLOTS endexists;

cover "bank credit in flight to a lane that has none"
  exists l: lane_t do credit[l] = 0 & lanes[l].credit_relay > 0 endexists;

cover "document behind the new column count in one relay"
  exists l: lane_t do
    lanes[l].inbox_count > 1 & lanes[l].inbox[0].kind = NCOLS & lanes[l].inbox[1].kind = DOCUMENT
  endexists;
