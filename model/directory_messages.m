const
  ENGINES: 2;
  WAYS: 2;
  KEYS: 3;
  CREDITS: 1;     -- lane input halves per engine
  ITEMS: 2;       -- one miss outstanding and one later lookup
  BEATS: 2;       -- fill beats, the last one carries RLAST
  COMMITS: 1;     -- clearing commits explored
  REQUESTS: 2;    -- per engine, so every run drains
  CFG_RESET: true;

type
  engine: scalarset(ENGINES);
  way: scalarset(WAYS);
  key: scalarset(KEYS);
  slot: 0..ITEMS-1;
  beat: 0..BEATS-1;
  generation: 0..COMMITS;
  epoch: 0..1;
  credit_count: 0..CREDITS;

  tag_state: enum { TAG_INVALID, TAG_PENDING, TAG_VALID };
  tag_word: record
    state: tag_state;
    tile: key;
    ep: epoch;
  end;

  datum: record       -- what a bank word holds
    tile: key;
    gen: generation;
  end;

  entry: record       -- miss table, one per engine, ARID = engine
    busy: boolean;
    tile: key;
    target: way;
    gen: generation;
    beats: beat;
    failed: boolean;
    stale: boolean;
  end;

  item_state: enum {
    ITEM_FREE,
    ITEM_LOOKUP,      -- accepted, lookup to do
    ITEM_NO_CREDIT,   -- resolved without a credit, holds nothing
    ITEM_WAIT_FILL,   -- waiting on a miss table entry
    ITEM_HIT,         -- way pinned, credit held
    ITEM_ZERO         -- zero tile to send
  };

  item: record
    state: item_state;
    tile: key;
    credit: boolean;
    fill: engine;
    target: way;
    accepted: generation;   -- commits answered with B when the request was accepted
    zero_gen: generation;   -- context a zero answer stands for
  end;

var
  tags: array [way] of tag_word;
  banks: array [way] of array [beat] of datum;
  table: array [engine] of entry;
  items: array [engine] of array [slot] of item;
  free_credits: array [engine] of credit_count;
  lane_tiles: array [engine] of credit_count;
  newest_answer: array [engine] of generation;
  issued: array [engine] of 0..REQUESTS;

  context_valid: boolean;
  context_epoch: epoch;
  context_gen: generation;    -- commits whose context write is done
  answered_gen: generation;   -- commits answered with B
  walk_pending: boolean;

-- HELPERS

procedure clear_item(var it: item);
begin
  it.state := ITEM_FREE;
  undefine it.tile;
  it.credit := false;
  undefine it.fill;
  undefine it.target;
  undefine it.accepted;
  undefine it.zero_gen;
end;

procedure clear_entry(var en: entry);
begin
  en.busy := false;
  undefine en.tile;
  undefine en.target;
  undefine en.gen;
  en.beats := 0;
  en.failed := false;
  en.stale := false;
end;

function way_held(w: way): boolean;
begin
  return exists e: engine do exists s: slot do
    items[e][s].state = ITEM_HIT & items[e][s].target = w
  end end;
end;

function older_unresolved(e: engine; s: slot): boolean;
begin
  return exists o: slot do o < s &
    (items[e][o].state = ITEM_LOOKUP | items[e][o].state = ITEM_NO_CREDIT)
  end;
end;

-- Credits are taken in request order. A younger item with the only credit
-- would block its own older miss, which can never be granted ahead of it.
function may_take_credit(e: engine; s: slot): boolean;
begin
  return free_credits[e] > 0 &
    forall o: slot do o >= s | items[e][o].credit end;
end;

function hits(w: way; k: key): boolean;
begin
  return tags[w].state = TAG_VALID & tags[w].tile = k & tags[w].ep = context_epoch;
end;

function joins(w: way; k: key): boolean;
begin
  return tags[w].state = TAG_PENDING & tags[w].tile = k & tags[w].ep = context_epoch;
end;

function victim_ok(w: way): boolean;
begin
  return tags[w].state != TAG_PENDING & !way_held(w) &
    (tags[w].state = TAG_INVALID | forall o: way do tags[o].state != TAG_INVALID end);
end;

function credits_held(e: engine): 0..ITEMS;
var n: 0..ITEMS;
begin
  n := 0;
  for s: slot do
    if items[e][s].credit then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_look_up(e: engine; s: slot): boolean;
begin
  return items[e][s].state = ITEM_LOOKUP & !older_unresolved(e, s);
end;

procedure resolve_hit(e: engine; s: slot; w: way);
begin
  if items[e][s].credit then
    items[e][s].state := ITEM_HIT;
    items[e][s].target := w;
  else
    items[e][s].state := ITEM_NO_CREDIT;
  end;
end;

-- INITIAL STATE

