-- sizes
const
  FLOWS: 3;
  SETS: 2;
  FLOW_SET: 1;
  WAYS: 2;
  EQ_DEPTH: 4;
  DRAIN_MAX: 2;
  STORE_HALF: 3;
  RECORD_MAX: 4;
  WALK_STARVE_LIMIT: 4;
  BALANCE_MAX: 15;

-- fault switches
  BUG_ONE_WAY_BYPASS: false;
  BUG_NO_STARVE_LIMIT: false;
  BUG_ISSUE_ANY_CYCLE: false;
  BUG_LATE_CAPTURE: false;

-- scenario switches, narrowed only to pick a counterexample
  STALE_AT_RESET: true;
  AGE_OPS: true;
  CHECK_REFERENCE: true;

type
  flow_t: scalarset(FLOWS);
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  way_index_t: 0..WAYS;
  stage_t: 0..3;
  kind_t: enum { OP_DRAIN, OP_CLEAR, OP_AGE, OP_FLUSH };
  pick_t: 0..3;

  -- tag word and record of one way, stale is a ghost
  word_t: record
    valid: boolean;
    stale: boolean;
    key: flow_t;
    count: 0..STORE_HALF-1;
  end;

  op_t: record
    kind: kind_t;
    set: set_t;
    key: flow_t;
    count: 1..DRAIN_MAX;
  end;

  stage_rec: record
    valid: boolean;
    op: op_t;
  end;

  write_rec: record
    we: boolean;
    word: word_t;
  end;

  set_words: array [way_t] of word_t;
  way_flags: array [way_t] of boolean;

  export_rec: record
    key: flow_t;
    count: 0..RECORD_MAX;
  end;

  export_list: record
    len: 0..WAYS;
    item: array [way_t] of export_rec;
  end;

var
  -- issue side
  phase: 0..1;
  drain: record full: boolean; key: flow_t; count: 1..DRAIN_MAX; end;
  walk: record full: boolean; kind: kind_t; set: set_t; end;
  starve: 0..WALK_STARVE_LIMIT;

  -- pipeline tables
  stage: array [stage_t] of stage_rec;
  macro_out: set_words;
  read_reg: set_words;
  hit_way: way_index_t;
  write_reg: array [way_t] of write_rec;
  write_pick: pick_t;
  write_exports: export_list;

  -- export queue room
  eq_count: 0..EQ_DEPTH;
  eq_reserved: 0..EQ_DEPTH;

  -- store macros
  store: array [set_t] of set_words;

  -- walker start-up
  clear_next: 0..SETS;

  -- ghosts
  reference: array [set_t] of set_words;
  balance: array [flow_t] of 0..BALANCE_MAX;
  drains_passed: 0..WALK_STARVE_LIMIT+1;

-- words
function invalid_word(): word_t;
var word: word_t;
begin
  undefine word;
  word.valid := false;
  return word;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  if a.stale != b.stale then
    return false;
  end;
  if a.stale then
    return a.key = b.key;
  end;
  return a.key = b.key & a.count = b.count;
end;

function room_needed(kind: kind_t): 0..WAYS;
begin
  if kind = OP_DRAIN then
    return 1;
  end;
  if kind = OP_CLEAR then
    return 0;
  end;
  return WAYS;
end;

function picked(pick: pick_t; w: way_t): boolean;
begin
  if w = 0 then
    return pick = 1 | pick = 3;
  end;
  return pick >= 2;
end;

procedure add_export(var list: export_list; key: flow_t; count: 0..RECORD_MAX);
begin
  list.item[list.len].key := key;
  list.item[list.len].count := count;
  list.len := list.len + 1;
end;

procedure export_word(var list: export_list; word: word_t);
begin
  if word.stale then
    error "record left from before reset exported";
  end;
  add_export(list, word.key, word.count);
end;

function find_hit(ways: set_words; key: flow_t): way_index_t;
var hit: way_index_t;
begin
  hit := WAYS;
  for w: way_t do
    if ways[w].valid then
      if ways[w].key = key then
        if ways[w].stale then
          error "drain hits a record left from before reset";
        end;
        if hit < WAYS then
          error "two valid store records for one flow";
        end;
        hit := w;
      end;
    end;
  end;
  return hit;
end;

