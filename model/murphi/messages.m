-- Reference store message model

const
  CTUS: 3;
  SLOTS: 2;
  TILES: 1;
  RING: 3;
  MAX_LINES: 2;
  PICTURES: 4;

  -- protocol rules, each false gives a known counterexample
  RECHECK_AT_ACCEPT: true;
  FENCE_BEFORE_REUSE: true;
  NEWEST_AFTER_CLEAR: true;
  PUBLISH_AFTER_LINES: true;
  MARK_ONLY_RESIDENT: true;
  DROP_WHEN_FULL: true;

type
  ctu_t: 0..CTUS-1;
  oldest_t: 0..CTUS;
  newest_t: -1..CTUS-1;
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  line_t: 0..RING-1;
  used_t: 0..RING;
  count_t: 0..MAX_LINES;
  picture_t: 0..PICTURES-1;
  version_t: 0..1;

  entry_t: record
    count: count_t;
    pointer: line_t;
    dropped: boolean;
    ctu: ctu_t;
    version: version_t;
  end;

  content_t: record
    written: boolean;
    picture: picture_t;
    ctu: ctu_t;
    tile: tile_t;
    version: version_t;
  end;

  status_t: enum { never, stored, marked };
  truth_t: record
    status: status_t;
    version: version_t;
  end;

  outcome_t: enum { outcome_wait, outcome_error, outcome_data };
  event_kind_t: enum { no_event, tile_event, drop_event, picture_event };

  allocator_phase_t: enum {
    idle, open_ctu, clear_slot, publish, make_room, fence, write_lines,
    write_index, done
  };

  fetch_phase_t: enum { fetch_idle, judging, accepting, reading };

var
  -- store state
  -- Picture numbers are held relative to the store's own, which is 0.
  picture_open: boolean;
  oldest: oldest_t;
  newest: newest_t;

  -- ring of the modelled bank
  head: line_t;
  used: used_t;
  length: array [ctu_t] of used_t;

  -- memories
  index: array [slot_t] of array [tile_t] of entry_t;
  pool: array [line_t] of content_t;

  -- writes in flight, committed at their write edge
  pool_write: record
    valid: boolean;
    line: line_t;
    content: content_t;
  end;
  pool_ack: boolean;
  index_write: record
    valid: boolean;
    slot: slot_t;
    tile: tile_t;
    entry: entry_t;
  end;
  index_ack: boolean;

  -- allocator
  phase: allocator_phase_t;
  event: record
    kind: event_kind_t;
    ctu: ctu_t;
    tile: tile_t;
    count: count_t;
  end;
  step: 0..MAX_LINES;
  first_line: line_t;
  fence_count: 0..1;

  -- what the stream has delivered
  truth: array [ctu_t] of array [tile_t] of truth_t;

  -- one fetch
  fetch: record
    phase: fetch_phase_t;
    picture: picture_t;
    ctu: ctu_t;
    tile: tile_t;
    count: count_t;
    pointer: line_t;
    version: version_t;
    done: count_t;
    before_clear: boolean;
    evicted: boolean;
  end;


function slot_of(c: ctu_t): slot_t;
begin
  return c % SLOTS;
end;

function resident(c: ctu_t): boolean;
begin
  return oldest <= c & c <= newest;
end;

function relation_of(p: picture_t): 0..PICTURES-1;
begin
  return p;
end;

-- outcome table of the fetch
function judge(p: picture_t; c: ctu_t; t: tile_t): outcome_t;
var entry: entry_t;
begin
  entry := index[slot_of(c)][t];
  if !picture_open then return outcome_error; endif;
  if relation_of(p) = 1 then return outcome_wait; endif;
  if relation_of(p) != 0 then return outcome_error; endif;
  if c < oldest | c > newest + 1 then return outcome_error; endif;
  if entry.dropped & (resident(c) | !MARK_ONLY_RESIDENT) then return outcome_error; endif;
  if c = newest + 1 then return outcome_wait; endif;
  if c = newest & entry.count = 0 then return outcome_wait; endif;
  if entry.count = 0 then return outcome_error; endif;
  return outcome_data;
end;