startstate "reset"
begin
  for w: way do
    tags[w].state := TAG_INVALID;
    undefine tags[w].tile;
    undefine tags[w].ep;
    undefine banks[w];
  end;
  for e: engine do
    clear_entry(table[e]);
    for s: slot do
      clear_item(items[e][s]);
    end;
    free_credits[e] := CREDITS;
    lane_tiles[e] := 0;
    newest_answer[e] := 0;
    issued[e] := 0;
  end;
  context_valid := true;
  context_epoch := 0;
  context_gen := 0;
  answered_gen := 0;
  walk_pending := false;
end;

-- ENGINE REQUESTS

ruleset e: engine; k: key do
  rule "request"
    issued[e] < REQUESTS & exists s: slot do items[e][s].state = ITEM_FREE end
  ==>
  var s: slot;
  begin
    s := ITEMS - 1;
    while s > 0 & items[e][s - 1].state = ITEM_FREE do
      s := s - 1;
    end;
    items[e][s].state := ITEM_LOOKUP;
    items[e][s].tile := k;
    items[e][s].accepted := answered_gen;
    issued[e] := issued[e] + 1;
  end;
end;

-- LOOKUP

-- A lookup that finds no victim, or whose engine already has a miss
-- outstanding, is not enabled. That stands for parking until a fill or a
-- read in the set ends.
ruleset e: engine; s: slot do
  rule "lookup, context not valid"
    may_look_up(e, s) & !context_valid
  ==>
  begin
    items[e][s].state := ITEM_ZERO;
    items[e][s].zero_gen := context_gen;
  end;
end;

ruleset e: engine; s: slot; w: way do
  rule "lookup hit"
    may_look_up(e, s) & context_valid & hits(w, items[e][s].tile)
  ==>
  begin
    resolve_hit(e, s, w);
  end;

  rule "lookup joins a fill"
    may_look_up(e, s) & context_valid & joins(w, items[e][s].tile)
  ==>
  var owner: engine;
      found: boolean;
  begin
    found := false;
    for o: engine do
      if table[o].busy & table[o].target = w then
        owner := o;
        found := true;
      end;
    end;
    assert found "pending way without a miss table entry";
    items[e][s].state := ITEM_WAIT_FILL;
    items[e][s].fill := owner;
  end;

  rule "lookup allocates"
    may_look_up(e, s) & context_valid & !table[e].busy & victim_ok(w) &
    forall o: way do !hits(o, items[e][s].tile) & !joins(o, items[e][s].tile) end
  ==>
  begin
    tags[w].state := TAG_PENDING;
    undefine banks[w];
    tags[w].tile := items[e][s].tile;
    tags[w].ep := context_epoch;
    table[e].busy := true;
    table[e].tile := items[e][s].tile;
    table[e].target := w;
    table[e].gen := context_gen;
    table[e].beats := 0;
    table[e].failed := false;
    table[e].stale := false;
    items[e][s].state := ITEM_WAIT_FILL;
    items[e][s].fill := e;
  end;
end;

-- LANE CREDITS

ruleset e: engine; s: slot do
  rule "take credit"
    !items[e][s].credit & may_take_credit(e, s) &
    (items[e][s].state = ITEM_NO_CREDIT | items[e][s].state = ITEM_WAIT_FILL |
     items[e][s].state = ITEM_ZERO)
  ==>
  begin
    free_credits[e] := free_credits[e] - 1;
    items[e][s].credit := true;
    if items[e][s].state = ITEM_NO_CREDIT then
      items[e][s].state := ITEM_LOOKUP;
    end;
  end;
end;

ruleset e: engine do
  rule "lane frees a half"
    lane_tiles[e] > 0
  ==>
  begin
    lane_tiles[e] := lane_tiles[e] - 1;
    free_credits[e] := free_credits[e] + 1;
  end;
end;

-- GRANT AND BANK READS

-- The grant and the four word reads are one step here. A fill beat can reach
-- a held way only by failing the ownership check first.
ruleset e: engine do
  rule "grant"
    items[e][0].credit & (items[e][0].state = ITEM_HIT | items[e][0].state = ITEM_ZERO)
  ==>
  var w: way;
  begin
    if items[e][0].state = ITEM_HIT then
      w := items[e][0].target;
      for j: beat do
        assert !isundefined(banks[w][j].tile) "read of an unwritten bank word";
        assert banks[w][j].tile = items[e][0].tile "delivered tile is not the requested one";
        assert banks[w][j].gen = banks[w][0].gen "words of two fills delivered";
      end;
      assert banks[w][0].gen >= items[e][0].accepted "tile from a context replaced before the request";
      assert banks[w][0].gen >= newest_answer[e] "tile from an older context after a newer one";
      newest_answer[e] := banks[w][0].gen;
    else
      assert items[e][0].zero_gen >= items[e][0].accepted "zero tile from a context replaced before the request";
      assert items[e][0].zero_gen >= newest_answer[e] "zero tile from an older context after a newer one";
      newest_answer[e] := items[e][0].zero_gen;
    end;
    lane_tiles[e] := lane_tiles[e] + 1;
    items[e][0] := items[e][1];
    clear_item(items[e][1]);
    if !isundefined(w) then
      if tags[w].state = TAG_INVALID & !way_held(w) then
        undefine banks[w];
      end;
    end;
  end;