function free_way(ways: set_words): way_index_t;
begin
  for w: way_t do
    if !ways[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

-- one operation applied to a set in one step
procedure apply_op(var ways: set_words; var list: export_list;
                   op: op_t; hit: way_index_t; pick: pick_t; var writes: way_flags);
var sum: 0..RECORD_MAX; w: way_index_t;
begin
  undefine list;
  list.len := 0;
  for v: way_t do
    writes[v] := false;
  end;

  switch op.kind
  case OP_DRAIN:
    if hit < WAYS then
      sum := ways[hit].count + op.count;
      if sum >= STORE_HALF then
        add_export(list, op.key, sum);
        ways[hit].count := 0;
      else
        ways[hit].count := sum;
      end;
      writes[hit] := true;
    else
      w := free_way(ways);
      if w = WAYS then
        w := pick;
        export_word(list, ways[w]);
      end;
      assert op.count < STORE_HALF "allocation past half range";
      ways[w].valid := true;
      ways[w].stale := false;
      ways[w].key := op.key;
      ways[w].count := op.count;
      writes[w] := true;
    end;

  case OP_CLEAR:
    for v: way_t do
      ways[v] := invalid_word();
      writes[v] := true;
    end;

  case OP_AGE:
    for v: way_t do
      if picked(pick, v) & ways[v].valid then
        export_word(list, ways[v]);
        ways[v] := invalid_word();
        writes[v] := true;
      end;
    end;

  case OP_FLUSH:
    for v: way_t do
      if ways[v].valid then
        export_word(list, ways[v]);
      end;
      ways[v] := invalid_word();
      writes[v] := true;
    end;
  end;
end;

-- issue priority
function room(): 0..EQ_DEPTH;
begin
  return EQ_DEPTH - eq_count - eq_reserved;
end;

function walks_first(): boolean;
begin
  return walk.full & !BUG_NO_STARVE_LIMIT & starve >= WALK_STARVE_LIMIT;
end;

function init_done(): boolean;
begin
  return clear_next = SETS & !(walk.full & walk.kind = OP_CLEAR);
end;

function stage_busy(): boolean;
begin
  return exists s: stage_t do stage[s].valid end;
end;

-- ghost totals
function held(f: flow_t): 0..BALANCE_MAX;
var total: 0..BALANCE_MAX;
begin
  total := 0;
  for w: way_t do
    if store[FLOW_SET][w].valid then
      if !store[FLOW_SET][w].stale & store[FLOW_SET][w].key = f then
        total := total + store[FLOW_SET][w].count;
      end;
    end;
  end;
  if drain.full then
    if drain.key = f then total := total + drain.count; end;
  end;
  for s: stage_t do
    if stage[s].valid then
      if stage[s].op.kind = OP_DRAIN then
        if stage[s].op.key = f then total := total + stage[s].op.count; end;
      end;
    end;
  end;
  return total;
end;

-- free choices of the merge
function pick_allowed(pick: pick_t): boolean;
begin
  if !stage[2].valid | BUG_LATE_CAPTURE then
    return pick = 0;
  end;
  if stage[2].op.kind = OP_DRAIN then
    if hit_way = WAYS & read_reg[0].valid & read_reg[1].valid then
      return pick <= 1;
    end;
    return pick = 0;
  end;
  if stage[2].op.kind = OP_AGE then
    return (read_reg[0].valid | !picked(pick, 0)) & (read_reg[1].valid | !picked(pick, 1));
  end;
  return pick = 0;
end;

-- reset
ruleset k0: flow_t; k1: flow_t do
  startstate "reset"
  begin
    phase := 0;
    undefine drain;
    drain.full := false;
    undefine walk;
    walk.full := false;
    starve := 0;

    for s: stage_t do
      undefine stage[s];
      stage[s].valid := false;
    end;
    undefine macro_out;
    undefine read_reg;
    undefine hit_way;
    undefine write_reg;
    undefine write_pick;
    undefine write_exports;

    eq_count := 0;
    eq_reserved := 0;

    -- the macros power up holding old tags
    for s: set_t do
      for w: way_t do
        undefine store[s][w];
        store[s][w].valid := STALE_AT_RESET;
        if STALE_AT_RESET then
          store[s][w].stale := true;
        end;
      end;
      if STALE_AT_RESET then
        store[s][0].key := k0;
        store[s][1].key := k1;
      end;
    end;
    reference := store;
    clear_next := 0;

    for f: flow_t do
      balance[f] := 0;
    end;
    drains_passed := 0;
  end;
end;

-- drain register and walk queue head
ruleset f: flow_t; c: 1..DRAIN_MAX do
  rule "drain arrives"
    !drain.full & init_done()
  ==>
  begin
    drain.full := true;
    drain.key := f;
    drain.count := c;
    balance[f] := balance[f] + c;
  end;
end;

rule "store clear arrives"
  !walk.full & clear_next < SETS
==>
begin
  walk.full := true;
  walk.kind := OP_CLEAR;
  walk.set := clear_next;
  clear_next := clear_next + 1;
end;

ruleset s: set_t; age: boolean do
  rule "walk op arrives"
    !walk.full & init_done() & (AGE_OPS | !age)
  ==>
  begin
    walk.full := true;
    if age then
      walk.kind := OP_AGE;
    else
      walk.kind := OP_FLUSH;
    end;
    walk.set := s;
  end;
end;

-- export queue sends the head when the top returns a credit
rule "export record sent"
  eq_count > 0
==>
begin
  eq_count := eq_count - 1;
end;

ruleset pick: pick_t do
  rule "clock edge"
    pick_allowed(pick)
  ==>
  var
    issue_drain: boolean;
    issue_walk: boolean;
    captured: set_words;
    captured_hit: way_index_t;
    hit: way_index_t;
    writes: way_flags;
    expected: export_list;
    merged: set_words;
    bypass_way: way_index_t;
  begin
    -- issue decision from this cycle's registers
    issue_drain := false;
    issue_walk := false;
    if phase = 0 | BUG_ISSUE_ANY_CYCLE then
      if walks_first() then
        issue_walk := room() >= room_needed(walk.kind);
      elsif drain.full & room() >= 1 then
        issue_drain := true;
      elsif walk.full then
        issue_walk := room() >= room_needed(walk.kind);
      end;
    end;

    -- cycle 3, write-back and export records
    if stage[3].valid then
      if stage[0].valid & stage[0].op.kind != OP_CLEAR & exists w: way_t do write_reg[w].we end then
        error "read and write of the single-port macros in one cycle";
      end;
      for w: way_t do
        if write_reg[w].we then
          store[stage[3].op.set][w] := write_reg[w].word;
        end;
      end;

      -- the same operation applied alone to the in-order reference
      hit := WAYS;
      if stage[3].op.kind = OP_DRAIN then
        hit := find_hit(reference[stage[3].op.set], stage[3].op.key);
      end;
      apply_op(reference[stage[3].op.set], expected, stage[3].op, hit, write_pick, writes);
      if CHECK_REFERENCE then
        for w: way_t do
          if !same_word(store[stage[3].op.set][w], reference[stage[3].op.set][w]) then
            error "write-back differs from the in-order result";
          end;
        end;
        if expected.len != write_exports.len then
          error "export records differ from the in-order result";
        end;
        for i: way_t do
          if i < expected.len then
            if expected.item[i].key != write_exports.item[i].key
               | expected.item[i].count != write_exports.item[i].count then
              error "export records differ from the in-order result";
            end;
          end;
        end;
      end;

      if eq_count + write_exports.len > EQ_DEPTH then
        error "record pushed into a full export queue";
      end;
      eq_count := eq_count + write_exports.len;
      eq_reserved := eq_reserved - room_needed(stage[3].op.kind);
      for i: way_t do
        if i < write_exports.len then
          if balance[write_exports.item[i].key] < write_exports.item[i].count then
            error "more counts exported than sent";
          end;
          balance[write_exports.item[i].key] := balance[write_exports.item[i].key] - write_exports.item[i].count;
        end;
      end;
    end;

    -- cycle 1, capture with the same-set bypass from the operation just ahead
    undefine captured;
    captured_hit := WAYS;
    if stage[1].valid & stage[1].op.kind != OP_CLEAR & !BUG_LATE_CAPTURE then
      bypass_way := WAYS;
      for w: way_t do
        if stage[3].valid then
          if stage[3].op.set = stage[1].op.set & write_reg[w].we then
            if !BUG_ONE_WAY_BYPASS | bypass_way = WAYS then
              bypass_way := w;
              captured[w] := write_reg[w].word;
            end;
          end;
        end;
        if isundefined(captured[w].valid) then
          if isundefined(macro_out[w].valid) then
            error "read data taken from an idle macro";
          end;
          captured[w] := macro_out[w];
        end;
      end;
      if stage[1].op.kind = OP_DRAIN then
        captured_hit := find_hit(captured, stage[1].op.key);
      end;
    end;

    -- cycle 2, merge into the write register
    if stage[2].valid then
      merged := read_reg;
      hit := WAYS;
      if stage[2].op.kind = OP_DRAIN then
        hit := hit_way;
      end;
      if BUG_LATE_CAPTURE & stage[2].op.kind != OP_CLEAR then
        for w: way_t do
          if isundefined(macro_out[w].valid) then
            error "read data taken from an idle macro";
          end;
          merged[w] := macro_out[w];
        end;
      end;
      apply_op(merged, write_exports, stage[2].op, hit, pick, writes);
      for w: way_t do
        write_reg[w].we := writes[w];
        if writes[w] then
          write_reg[w].word := merged[w];
        else
          undefine write_reg[w].word;
        end;
      end;
      write_pick := pick;
    else
      undefine write_reg;
      undefine write_pick;
      undefine write_exports;
    end;

    -- read register and hit way
    if stage[1].valid & stage[1].op.kind != OP_CLEAR then
      read_reg := captured;
      if stage[1].op.kind = OP_DRAIN then
        hit_way := captured_hit;
      else
        undefine hit_way;
      end;
    else
      undefine read_reg;
      undefine hit_way;
    end;

    -- cycle 0, macro read
    if stage[0].valid & stage[0].op.kind != OP_CLEAR then
      macro_out := store[stage[0].op.set];
    else
      undefine macro_out;
    end;

    -- advance
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := stage[0];
    undefine stage[0];
    stage[0].valid := false;

    if issue_drain then
      stage[0].valid := true;
      stage[0].op.kind := OP_DRAIN;
      stage[0].op.set := FLOW_SET;
      stage[0].op.key := drain.key;
      stage[0].op.count := drain.count;
      eq_reserved := eq_reserved + 1;
      undefine drain;
      drain.full := false;
      if walk.full then
        drains_passed := drains_passed + 1;
        if !BUG_NO_STARVE_LIMIT then
          starve := starve + 1;
        end;
      end;
    end;

    if issue_walk then
      stage[0].valid := true;
      stage[0].op.kind := walk.kind;
      stage[0].op.set := walk.set;
      eq_reserved := eq_reserved + room_needed(walk.kind);
      undefine walk;
      walk.full := false;
      starve := 0;
      drains_passed := 0;
    end;

    phase := 1 - phase;
  end;
end;

-- ownership
invariant "one valid store record per flow"
  forall s: set_t do
    (store[s][0].valid & store[s][1].valid & !store[s][0].stale & !store[s][1].stale)
      -> store[s][0].key != store[s][1].key
  end;

invariant "store cleared once the clear ops have left the pipeline"
  (init_done() & !(exists s: stage_t do stage[s].valid & stage[s].op.kind = OP_CLEAR end))
    -> forall s: set_t do forall w: way_t do !store[s][w].valid | !store[s][w].stale end end;

-- data
invariant "counts conserved"
  forall f: flow_t do balance[f] = held(f) end;

invariant "export room never overbooked"
  eq_count + eq_reserved <= EQ_DEPTH;

-- order
invariant "store equals the in-order reference"
  CHECK_REFERENCE -> forall s: set_t do forall w: way_t do same_word(store[s][w], reference[s][w]) end end;

invariant "walk op waits at most the starvation limit"
  drains_passed <= WALK_STARVE_LIMIT;

-- progress once the export path drains
liveness "pipeline drains"
  !drain.full & !walk.full & !stage_busy() & eq_reserved = 0 & init_done();

-- scenarios that must be reached
cover "drain one behind a flush of its set finds its flow in way 1 of the macro output"
  stage[1].valid & stage[3].valid & stage[1].op.kind = OP_DRAIN & stage[3].op.kind = OP_FLUSH
  & stage[1].op.set = stage[3].op.set & macro_out[1].valid & !macro_out[1].stale
  & macro_out[1].key = stage[1].op.key;

cover "drain one behind a clear of its set finds an old tag in way 1 of the macro output"
  stage[1].valid & stage[3].valid & stage[1].op.kind = OP_DRAIN & stage[3].op.kind = OP_CLEAR
  & stage[1].op.set = stage[3].op.set & macro_out[1].valid & macro_out[1].stale;

cover "second drain of a flow before its allocation is written"
  stage[1].valid & stage[3].valid & stage[1].op.kind = OP_DRAIN & stage[3].op.kind = OP_DRAIN
  & stage[1].op.key = stage[3].op.key
  & !(exists w: way_t do macro_out[w].valid & macro_out[w].key = stage[1].op.key end);

cover "drain evicts a record"
  !BUG_LATE_CAPTURE & stage[2].valid & stage[2].op.kind = OP_DRAIN & hit_way = WAYS & read_reg[0].valid & read_reg[1].valid;

cover "drain takes a record past half range"
  !BUG_LATE_CAPTURE & stage[2].valid & stage[2].op.kind = OP_DRAIN & hit_way < WAYS
  & read_reg[hit_way].count + stage[2].op.count >= STORE_HALF;

cover "age op finds both ways valid"
  !BUG_LATE_CAPTURE & stage[2].valid & stage[2].op.kind = OP_AGE & read_reg[0].valid & read_reg[1].valid;

cover "walk op held back by the starvation limit"
  walk.full & drains_passed = WALK_STARVE_LIMIT & drain.full;

cover "walk op waits on a full export queue"
  walk.full & eq_count = EQ_DEPTH;

cover "walk op held back by the starvation limit with one free slot"
  walk.full & drains_passed = WALK_STARVE_LIMIT & room() = 1 & drain.full;