-- outcome that the stream's history calls for
function expected(p: picture_t; c: ctu_t; t: tile_t): outcome_t;
begin
  if !picture_open then return outcome_error; endif;
  if relation_of(p) = 1 then return outcome_wait; endif;
  if relation_of(p) != 0 then return outcome_error; endif;
  if c < oldest | c > newest + 1 then return outcome_error; endif;
  if c = newest + 1 then return outcome_wait; endif;
  switch truth[c][t].status
    case marked: return outcome_error;
    case never:
      if c = newest then return outcome_wait; endif;
      return outcome_error;
    case stored: return outcome_data;
  endswitch;
end;

-- residency clear, which starts a fence for fetches already reading
procedure residency_cleared();
begin
  if fetch.phase = reading & !fetch.before_clear then
    fetch.before_clear := true;
    fence_count := fence_count + 1;
  endif;
end;

-- Forget the contents of lines that nothing can read any more, to keep the
-- state space small. A read of a forgotten line fails as an unwritten line.
function live(l: line_t): boolean;
begin
  if (l + RING - (head + RING - used) % RING) % RING < used then
    return true;
  endif;
  if (phase = write_lines | phase = write_index | phase = done)
     & !isundefined(step) & !isundefined(first_line) then
    if (l + RING - first_line) % RING < step then
      return true;
    endif;
  endif;
  if fetch.phase = reading then
    for k: 0..MAX_LINES-1 do
      if k >= fetch.done & k < fetch.count & (fetch.pointer + k) % RING = l then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

procedure scrub();
begin
  for l: line_t do
    if !live(l) then
      pool[l].written := false;
      undefine pool[l].picture;
      undefine pool[l].ctu;
      undefine pool[l].tile;
      undefine pool[l].version;
    endif;
  endfor;
end;

procedure evict_oldest();
begin
  assert oldest <= newest "eviction of an empty window";
  used := used - length[oldest];
  undefine length[oldest];
  for t: tile_t do
    undefine truth[oldest][t];
  endfor;
  if fetch.phase = accepting & fetch.ctu = oldest then
    fetch.evicted := true;
  endif;
  oldest := oldest + 1;
  residency_cleared();
  scrub();
end;

procedure send_index(s: slot_t; t: tile_t; e: entry_t);
begin
  assert !index_write.valid & !index_ack "index write while one is in flight";
  index_write.valid := true;
  index_write.slot := s;
  index_write.tile := t;
  index_write.entry := e;
end;

procedure finish_event();
begin
  phase := idle;
  undefine event;
  undefine step;
  undefine first_line;
end;


-- stream events
ruleset c: ctu_t; t: tile_t; n: 1..MAX_LINES do
  rule "tile arrives"
    phase = idle & picture_open & c >= newest
  ==>
  begin
    event.kind := tile_event;
    event.ctu := c;
    event.tile := t;
    event.count := n;
    phase := open_ctu;
  end;
end;

ruleset c: ctu_t; t: tile_t do
  rule "dropped tile arrives"
    phase = idle & picture_open & c >= newest
  ==>
  begin
    event.kind := drop_event;
    event.ctu := c;
    event.tile := t;
    undefine event.count;
    phase := open_ctu;
  end;
end;

rule "picture start arrives"
  phase = idle
==>
begin
  while oldest <= newest do
    evict_oldest();
  endwhile;
  if fetch.phase = accepting then
    fetch.evicted := true;
  endif;
  if fetch.phase != fetch_idle then
    fetch.picture := (fetch.picture + PICTURES - 1) % PICTURES;
  endif;
  for l: line_t do
    if pool[l].written then
      pool[l].picture := (pool[l].picture + PICTURES - 1) % PICTURES;
    endif;
  endfor;
  picture_open := true;
  oldest := 0;
  newest := -1;
  used := 0;
  for c: ctu_t do
    for t: tile_t do
      truth[c][t].status := never;
      undefine truth[c][t].version;
    endfor;
  endfor;
end;


-- allocator
rule "open ctu"
  phase = open_ctu
==>
begin
  if event.ctu = newest then
    phase := make_room;
  else
    if event.ctu > newest + 1 then
      while oldest <= newest do
        evict_oldest();
      endwhile;
    elsif event.ctu >= SLOTS & oldest <= event.ctu - SLOTS then
      evict_oldest();
    endif;
    step := 0;
    phase := clear_slot;
  endif;
end;