end;

-- FILL

-- Beat 0 and the last beat, which carries RLAST. A stale fill replays its
-- waiters whatever RRESP said.
ruleset e: engine; bad: boolean do
  rule "R beat"
    table[e].busy & table[e].beats < BEATS - 1
  ==>
  var w: way;
      j: beat;
  begin
    w := table[e].target;
    j := table[e].beats;
    assert tags[w].state = TAG_PENDING "fill beat into a way that is not pending";
    assert !way_held(w) "fill beat into a way with a read scheduled";
    banks[w][j].tile := table[e].tile;
    banks[w][j].gen := table[e].gen;
    table[e].beats := j + 1;
    if bad then
      table[e].failed := true;
    end;
  end;

  rule "R beat with RLAST"
    table[e].busy & table[e].beats = BEATS - 1
  ==>
  var w: way;
  begin
    w := table[e].target;
    assert tags[w].state = TAG_PENDING & tags[w].tile = table[e].tile "RLAST for a way that is not pending";
    assert !way_held(w) "fill beat into a way with a read scheduled";
    banks[w][BEATS - 1].tile := table[e].tile;
    banks[w][BEATS - 1].gen := table[e].gen;
    if bad then
      table[e].failed := true;
    end;
    if table[e].stale | table[e].failed then
      tags[w].state := TAG_INVALID;
      undefine tags[w].tile;
      undefine tags[w].ep;
      undefine banks[w];
    else
      tags[w].state := TAG_VALID;
    end;
    for o: engine do
      for s: slot do
        if items[o][s].state = ITEM_WAIT_FILL & items[o][s].fill = e then
          undefine items[o][s].fill;
          if table[e].stale then
            items[o][s].state := ITEM_LOOKUP;
          elsif table[e].failed then
            items[o][s].state := ITEM_ZERO;
            items[o][s].zero_gen := table[e].gen;
          else
            resolve_hit(o, s, w);
          end;
        end;
      end;
    end;
    clear_entry(table[e]);
  end;
end;

-- CONTEXT

rule "cfg reset"
  CFG_RESET & context_valid & !walk_pending
==>
begin
  context_valid := false;
end;

-- Only commits that clear are explored. The context write, the stale marking
-- and the replay of answers resolved but not granted happen together, ahead
-- of the walk. Without the replay, a younger hit on an old tile can follow an
-- older request that replayed into the new context.
ruleset ep: epoch do
  rule "commit"
    !walk_pending & context_gen < COMMITS & (ep != context_epoch | !context_valid)
  ==>
  begin
    context_epoch := ep;
    context_gen := context_gen + 1;
    for e: engine do
      if table[e].busy then
        table[e].stale := true;
      end;
      for s: slot do
        if items[e][s].state = ITEM_HIT | items[e][s].state = ITEM_ZERO then
          items[e][s].state := ITEM_LOOKUP;
          undefine items[e][s].target;
          undefine items[e][s].zero_gen;
        end;
      end;
    end;
    walk_pending := true;
  end;
end;

rule "walk and B"
  walk_pending
==>
begin
  for w: way do
    if tags[w].state = TAG_VALID then
      tags[w].state := TAG_INVALID;
      undefine tags[w].tile;
      undefine tags[w].ep;
      if !way_held(w) then
        undefine banks[w];
      end;
    end;
  end;
  context_valid := true;
  answered_gen := context_gen;
  walk_pending := false;
end;

-- PROPERTIES

invariant "tile in two ways"
  forall a: way do forall b: way do
    a = b | tags[a].state = TAG_INVALID | tags[b].state = TAG_INVALID |
    tags[a].tile != tags[b].tile | tags[a].ep != tags[b].ep
  end end;

invariant "pending way without its entry"
  forall w: way do
    tags[w].state != TAG_PENDING | exists e: engine do table[e].busy & table[e].target = w end
  end;

invariant "credit lost or made"
  forall e: engine do free_credits[e] + lane_tiles[e] + credits_held(e) = CREDITS end;

-- Requests and commits are bounded and no rule undoes progress, so every
-- path ends in a state with no enabled rule. The checker runs with stuck-state
-- detection, and this rule keeps only the fully drained state legal.
rule "drained"
  forall e: engine do
    issued[e] = REQUESTS & lane_tiles[e] = 0 & !table[e].busy &
    forall s: slot do items[e][s].state = ITEM_FREE end
  end & !walk_pending
==>
begin
end;
