const
  ENGINES: 2;
  WAYS: 2;
  KEYS: 3;
  ITEMS: 2;       -- one miss outstanding and one later lookup
  CREDITS: 1;     -- lane input halves per engine
  REQUESTS: 2;    -- per engine, so every run drains
  FORWARD: 3;     -- set words written in the last cycles seen by compare
  OPS: 4;         -- sequencer queue

type
  engine: 0..ENGINES-1;
  way: 0..WAYS-1;
  key: 0..KEYS-1;
  slot: 0..ITEMS-1;
  age: 0..FORWARD-1;
  op_index: 0..OPS-1;

  tag_state: enum { TAG_INVALID, TAG_PENDING, TAG_VALID };
  tag_word: record
    state: tag_state;
    tile: key;
  end;
  set_word: array [way] of tag_word;

  history: record
    written: boolean;
    data: set_word;
  end;

  op_kind: enum { OP_ALLOCATE, OP_FILL_OK, OP_FILL_FAILED };
  operation: record
    kind: op_kind;
    target: way;
    tile: key;
    owner: engine;
  end;

  sequencer_phase: enum { SEQ_IDLE, SEQ_READ, SEQ_MODIFY };

  entry_phase: enum {
    ENTRY_FREE,
    ENTRY_FLIGHT,     -- AR issued, RLAST not seen
    ENTRY_ENDED       -- RLAST seen, tag write queued
  };
  entry: record
    phase: entry_phase;
    tile: key;
    target: way;
  end;

  item_state: enum {
    ITEM_FREE,
    ITEM_QUEUED,      -- waiting for pick
    ITEM_COMPARE,     -- tag read last cycle, compare this cycle
    ITEM_PARKED,      -- no victim or own entry busy
    ITEM_WAIT_FILL,
    ITEM_NO_CREDIT,   -- resolved without a credit, holds nothing
    ITEM_HIT,         -- way pinned, credit held
    ITEM_ZERO,        -- fill failed, zero tile to send
    ITEM_READ         -- granted, bank reads scheduled
  };
  item: record
    state: item_state;
    tile: key;
    credit: boolean;
    fill: engine;
    target: way;
  end;

var
  tags: set_word;                       -- tag SRAM, one set
  recent: array [age] of history;       -- index 0 is this cycle's write
  read_data: set_word;                  -- rd_out of the lookup in compare
  ops: array [op_index] of operation;
  op_count: 0..OPS;
  phase: sequencer_phase;
  table: array [engine] of entry;
  items: array [engine] of array [slot] of item;
  free_credits: array [engine] of 0..CREDITS;
  lane_tiles: array [engine] of 0..CREDITS;
  issued: array [engine] of 0..REQUESTS;
  finished: boolean;

-- HELPERS

procedure clear_item(var it: item);
begin
  it.state := ITEM_FREE;
  undefine it.tile;
  it.credit := false;
  undefine it.fill;
  undefine it.target;
end;

procedure clear_history(var h: history);
begin
  h.written := false;
  undefine h.data;
end;

function apply(word: tag_word; o: operation): tag_word;
var result: tag_word;
begin
  result := word;
  switch o.kind
  case OP_ALLOCATE:
    result.state := TAG_PENDING;
    result.tile := o.tile;
  case OP_FILL_OK:
    result.state := TAG_VALID;
  case OP_FILL_FAILED:
    result.state := TAG_INVALID;
    undefine result.tile;
  end;
  return result;
end;

-- The directory as it will be once every queued operation is written.
function settled(w: way): tag_word;
var word: tag_word;
begin
  word := tags[w];
  for i: op_index do
    if i < op_count then
      if ops[i].target = w then
        word := apply(word, ops[i]);
      end;
    end;
  end;
  return word;
end;

function same_tile(a: way; b: way): boolean;
var x: tag_word;
    y: tag_word;
begin
  x := settled(a);
  y := settled(b);
  return x.state != TAG_INVALID & y.state != TAG_INVALID & x.tile = y.tile;
end;

-- The set as written so far plus the allocations still queued. A fill's
-- result is left out until its tag write, because its entry stays joinable.
function written_view(): set_word;
var view: set_word;
begin
  view := tags;
  for i: op_index do
    if i < op_count then
      if ops[i].kind = OP_ALLOCATE then
        view[ops[i].target] := apply(view[ops[i].target], ops[i]);
      end;
    end;
  end;
  return view;
