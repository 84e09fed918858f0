-- sizes
const
  FLOWS: 3;
  ENTRIES: 2;
  WAYS: 2;
  IQ_DEPTH: 1;
  WQ_DEPTH: 2;
  EQ_DEPTH: 2;
  ARB_SLOTS: 1;
  BUF_STALL: 1;
  STORE_HALF: 2;
  RECORD_MAX: 2;
  WALK_STARVE_LIMIT: 4;
  BALANCE_MAX: 15;

-- fault switches
  BUG_NO_STARVE_LIMIT: false;
  BUG_STARVE_ON_BUFFER_DRAIN: false;
  BUG_WALK_FIRST: false;
  BUG_HIT_NEEDS_COUNTS: false;

type
  flow_t: scalarset(FLOWS);
  entry_t: 0..ENTRIES-1;
  entry_index_t: 0..ENTRIES;
  way_t: 0..WAYS-1;
  way_index_t: 0..WAYS;
  op_t: enum { OP_CLEAR, OP_AGE, OP_FLUSH, OP_DRAIN_BUFFER };
  walker_t: enum { W_INIT, W_INIT_WAIT, W_IDLE, W_DRAIN, W_DRAIN_WAIT, W_FLUSH, W_FLUSH_WAIT };

  entry_rec: record
    valid: boolean;
    key: flow_t;
    count: 0..BUF_STALL;
    marked: boolean;
  end;

  -- marked is a ghost in the drain register, it follows counts taken by a drain-buffer op
  drain_rec: record
    full: boolean;
    key: flow_t;
    count: 1..BUF_STALL;
    marked: boolean;
  end;

  -- stale is a ghost
  way_rec: record
    valid: boolean;
    stale: boolean;
    key: flow_t;
    count: 0..STORE_HALF-1;
  end;

  update_queue: record
    len: 0..IQ_DEPTH;
    item: array [0..IQ_DEPTH-1] of flow_t;
  end;

  walk_queue: record
    len: 0..WQ_DEPTH;
    item: array [0..WQ_DEPTH-1] of op_t;
  end;

var
  -- ingress and input queue
  ingress_credits: 0..IQ_DEPTH;
  inq: update_queue;
  inq_credit_wire: 0..IQ_DEPTH;

  -- buffer and drain register
  buffer: array [entry_t] of entry_rec;
  drain: drain_rec;

  -- store, one set
  store: array [way_t] of way_rec;

  -- walker and walk queue
  walker: walker_t;
  walker_credits: 0..WQ_DEPTH;
  walk_credit_wire: 0..WQ_DEPTH;
  walkq: walk_queue;
  walk_taken: boolean;
  starve: 0..WALK_STARVE_LIMIT;

  -- export path, records counted as exported once in the export queue
  expq_len: 0..EQ_DEPTH;
  bank_credits: 0..ARB_SLOTS;
  bank_credit_wire: 0..ARB_SLOTS;
  slots_len: 0..ARB_SLOTS;

  -- ghosts
  balance: array [flow_t] of 0..BALANCE_MAX;
  drains_passed: 0..WALK_STARVE_LIMIT+1;

-- queues
procedure pop_update(var q: update_queue);
begin
  for i: 0..IQ_DEPTH-1 do
    if i + 1 < q.len then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.len := q.len - 1;
  undefine q.item[q.len];
end;

procedure pop_walk(var q: walk_queue);
begin
  for i: 0..WQ_DEPTH-1 do
    if i + 1 < q.len then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.len := q.len - 1;
  undefine q.item[q.len];
end;

procedure export_record(key: flow_t; count: 0..RECORD_MAX);
begin
  if expq_len = EQ_DEPTH then
    error "record pushed into a full export queue";
  end;
  expq_len := expq_len + 1;
  if balance[key] < count then
    error "more counts exported than sent";
  end;
  balance[key] := balance[key] - count;
end;

procedure send_walk_op(op: op_t);
begin
  if walkq.len = WQ_DEPTH then
    error "walk op arrives at a full walk queue";
  end;
  walkq.item[walkq.len] := op;
  walkq.len := walkq.len + 1;
  walker_credits := walker_credits - 1;
end;

-- buffer
function find_entry(f: flow_t): entry_index_t;
begin
  for e: entry_t do
    if buffer[e].valid then
      if buffer[e].key = f & (!BUG_HIT_NEEDS_COUNTS | buffer[e].count > 0) then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function free_entry(): entry_index_t;
begin
  for e: entry_t do
    if !buffer[e].valid then
      return e;
    end;
    if buffer[e].count = 0 then
      return e;
    end;
  end;
  return ENTRIES;