rule "clear slot entry"
  phase = clear_slot & step < TILES & !index_write.valid & !index_ack
==>
var e: entry_t;
begin
  e.count := 0;
  e.dropped := false;
  undefine e.pointer;
  undefine e.ctu;
  undefine e.version;
  send_index(slot_of(event.ctu), step, e);
  step := step + 1;
  if step = TILES & !NEWEST_AFTER_CLEAR then
    phase := publish;
  endif;
end;

rule "publish newest ctu"
  phase = publish
==>
begin
  if oldest > newest then
    oldest := event.ctu;
  endif;
  newest := event.ctu;
  length[newest] := 0;
  for t: tile_t do
    truth[newest][t].status := never;
    undefine truth[newest][t].version;
  endfor;
  if event.kind = drop_event then
    phase := write_index;
  else
    phase := make_room;
  endif;
end;

rule "make room"
  phase = make_room
  & (DROP_WHEN_FULL | event.kind = drop_event | used + event.count <= RING
     | oldest < newest)
==>
begin
  if event.kind = drop_event then
    phase := write_index;
  elsif used + event.count <= RING then
    step := 0;
    first_line := head;
    phase := fence;
  elsif oldest < newest then
    evict_oldest();
  else
    -- A tile that only fits over its own CTU's lines is dropped with the mark.
    event.kind := drop_event;
    phase := write_index;
  endif;
end;

rule "fence ends"
  phase = fence & (fence_count = 0 | !FENCE_BEFORE_REUSE)
==>
begin
  phase := write_lines;
end;

rule "write line"
  phase = write_lines & step < event.count & !pool_write.valid & !pool_ack
==>
begin
  pool_write.valid := true;
  pool_write.line := (first_line + step) % RING;
  pool_write.content.written := true;
  pool_write.content.picture := 0;
  pool_write.content.ctu := event.ctu;
  pool_write.content.tile := event.tile;
  pool_write.content.version := (truth[event.ctu][event.tile].status = stored
    ? 1 - truth[event.ctu][event.tile].version : 0);
  step := step + 1;
  if step = event.count & !PUBLISH_AFTER_LINES then
    phase := write_index;
  endif;
end;

rule "write index entry"
  phase = write_index & !index_write.valid & !index_ack
==>
var e: entry_t;
begin
  if event.kind = drop_event then
    e.count := 0;
    e.dropped := true;
    undefine e.pointer;
    undefine e.ctu;
    undefine e.version;
  else
    e.count := event.count;
    e.pointer := first_line;
    e.dropped := false;
    e.ctu := event.ctu;
    e.version := (truth[event.ctu][event.tile].status = stored
      ? 1 - truth[event.ctu][event.tile].version : 0);
    head := (head + event.count) % RING;
    used := used + event.count;
    length[event.ctu] := length[event.ctu] + event.count;
  endif;
  send_index(slot_of(event.ctu), event.tile, e);
  phase := done;
end;


-- memories commit a write at its edge and acknowledge it
rule "pool write lands"
  pool_write.valid
==>
var line: line_t;
begin
  line := pool_write.line;
  if fetch.phase = reading then
    for k: 0..MAX_LINES-1 do
      if k >= fetch.done & k < fetch.count then
        assert (fetch.pointer + k) % RING != line
          "line rewritten while an accepted fetch may still read it";
      endif;
    endfor;
  endif;
  pool[line] := pool_write.content;
  undefine pool_write.line;
  undefine pool_write.content;
  pool_write.valid := false;
  pool_ack := true;
end;

rule "index write lands"
  index_write.valid
==>
var e: entry_t;
begin
  e := index_write.entry;
  if e.count > 0 then
    for k: 0..MAX_LINES-1 do
      if k < e.count then
        assert pool[(e.pointer + k) % RING].written
          & pool[(e.pointer + k) % RING].ctu = e.ctu
          & pool[(e.pointer + k) % RING].version = e.version
          "index entry published before its lines";
      endif;
    endfor;
    truth[e.ctu][index_write.tile].status := stored;
    truth[e.ctu][index_write.tile].version := e.version;
  elsif e.dropped then
    truth[event.ctu][index_write.tile].status := marked;
    undefine truth[event.ctu][index_write.tile].version;
  endif;
  index[index_write.slot][index_write.tile] := e;
  undefine index_write.slot;
  undefine index_write.tile;
  undefine index_write.entry;
  index_write.valid := false;
  index_ack := true;