end;

function way_held(w: way): boolean;
begin
  return exists e: engine do exists s: slot do
    (items[e][s].state = ITEM_HIT | items[e][s].state = ITEM_READ) & items[e][s].target = w
  end end;
end;

-- A way stays out of victim choice until its miss table entry retires, at
-- the end of the cycle that writes the fill's tag. The waiters take their
-- pins in that cycle, after compare has already seen the way valid.
function entry_holds(w: way): boolean;
begin
  return exists e: engine do table[e].phase != ENTRY_FREE & table[e].target = w end;
end;

-- Invalid ways first, then the round-robin way. Ways with a fill pending,
-- a pin or a read scheduled are skipped.
function victim_ok(view: set_word; w: way): boolean;
begin
  return view[w].state != TAG_PENDING & !way_held(w) & !entry_holds(w) &
    (view[w].state = TAG_INVALID | forall o: way do view[o].state != TAG_INVALID end);
end;

function unresolved(st: item_state): boolean;
begin
  return st = ITEM_QUEUED | st = ITEM_COMPARE | st = ITEM_PARKED | st = ITEM_NO_CREDIT;
end;

function older_unresolved(e: engine; s: slot): boolean;
begin
  return exists o: slot do o < s & unresolved(items[e][o].state) end;
end;

function may_take_credit(e: engine; s: slot): boolean;
begin
  return free_credits[e] > 0 & forall o: slot do o >= s | items[e][o].credit end;
end;

procedure take_credit(e: engine; s: slot);
begin
  free_credits[e] := free_credits[e] - 1;
  items[e][s].credit := true;
end;

procedure push_op(k: op_kind; w: way; t: key; owner: engine);
begin
  assert op_count < OPS "sequencer queue overflow";
  ops[op_count].kind := k;
  ops[op_count].target := w;
  ops[op_count].tile := t;
  ops[op_count].owner := owner;
  op_count := op_count + 1;
end;

procedure pop_op();
begin
  for i: op_index do
    if i < OPS - 1 then
      ops[i] := ops[i + 1];
    end;
  end;
  undefine ops[OPS - 1];
  op_count := op_count - 1;
end;

procedure resolve_hit(e: engine; s: slot; w: way);
begin
  if !items[e][s].credit & may_take_credit(e, s) then
    take_credit(e, s);
  end;
  if items[e][s].credit then
    items[e][s].state := ITEM_HIT;
    items[e][s].target := w;
  else
    items[e][s].state := ITEM_NO_CREDIT;
  end;
end;

procedure wake_parked();
begin
  for e: engine do
    for s: slot do
      if items[e][s].state = ITEM_PARKED then
        items[e][s].state := ITEM_QUEUED;
      end;
    end;
  end;
end;

-- Guards that keep parameters which cannot matter from firing twice
function pickable(e: engine): boolean;
begin
  return exists s: slot do
    items[e][s].state = ITEM_QUEUED | items[e][s].state = ITEM_NO_CREDIT | items[e][s].state = ITEM_PARKED
  end;
end;

function in_compare(): boolean;
begin
  return exists e: engine do exists s: slot do items[e][s].state = ITEM_COMPARE end end;
end;

-- COMPARE STAGE

-- The view is rd_out, then the set words written since (the window reaches
-- back further than needed, which is harmless), then the allocations still in
-- the sequencer queue.
function compare_view(): set_word;
var view: set_word;
    truth: set_word;
begin
  view := read_data;
  for back: age do
    if recent[FORWARD - 1 - back].written then
      view := recent[FORWARD - 1 - back].data;
    end;
  end;
  for i: op_index do
    if i < op_count then
      if ops[i].kind = OP_ALLOCATE then
        view[ops[i].target] := apply(view[ops[i].target], ops[i]);
      end;
    end;
  end;
  truth := written_view();
  for w: way do
    assert view[w].state = truth[w].state &
      (view[w].state = TAG_INVALID | view[w].tile = truth[w].tile) "compare on a stale set word";
  end;
  return view;
end;

procedure compare(e: engine; s: slot; victim: way);
var view: set_word;
    k: key;
    found: boolean;
    owner: engine;
    chosen: way;
    truth: tag_word;