end;

function can_take(f: flow_t; v: entry_t): boolean;
var e: entry_index_t;
begin
  e := find_entry(f);
  if e < ENTRIES then
    return v = 0 & buffer[e].count < BUF_STALL;
  end;
  if free_entry() < ENTRIES then
    return v = 0;
  end;
  return !drain.full;
end;

procedure load_drain(e: entry_t);
begin
  drain.full := true;
  drain.key := buffer[e].key;
  drain.count := buffer[e].count;
  drain.marked := buffer[e].marked;
  buffer[e].count := 0;
  buffer[e].marked := false;
end;

-- store
function find_way(f: flow_t): way_index_t;
var hit: way_index_t;
begin
  hit := WAYS;
  for w: way_t do
    if store[w].valid then
      if store[w].key = f then
        if hit < WAYS then
          error "two valid store records for one flow";
        end;
        hit := w;
      end;
    end;
  end;
  return hit;
end;

function free_way(): way_index_t;
begin
  for w: way_t do
    if !store[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

procedure invalidate(w: way_t);
begin
  undefine store[w];
  store[w].valid := false;
end;

procedure export_way(w: way_t);
begin
  if store[w].stale then
    error "record left from before reset exported";
  end;
  export_record(store[w].key, store[w].count);
  invalidate(w);
end;

procedure merge_drain(v: way_t);
var hit: way_index_t; sum: 0..RECORD_MAX; w: way_index_t;
begin
  hit := find_way(drain.key);
  if hit < WAYS then
    if store[hit].stale then
      error "drain hits a record left from before reset";
    end;
    sum := store[hit].count + drain.count;
    if sum >= STORE_HALF then
      export_record(drain.key, sum);
      store[hit].count := 0;
    else
      store[hit].count := sum;
    end;
  else
    w := free_way();
    if w = WAYS then
      w := v;
      export_way(w);
    end;
    assert drain.count < STORE_HALF "allocation past half range";
    store[w].valid := true;
    store[w].stale := false;
    store[w].key := drain.key;
    store[w].count := drain.count;
  end;
  undefine drain;
  drain.full := false;
end;

-- issue priority
function room(): 0..EQ_DEPTH;
begin
  return EQ_DEPTH - expq_len;
end;

function room_needed(op: op_t): 0..WAYS;
begin
  if op = OP_CLEAR then
    return 0;
  end;
  return WAYS;
end;

function walk_op_waits(): boolean;
begin
  return walkq.len > 0 & walkq.item[0] != OP_DRAIN_BUFFER;
end;

function starve_counts(): boolean;
begin
  if BUG_STARVE_ON_BUFFER_DRAIN then
    return walkq.len > 0;
  end;
  return walk_op_waits();
end;

function drains_held(): boolean;
begin
  return !BUG_NO_STARVE_LIMIT & starve_counts() & starve >= WALK_STARVE_LIMIT;
end;

function drain_ready(): boolean;
begin
  return drain.full & room() >= 1;
end;

function drain_can_issue(): boolean;
begin
  return drain_ready() & !drains_held();
end;

function walk_can_issue(): boolean;
begin
  if !walk_op_waits() then
    return false;
  end;
  return room() >= room_needed(walkq.item[0]) & (BUG_WALK_FIRST | drains_held() | !drain_ready());
end;

function needs_victim(): boolean;
begin
  return drain.full & find_way(drain.key) = WAYS & free_way() = WAYS;
end;

-- ghost totals
function held(f: flow_t): 0..BALANCE_MAX;
var total: 0..BALANCE_MAX;
begin
  total := 0;
  for i: 0..IQ_DEPTH-1 do
    if i < inq.len then
      if inq.item[i] = f then total := total + 1; end;
    end;
  end;
  for e: entry_t do
    if buffer[e].valid then
      if buffer[e].key = f then total := total + buffer[e].count; end;
    end;
  end;
  if drain.full then
    if drain.key = f then total := total + drain.count; end;
  end;
  for w: way_t do
    if store[w].valid then
      if !store[w].stale then
        if store[w].key = f then total := total + store[w].count; end;
      end;
    end;
  end;
  return total;
end;

function flush_left_behind(): boolean;
begin
  return (exists e: entry_t do buffer[e].valid & buffer[e].count > 0 & buffer[e].marked end)
    | (drain.full & drain.marked);
end;

-- reset
ruleset s0: flow_t; s1: flow_t do
  startstate "reset"
  begin
    ingress_credits := IQ_DEPTH;
    undefine inq;
    inq.len := 0;
    inq_credit_wire := 0;

    for e: entry_t do
      undefine buffer[e];
      buffer[e].valid := false;
    end;
    undefine drain;
    drain.full := false;

    -- the macros power up holding old tags
    for w: way_t do
      store[w].valid := true;
      store[w].stale := true;
      undefine store[w].count;
    end;
    store[0].key := s0;
    store[1].key := s1;

    walker := W_INIT;
    walker_credits := WQ_DEPTH;
    walk_credit_wire := 0;
    undefine walkq;
    walkq.len := 0;
    walk_taken := false;
    starve := 0;

    expq_len := 0;
    bank_credits := 0;
    bank_credit_wire := ARB_SLOTS;
    slots_len := 0;

    for f: flow_t do
      balance[f] := 0;
    end;
    drains_passed := 0;
  end;
end;

-- ingress
ruleset f: flow_t do
  rule "update sent"
    walker != W_INIT & walker != W_INIT_WAIT & ingress_credits > 0
  ==>
  begin
    if inq.len = IQ_DEPTH then
      error "update arrives at a full input queue";
    end;
    inq.item[inq.len] := f;
    inq.len := inq.len + 1;
    ingress_credits := ingress_credits - 1;
    balance[f] := balance[f] + 1;
  end;
end;

rule "input credit returns"
  inq_credit_wire > 0
==>
begin
  if ingress_credits = IQ_DEPTH then
    error "input credit arrives with every credit held";
  end;
  ingress_credits := ingress_credits + 1;
  inq_credit_wire := inq_credit_wire - 1;
end;

-- buffer
ruleset v: entry_t do
  rule "update taken"
    inq.len > 0 & can_take(inq.item[0], v)
  ==>
  var f: flow_t; e: entry_index_t;
  begin
    f := inq.item[0];
    e := find_entry(f);
    if e < ENTRIES then
      buffer[e].count := buffer[e].count + 1;
    else
      e := free_entry();
      if e = ENTRIES then
        load_drain(v);
        e := v;
      end;
      buffer[e].valid := true;
      buffer[e].key := f;
      buffer[e].count := 1;
      buffer[e].marked := false;
    end;
    pop_update(inq);
    inq_credit_wire := inq_credit_wire + 1;
  end;
end;

-- residence, half range and flush drains, in any order
ruleset e: entry_t do
  rule "entry drains"
    buffer[e].valid & !drain.full & buffer[e].count > 0
  ==>
  begin
    load_drain(e);
  end;
end;

-- read-modify-write, one operation at a time
ruleset v: way_t do
  rule "drain issues"
    drain_can_issue() & (v = 0 | needs_victim())
  ==>
  begin
    if walk_op_waits() then
      drains_passed := drains_passed + 1;
    end;
    if starve_counts() & !BUG_NO_STARVE_LIMIT then
      starve := starve + 1;
    end;
    merge_drain(v);
  end;
end;

ruleset age0: boolean; age1: boolean do
  rule "walk op issues"
    walk_can_issue()
    & ((!age0 & !age1) | (walkq.item[0] = OP_AGE & (store[0].valid | !age0) & (store[1].valid | !age1)))
  ==>
  begin
    switch walkq.item[0]
    case OP_CLEAR:
      for w: way_t do
        invalidate(w);
      end;
    case OP_AGE:
      if age0 then export_way(0); end;
      if age1 then export_way(1); end;
    case OP_FLUSH:
      if flush_left_behind() then
        error "flush op issues ahead of counts taken by the drain-buffer op";
      end;
      for w: way_t do
        if store[w].valid then
          export_way(w);
        end;
      end;
    end;
    pop_walk(walkq);
    walk_credit_wire := walk_credit_wire + 1;
    starve := 0;
    drains_passed := 0;
  end;
end;

-- drain-buffer op waits at the head of the walk queue until its entries are drained
rule "buffer drain op taken"
  walkq.len > 0 & walkq.item[0] = OP_DRAIN_BUFFER & !walk_taken
==>
begin
  walk_taken := true;
  for e: entry_t do
    if buffer[e].valid then
      buffer[e].marked := buffer[e].count > 0;
    end;
  end;
  if drain.full then
    drain.marked := true;
  end;
end;

rule "buffer drain op done"
  walkq.len > 0 & walkq.item[0] = OP_DRAIN_BUFFER & walk_taken
  & !(exists e: entry_t do buffer[e].valid & buffer[e].count > 0 & buffer[e].marked end)
==>
begin
  pop_walk(walkq);
  walk_taken := false;
  walk_credit_wire := walk_credit_wire + 1;
  if BUG_STARVE_ON_BUFFER_DRAIN then
    starve := 0;
  end;
end;

-- walker
rule "store clear sent"
  walker = W_INIT & walker_credits > 0
==>
begin
  send_walk_op(OP_CLEAR);
  walker := W_INIT_WAIT;
end;

rule "store cleared"
  walker = W_INIT_WAIT & walker_credits = WQ_DEPTH
==>
begin
  walker := W_IDLE;
end;

rule "age op sent"
  walker = W_IDLE & walker_credits > 0
==>
begin
  send_walk_op(OP_AGE);
end;

rule "flush requested"
  walker = W_IDLE
==>
begin
  walker := W_DRAIN;
end;

rule "buffer drain op sent"
  walker = W_DRAIN & walker_credits > 0
==>
begin
  send_walk_op(OP_DRAIN_BUFFER);
  walker := W_DRAIN_WAIT;
end;

rule "buffer drained"
  walker = W_DRAIN_WAIT & walker_credits = WQ_DEPTH
==>
begin
  walker := W_FLUSH;
end;

rule "flush op sent"
  walker = W_FLUSH & walker_credits > 0
==>
begin
  send_walk_op(OP_FLUSH);
  walker := W_FLUSH_WAIT;
end;

rule "flush done"
  walker = W_FLUSH_WAIT & walker_credits = WQ_DEPTH
==>
begin
  walker := W_IDLE;
end;

rule "walk credit returns"
  walk_credit_wire > 0
==>
begin
  if walker_credits = WQ_DEPTH then
    error "walk credit arrives with every credit held";
  end;
  walker_credits := walker_credits + 1;
  walk_credit_wire := walk_credit_wire - 1;
end;

-- export queue to the arbiter
rule "export credit arrives"
  bank_credit_wire > 0
==>
begin
  if bank_credits = ARB_SLOTS then
    error "export credit arrives with every credit held";
  end;
  bank_credits := bank_credits + 1;
  bank_credit_wire := bank_credit_wire - 1;
end;

rule "export record sent"
  expq_len > 0 & bank_credits > 0
==>
begin
  if slots_len = ARB_SLOTS then
    error "export record arrives with no free receive slot";
  end;
  expq_len := expq_len - 1;
  slots_len := slots_len + 1;
  bank_credits := bank_credits - 1;
end;

-- the fifo takes a record whenever the stream lets it drain
rule "record written to fifo"
  slots_len > 0
==>
begin
  slots_len := slots_len - 1;
  bank_credit_wire := bank_credit_wire + 1;
end;

-- ownership
invariant "one buffer entry per flow"
  forall e0: entry_t do forall e1: entry_t do
    (e0 != e1 & buffer[e0].valid & buffer[e1].valid) -> buffer[e0].key != buffer[e1].key
  end end;

invariant "one valid store record per flow"
  (store[0].valid & store[1].valid & !store[0].stale & !store[1].stale)
    -> store[0].key != store[1].key;

invariant "store cleared before the first update"
  (walker != W_INIT & walker != W_INIT_WAIT)
    -> forall w: way_t do !store[w].valid | !store[w].stale end;

-- data
invariant "counts conserved"
  forall f: flow_t do balance[f] = held(f) end;

-- order
invariant "walk op waits at most the starvation limit"
  drains_passed <= WALK_STARVE_LIMIT;

-- progress once the export path drains
liveness "bank drains"
  inq.len = 0 & !drain.full & walkq.len = 0 & walker = W_IDLE
  & (forall e: entry_t do !buffer[e].valid | buffer[e].count = 0 end)
  & expq_len = 0 & slots_len = 0;

-- scenarios that must be reached
cover "input stalls on an entry at three-quarter range"
  inq.len > 0 & find_entry(inq.item[0]) < ENTRIES & buffer[find_entry(inq.item[0])].count = BUF_STALL;

cover "miss replaces an entry that holds counts"
  inq.len > 0 & find_entry(inq.item[0]) = ENTRIES & free_entry() = ENTRIES & !drain.full;

cover "drain takes a record past half range"
  drain_can_issue() & find_way(drain.key) < WAYS
  & store[find_way(drain.key)].count + drain.count >= STORE_HALF;

cover "drain evicts a record"
  drain_can_issue() & needs_victim();

cover "walk op held back by the starvation limit"
  walk_op_waits() & drains_passed = WALK_STARVE_LIMIT & drain.full;

cover "drain from before the flush waits beside the flush op"
  walk_op_waits() & walkq.item[0] = OP_FLUSH & drain.full & drain.marked;

cover "export path full"
  expq_len = EQ_DEPTH & bank_credits = 0 & slots_len = ARB_SLOTS;