end;

rule "allocator takes pool ack"
  pool_ack
==>
begin
  switch phase
    case write_lines:
      if step = event.count then
        phase := write_index;
      endif;
    case write_index, done:
      assert !PUBLISH_AFTER_LINES "pool ack after the index write";
    else
      error "pool ack that the allocator does not expect";
  endswitch;
  pool_ack := false;
end;

rule "allocator takes index ack"
  index_ack
==>
begin
  switch phase
    case clear_slot:
      if step = TILES then
        phase := publish;
      endif;
    case publish, make_room, fence, write_lines, write_index:
      assert !NEWEST_AFTER_CLEAR "index ack that the allocator does not expect";
    case done:
    else
      error "index ack that the allocator does not expect";
  endswitch;
  index_ack := false;
end;

rule "allocator finishes"
  phase = done & !index_write.valid & !index_ack & !pool_write.valid & !pool_ack
==>
begin
  finish_event();
end;


-- fetch
ruleset relation: 0..2; c: ctu_t; t: tile_t do
  rule "request"
    fetch.phase = fetch_idle
  ==>
  begin
    fetch.phase := judging;
    fetch.picture := (relation = 2 ? PICTURES - 1 : relation);
    fetch.ctu := c;
    fetch.tile := t;
  end;
end;

rule "decision"
  fetch.phase = judging
==>
var outcome: outcome_t;
    e: entry_t;
begin
  outcome := judge(fetch.picture, fetch.ctu, fetch.tile);
  assert outcome = expected(fetch.picture, fetch.ctu, fetch.tile)
    "fetch outcome differs from the stream's history";
  switch outcome
    case outcome_wait:
    case outcome_error:
      undefine fetch;
      fetch.phase := fetch_idle;
    case outcome_data:
      e := index[slot_of(fetch.ctu)][fetch.tile];
      fetch.count := e.count;
      fetch.pointer := e.pointer;
      fetch.version := e.version;
      fetch.evicted := false;
      fetch.phase := accepting;
  endswitch;
end;

rule "accept"
  fetch.phase = accepting
==>
begin
  if RECHECK_AT_ACCEPT & (fetch.evicted | fetch.picture != 0
                          | !resident(fetch.ctu) | !picture_open) then
    undefine fetch;
    fetch.phase := fetch_idle;
  else
    fetch.done := 0;
    fetch.before_clear := false;
    undefine fetch.evicted;
    fetch.phase := reading;
  endif;
end;

rule "read line"
  fetch.phase = reading
==>
var c: content_t;
begin
  c := pool[(fetch.pointer + fetch.done) % RING];
  assert c.written "unwritten line returned as data";
  assert c.picture = fetch.picture & c.ctu = fetch.ctu
    & c.tile = fetch.tile & c.version = fetch.version
    "stale line returned as data";
  fetch.done := fetch.done + 1;
  if fetch.done = fetch.count then
    if fetch.before_clear then
      fence_count := fence_count - 1;
    endif;
    undefine fetch;
    fetch.phase := fetch_idle;
    scrub();
  endif;
end;


startstate
begin
  picture_open := false;
  oldest := 0;
  newest := -1;
  head := 0;
  used := 0;
  undefine length;
  for s: slot_t do
    for t: tile_t do
      index[s][t].count := 0;
      index[s][t].dropped := false;
      undefine index[s][t].pointer;
      undefine index[s][t].ctu;
      undefine index[s][t].version;
    endfor;
  endfor;
  for l: line_t do
    pool[l].written := false;
    undefine pool[l].picture;
    undefine pool[l].ctu;
    undefine pool[l].tile;
    undefine pool[l].version;
  endfor;
  undefine pool_write;
  pool_write.valid := false;
  pool_ack := false;
  undefine index_write;
  index_write.valid := false;
  index_ack := false;
  phase := idle;
  undefine event;
  undefine step;
  undefine first_line;
  fence_count := 0;
  undefine truth;
  undefine fetch;
  fetch.phase := fetch_idle;
end;


liveness "a waiting fetch resolves"
  fetch.phase != judging | judge(fetch.picture, fetch.ctu, fetch.tile) != outcome_wait;