begin
  view := compare_view();
  k := items[e][s].tile;

  -- hit
  for w: way do
    if view[w].state = TAG_VALID & view[w].tile = k then
      truth := settled(w);
      assert truth.state = TAG_VALID & truth.tile = k "hit on a stale set word";
      resolve_hit(e, s, w);
      return;
    end;
  end;

  -- join a fill
  for w: way do
    if view[w].state = TAG_PENDING & view[w].tile = k then
      found := false;
      for o: engine do
        if table[o].phase != ENTRY_FREE & table[o].target = w then
          assert table[o].tile = k "miss table entry of another tile";
          owner := o;
          found := true;
        end;
      end;
      assert found "pending way without a miss table entry";
      items[e][s].state := ITEM_WAIT_FILL;
      items[e][s].fill := owner;
      return;
    end;
  end;

  -- allocate or park
  chosen := victim;
  if !victim_ok(view, chosen) then
    for w: way do
      if victim_ok(view, w) then
        chosen := w;
      end;
    end;
  end;
  if table[e].phase = ENTRY_FREE & victim_ok(view, chosen) then
    for w: way do
      truth := settled(w);
      assert truth.state = TAG_INVALID | truth.tile != k "tile allocated in a second way";
    end;
    truth := settled(chosen);
    assert truth.state != TAG_PENDING "victim has a fill pending";
    push_op(OP_ALLOCATE, chosen, k, e);
    table[e].phase := ENTRY_FLIGHT;
    table[e].tile := k;
    table[e].target := chosen;
    items[e][s].state := ITEM_WAIT_FILL;
    items[e][s].fill := e;
  else
    items[e][s].state := ITEM_PARKED;
  end;
end;

-- INITIAL STATE

startstate "reset"
begin
  for w: way do
    tags[w].state := TAG_INVALID;
    undefine tags[w].tile;
  end;
  for a: age do
    clear_history(recent[a]);
  end;
  undefine read_data;
  undefine ops;
  op_count := 0;
  phase := SEQ_IDLE;
  for e: engine do
    table[e].phase := ENTRY_FREE;
    undefine table[e].tile;
    undefine table[e].target;
    for s: slot do
      clear_item(items[e][s]);
    end;
    free_credits[e] := CREDITS;
    lane_tiles[e] := 0;
    issued[e] := 0;
  end;
  finished := false;
end;

-- ENVIRONMENT

-- Inputs arrive between core cycles, each as its own step, so the checker
-- does not enumerate their product every cycle. A request, RLAST or credit
-- taken between two cycles is seen by the next one, as a registered input is.
ruleset e: engine; k: key do
  rule "request"
    issued[e] < REQUESTS & items[e][ITEMS - 1].state = ITEM_FREE
  ==>
  begin
    for s: slot do
      if items[e][s].state = ITEM_FREE & (s = 0 | items[e][s - 1].state != ITEM_FREE) then
        items[e][s].state := ITEM_QUEUED;
        items[e][s].tile := k;
      end;
    end;
    issued[e] := issued[e] + 1;
  end;
end;

ruleset e: engine; ok: boolean do
  rule "RLAST"
    table[e].phase = ENTRY_FLIGHT
  ==>
  begin
    table[e].phase := ENTRY_ENDED;
    push_op(ok ? OP_FILL_OK : OP_FILL_FAILED, table[e].target, table[e].tile, e);
  end;
end;

ruleset e: engine do
  rule "last bank word read"
    items[e][0].state = ITEM_READ
  ==>
  begin
    lane_tiles[e] := lane_tiles[e] + 1;
    items[e][0] := items[e][1];
    clear_item(items[e][1]);
    wake_parked();
  end;

  rule "lane credit"
    lane_tiles[e] > 0
  ==>
  begin
    lane_tiles[e] := lane_tiles[e] - 1;
    free_credits[e] := free_credits[e] + 1;
  end;
end;

-- ONE CORE CYCLE

