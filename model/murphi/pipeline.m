-- Fetch accept pipeline model

const
  DECODE_INTERVAL: 3;
  WINDOW: 7;

  -- first pool write after an eviction at edge C is at C + FENCE or later
  FENCE: 8;
  -- edges from the slot clear write to the newest CTU advance
  NEWEST_GAP: 1;

  -- protocol rules, each false gives a known counterexample
  RECHECK_AT_ACCEPT: true;
  RESERVE_BY_COUNT: true;
  WRITES_YIELD: true;
  PUBLISH_AFTER_LINES: true;

type
  count_t: 1..WINDOW;
  age_t: 0..WINDOW;
  macro_t: 0..2;
  kind_t: enum { none, old_tile, new_tile, other_tile };
  entry_t: enum { old_entry, cleared_entry, new_entry };
  outcome_t: enum { outcome_wait, outcome_error, outcome_data };
  allocator_t: enum { idle, evicted, cleared, advanced, published };

  request_t: record
    kind: kind_t;
    count: count_t;
    parity: 0..1;
  end;

var
  -- line counts of the evicted CTU's tile (old) and of the opening CTU's tile (new)
  old_count: count_t;
  new_count: count_t;

  -- request port and decision
  request: request_t;
  lookup_valid: boolean;
  lookup: entry_t;
  ready: boolean;
  staged: record
    request: request_t;
    outcome: outcome_t;
    entry: entry_t;
  end;

  -- bank: read of each coming edge (0 none, 1 + macro), cycles since the last reading accept
  schedule: array [1..WINDOW] of macro_t;
  since_accept: age_t;

  -- youngest accepted fetch that reads the old tile's lines
  old_reader: age_t;

  -- residency and the old and new CTUs' shared index entry
  old_resident: boolean;
  newest_advanced: boolean;
  index_entry: entry_t;

  -- allocator
  allocator: allocator_t;
  since_evict: 0..FENCE;
  since_clear: 0..1;
  since_publish: 0..3;
  written: 0..WINDOW;
  write_wait: 0..3;


function request_count(r: request_t): count_t;
begin
  switch r.kind
    case old_tile: return old_count;
    case new_tile: return new_count;
    else return r.count;
  endswitch;
end;

function request_parity(r: request_t): 0..1;
begin
  if r.kind = other_tile then
    return r.parity;
  endif;
  return 0;
end;

-- outcome rules and bank reservation, judged in the decision cycle
function judge(r: request_t; e: entry_t): outcome_t;
var outcome: outcome_t;
    needed: age_t;
begin
  outcome := outcome_data;
  switch r.kind
    case old_tile:
      if !old_resident | e = cleared_entry then
        return outcome_error;
      endif;
    case new_tile:
      if !newest_advanced | e = cleared_entry then
        return outcome_wait;
      endif;
    else
  endswitch;

  needed := DECODE_INTERVAL;
  if RESERVE_BY_COUNT & request_count(r) > needed then
    needed := request_count(r);
  endif;
  -- accept edge is two edges after this decision cycle
  if since_accept + 2 < needed then
    return outcome_wait;
  endif;
  return outcome;
end;