-- The parameters are the round-robin position of the pick and the way that
-- the victim pointer names.
ruleset first: engine; victim: way do
  rule "cycle"
    (first = 0 | forall o: engine do pickable(o) end) &
    (victim = 0 | in_compare())
  ==>
  var write_now: boolean;
      written_op: operation;
      picked: boolean;
      pick_engine: engine;
      pick_slot: slot;
      in_compare: boolean;
      compare_engine: engine;
      compare_slot: slot;
      e: engine;
  begin
    -- grant in order, one per lane
    for o: engine do
      if items[o][0].credit & items[o][0].state = ITEM_HIT then
        items[o][0].state := ITEM_READ;
      elsif items[o][0].credit & items[o][0].state = ITEM_ZERO then
        lane_tiles[o] := lane_tiles[o] + 1;
        items[o][0] := items[o][1];
        clear_item(items[o][1]);
      end;
    end;

    -- tag port: sequencer write, sequencer read, or a lookup
    write_now := false;
    for a: age do
      if a > 0 then
        recent[FORWARD - a] := recent[FORWARD - 1 - a];
      end;
    end;
    clear_history(recent[0]);
    if phase = SEQ_MODIFY then
      written_op := ops[0];
      tags[written_op.target] := apply(tags[written_op.target], written_op);
      recent[0].written := true;
      recent[0].data := tags;
      write_now := true;
      pop_op();
      phase := SEQ_IDLE;
    elsif phase = SEQ_READ then
      phase := SEQ_MODIFY;
    elsif op_count > 0 then
      phase := SEQ_READ;
    end;

    -- compare, for the lookup whose tag read was last cycle
    in_compare := false;
    for o: engine do
      for s: slot do
        if items[o][s].state = ITEM_COMPARE then
          assert !in_compare "two lookups in compare";
          in_compare := true;
          compare_engine := o;
          compare_slot := s;
        end;
      end;
    end;
    if in_compare then
      compare(compare_engine, compare_slot, victim);
    end;
    undefine read_data;

    -- effects of the tag write, after compare so that a lookup issued before
    -- the write still finds its miss table entry
    if write_now & written_op.kind != OP_ALLOCATE then
      for o: engine do
        for s: slot do
          if items[o][s].state = ITEM_WAIT_FILL & items[o][s].fill = written_op.owner then
            undefine items[o][s].fill;
            if written_op.kind = OP_FILL_OK then
              resolve_hit(o, s, written_op.target);
            else
              items[o][s].state := ITEM_ZERO;
            end;
          end;
        end;
      end;
      table[written_op.owner].phase := ENTRY_FREE;
      undefine table[written_op.owner].tile;
      undefine table[written_op.owner].target;
      wake_parked();
    end;

    -- pick, when the sequencer leaves the port free
    picked := false;
    if !write_now & phase != SEQ_READ then
      for n: engine do
        e := (first + n) % ENGINES;
        for s: slot do
          if !picked & items[e][s].state = ITEM_QUEUED & !older_unresolved(e, s) then
            picked := true;
            pick_engine := e;
            pick_slot := s;
          end;
        end;
      end;
    end;
    if picked then
      items[pick_engine][pick_slot].state := ITEM_COMPARE;
      read_data := tags;
    end;

    -- credits taken in request order
    for o: engine do
      for s: slot do
        if !items[o][s].credit & may_take_credit(o, s) &
           (items[o][s].state = ITEM_NO_CREDIT | items[o][s].state = ITEM_WAIT_FILL |
            items[o][s].state = ITEM_ZERO) then
          take_credit(o, s);
          if items[o][s].state = ITEM_NO_CREDIT then
            items[o][s].state := ITEM_QUEUED;
          end;
        end;
      end;
    end;
  end;
end;

-- Requests are bounded, so every path must reach the drained state. The
-- checker runs with stuttering detection, which reports a state whose only
-- successor is itself. Toggling a flag keeps only the drained state legal.
rule "drained"
  op_count = 0 & phase = SEQ_IDLE &
  forall e: engine do
    issued[e] = REQUESTS & lane_tiles[e] = 0 & table[e].phase = ENTRY_FREE &
    forall s: slot do items[e][s].state = ITEM_FREE end
  end
==>
begin
  finished := !finished;
end;

-- PROPERTIES

invariant "tile in two ways"
  forall a: way do forall b: way do a = b | !same_tile(a, b) end end;

invariant "fill into a way with a read scheduled"
  forall e: engine do
    table[e].phase != ENTRY_FLIGHT | !way_held(table[e].target)
  end;

invariant "credit lost or made"
  forall e: engine do
    free_credits[e] + lane_tiles[e] +
    (items[e][0].credit ? 1 : 0) + (items[e][1].credit ? 1 : 0) = CREDITS
  end;