ruleset choice: 0..16; go_index: boolean do
  rule "clock edge"
    (ready & request.kind != none) | request.kind = none | choice = 0
  ==>
  var accept: boolean;
      read_macro: macro_t;
      wanted: boolean;
      line: age_t;
      decision: outcome_t;
      fetch_count: count_t;
      fetch_parity: 0..1;
      first: age_t;
      progress: boolean;
      old_entry_before: entry_t;
  begin
    accept := ready & request.kind != none;
    read_macro := schedule[1];
    old_entry_before := index_entry;

    -- decision of the cycle that this edge ends
    if lookup_valid & !ready then
      decision := judge(request, lookup);
    else
      decision := outcome_wait;
    endif;

    -- age the read trackers
    if !isundefined(old_reader) then
      if old_reader = WINDOW then
        undefine old_reader;
      else
        old_reader := old_reader + 1;
      endif;
    endif;

    -- count edges since the allocator's steps
    if allocator != idle & since_evict < FENCE then
      since_evict := since_evict + 1;
    endif;
    if (allocator = cleared | allocator = advanced) & since_clear < 1 then
      since_clear := since_clear + 1;
    endif;
    if allocator = published & since_publish < 3 then
      since_publish := since_publish + 1;
    endif;

    -- allocator index and residency steps
    progress := go_index;
    while progress do
      progress := false;
      switch allocator
        case idle:
          old_resident := false;
          allocator := evicted;
          since_evict := 0;
        case evicted:
          index_entry := cleared_entry;
          allocator := cleared;
          since_clear := 0;
          progress := NEWEST_GAP = 0;
        case cleared:
          if since_clear >= NEWEST_GAP | NEWEST_GAP = 0 then
            newest_advanced := true;
            allocator := advanced;
          endif;
        case advanced:
          if (PUBLISH_AFTER_LINES & written = new_count)
             | (!PUBLISH_AFTER_LINES & written + 1 >= new_count) then
            index_entry := new_entry;
            allocator := published;
            since_publish := 0;
          endif;
        else
      endswitch;
    endwhile;

    -- pool write of the new tile's next line
    wanted := allocator != idle & written < new_count;
    if wanted & since_evict < FENCE then
      wanted := false;
    endif;
    if wanted then
      line := written;
      if WRITES_YIELD & read_macro = 1 + line % 2 then
        assert write_wait < 2 "write waited more than two edges";
        write_wait := write_wait + 1;
      else
        assert read_macro != 1 + line % 2 "read and write of one macro at one edge";
        if !isundefined(old_reader) & line < old_count then
          assert old_reader > WINDOW + 1 - old_count + line
            "freed line written before its last read";
        endif;
        written := written + 1;
        write_wait := 0;
      endif;
    else
      write_wait := 0;
    endif;

    -- move the schedule on
    for j: 1..WINDOW-1 do
      schedule[j] := schedule[j + 1];
    endfor;
    schedule[WINDOW] := 0;

    -- accept edge
    if accept then
      if staged.outcome = outcome_data & staged.request.kind = old_tile
         & !old_resident & RECHECK_AT_ACCEPT then
        staged.outcome := outcome_error;
      endif;
      if staged.request.kind = old_tile & !old_resident then
        assert staged.outcome = outcome_error
          "fetch accepted at or after its CTU's eviction is not an error fetch";
      endif;
      if staged.outcome = outcome_data then
        if staged.request.kind != other_tile then
          assert (staged.request.kind = old_tile & staged.entry = old_entry)
            | (staged.request.kind = new_tile & staged.entry = new_entry)
            "data fetch used another CTU's index entry";
        endif;
        if staged.request.kind = new_tile then
          assert written = new_count "fetch accepted before its lines were written";
          assert since_publish >= 3 "fetch accepted within three edges of its index write";
        endif;
        fetch_count := request_count(staged.request);
        fetch_parity := request_parity(staged.request);
        first := WINDOW + 1 - fetch_count;
        for j: 1..WINDOW do
          if j >= first then
            assert schedule[j] = 0 "two reads in one bank at one edge";
            schedule[j] := 1 + (fetch_parity + j - first) % 2;
          endif;
        endfor;
        since_accept := 0;
        if staged.request.kind != other_tile then
          if staged.entry = old_entry then
            old_reader := 0;
          endif;
        endif;
      elsif since_accept < WINDOW then
        since_accept := since_accept + 1;
      endif;
      undefine staged;
    elsif since_accept < WINDOW then
      since_accept := since_accept + 1;
    endif;

    -- ready register and the decided fetch
    if decision != outcome_wait then
      ready := true;
      staged.request := request;
      staged.outcome := decision;
      if request.kind != other_tile then
        staged.entry := lookup;
      endif;
    else
      ready := false;
    endif;

    -- index lookup returns the entry from before this edge's write
    if request.kind != none & !accept then
      lookup_valid := true;
      if request.kind = other_tile then
        undefine lookup;
      else
        lookup := old_entry_before;
      endif;
    else
      lookup_valid := false;
      undefine lookup;
    endif;

    -- requests stay on the port until accepted
    if accept | request.kind = none then
      undefine request;
      if choice = 0 then
        request.kind := none;
      elsif choice = 1 then
        request.kind := old_tile;
      elsif choice = 2 then
        request.kind := new_tile;
      else
        request.kind := other_tile;
        request.count := 1 + (choice - 3) % WINDOW;
        request.parity := (choice - 3) / WINDOW;
      endif;
    endif;
  end;
end;


-- The new tile takes 1, 4 or 7 lines, which keeps the run short.
ruleset old_lines: count_t; new_choice: 0..2 do
  startstate
  begin
    old_count := old_lines;
    new_count := 1 + 3 * new_choice;
    undefine request;
    request.kind := none;
    lookup_valid := false;
    undefine lookup;
    ready := false;
    undefine staged;
    for j: 1..WINDOW do
      schedule[j] := 0;
    endfor;
    since_accept := WINDOW;
    undefine old_reader;
    old_resident := true;
    newest_advanced := false;
    index_entry := old_entry;
    allocator := idle;
    since_evict := 0;
    since_clear := 0;
    since_publish := 0;
    written := 0;
    write_wait := 0;
  end;
end;
