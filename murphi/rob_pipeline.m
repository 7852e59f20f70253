const
  WINDOW: 2;
  BANKS: 1;
  PSN_RANGE: 8;
  CONNECTIONS: 2;
  CONTEXTS: 2;
  WAYS: 2;
  PENDING_WRITES: 2;
  CACHE_ENTRIES: 1;
  HANDLES: 3;
  STREAM_LENGTH_0: 4;
  STREAM_LENGTH_1: 2;
  REPEATS: 1;
  AGE_LIMIT: 1;
  DUE_WAIT_LIMIT: 2;
  RELEASE_LOSSES: 1;
  DRAIN_LIMIT: 16;

  -- a drained table write is 0 forgotten, 1 searchable until the older lookups decide (deadlocks),
  -- 2 written into the read data of the lookups in flight
  DRAINED_WRITE_RULE: 2;

  -- fixes, each false brings back the fault it removes
  HEAD_AFTER_PREVIOUS_CYCLE: true;
  HIT_NEEDS_ALLOCATED: true;
  AGES_IN_FLOPS: true;
  WAIT_FOR_HEAD_SLOT: true;
  EARLY_SKIP: true;
  REBASE_BEYOND_WINDOW: true;

  -- starving a due read needs more active contexts than cache lines plus the due one, so at
  -- these sizes the forced read never acts
  FORCED_DUE_READ: true;

type
  psn_t: 0..PSN_RANGE-1;
  connection_t: 0..CONNECTIONS-1;
  context_t: 0..CONTEXTS-1;
  context_search_t: 0..CONTEXTS;
  way_t: 0..WAYS-1;
  way_search_t: 0..WAYS;
  slot_t: 0..WINDOW-1;
  line_t: 0..CACHE_ENTRIES-1;
  line_search_t: 0..CACHE_ENTRIES;
  pending_t: 0..PENDING_WRITES-1;
  pending_count_t: 0..PENDING_WRITES;
  handle_t: scalarset(HANDLES);
  stream_t: 0..PSN_RANGE;
  age_t: 0..AGE_LIMIT;
  arrival_t: enum { NO_ARRIVAL, IN_ORDER, AHEAD, REPEAT, LOSE };
  outcome_t: enum { WAIT, SKIP, CUT_THROUGH, STORE, REBASE, DUPLICATE, OVERRUN, NO_CONTEXT };
  context_flags: array[context_t] of boolean;
  event_t: enum { RUN_PAUSED, HEAD_SLOT_WAIT, CONTEXT_REBASED, DUPLICATE_RETURNED, CUT_THROUGH_RELEASED, BANK_YIELDED,
    HEAD_STORED_BEHIND, CACHE_LINE_WAIT, LINE_WRITTEN_BACK, HIT_IN_WRITE_BUFFER, WRITE_BUFFER_FULL, DRAIN_UNDER_LOOKUP,
    DUE_READ, IDLE_FREED, FREEING_DEFERRED, GAP_SKIPPED, ARRIVAL_SKIPPED_GAP, RELEASED_GAP_SKIPPED,
    ARRIVAL_BEHIND_SKIP };

  handle_record: record
    busy: boolean;
    connection: connection_t;
    psn: psn_t;
    late: boolean;
  end;

  table_entry: record
    valid: boolean;
    context: context_t;
    tag: connection_t;
  end;

  write_entry: record
    install: boolean;
    way: way_t;
    context: context_t;
    tag: connection_t;
    drained: boolean;
    entering: boolean;
    lookups_left: 0..2;
  end;

  lookup_register: record
    handle: handle_t;
    snapshot: array[way_t] of table_entry;
  end;

  descriptor: record
    handle: handle_t;
    context: context_t;
    no_context: boolean;
    fresh: boolean;
    way: way_t;
    head: psn_t;
  end;

  cache_line: record
    context: context_t;
    head: psn_t;
    way: way_t;
  end;

  rf_word: record
    head: psn_t;
    way: way_t;
  end;

  context_record: record
    allocated: boolean;
    slot: array[slot_t] of handle_t;
    gap_age: age_t;
    idle_age: age_t;
    owner: connection_t;
  end;

var
  handle: array[handle_t] of handle_record;
  next: array[connection_t] of stream_t;
  ahead: array[connection_t] of boolean;
  repeats_left: 0..REPEATS;
  last_released: array[connection_t] of psn_t;
  settled: array[connection_t] of array[psn_t] of boolean;

  table: array[way_t] of table_entry;
  pending: array[pending_t] of write_entry;
  pending_count: pending_count_t;
  lookup1: lookup_register;
  lookup2: lookup_register;
  context_stage: descriptor;
  window_stage: descriptor;
  line: array[line_t] of cache_line;
  rf: array[context_t] of rf_word;
  context: array[context_t] of context_record;
  run: context_t;
  release_losses: 0..RELEASE_LOSSES;
  due_wait: 0..DUE_WAIT_LIMIT + 1;
  release_out: handle_t;
  return_out: handle_t;
  quiet_cycles: 0..DRAIN_LIMIT;

function stream_length(c: connection_t): stream_t;
begin
  if c = 0 then
    return STREAM_LENGTH_0;
  endif;
  return STREAM_LENGTH_1;
end;

function distance(later: psn_t; earlier: psn_t): psn_t;
begin
  return (later + PSN_RANGE - earlier) % PSN_RANGE;
end;

function initial_head(psn: psn_t): psn_t;
begin
  if psn < WINDOW then
    return 0;
  endif;
  return distance(psn, WINDOW / 2);
end;

-- a descriptor is in order when every earlier PSN of its connection has been stored, released
-- or skipped
function first_unsettled(c: connection_t): stream_t;
begin
  for psn: psn_t do
    if psn < stream_length(c) & !settled[c][psn] then
      return psn;
    endif;
  end;
  return stream_length(c);
end;

function line_of(x: context_t): line_search_t;
begin
  for i: line_t do
    if !isundefined(line[i].context) then
      if line[i].context = x then
        return i;
      endif;
    endif;
  end;
  return CACHE_ENTRIES;
end;

function cached_head(x: context_t): psn_t;
var
  i: line_search_t;
begin
  i := line_of(x);
  assert i != CACHE_ENTRIES "head of a context that is not cached";
  return line[i].head;
end;

function held(x: context_t; psn: psn_t): boolean;
begin
  return !isundefined(context[x].slot[psn % WINDOW]);
end;

function empty_window(x: context_t): boolean;
begin
  for s: slot_t do
    if !isundefined(context[x].slot[s]) then
      return false;
    endif;
  end;
  return true;
end;

function cached_or_rf_head(x: context_t): psn_t;
begin
  if line_of(x) != CACHE_ENTRIES then
    return cached_head(x);
  endif;
  return rf[x].head;
end;

function gap_open(x: context_t): boolean;
begin
  return context[x].allocated & !empty_window(x) & !held(x, cached_or_rf_head(x));
end;

function due(x: context_t): boolean;
begin
  if !context[x].allocated then
    return false;
  endif;
  if empty_window(x) then
    return context[x].idle_age = AGE_LIMIT;
  endif;
  return gap_open(x) & context[x].gap_age = AGE_LIMIT;
end;

-- pin marks contexts at the window or context stage, in a run, or with the head slot held
function victim(pin: context_flags): line_search_t;
begin
  for i: line_t do
    if isundefined(line[i].context) then
      return i;
    endif;
  end;
  for i: line_t do
    if !pin[line[i].context] then
      return i;
    endif;
  end;
  return CACHE_ENTRIES;
end;

procedure fill_line(i: line_t; x: context_t);
begin
  if !isundefined(line[i].context) then
    rf[line[i].context].head := line[i].head;
    rf[line[i].context].way := line[i].way;
  endif;
  line[i].context := x;
  if isundefined(rf[x].head) then
    undefine line[i].head;
    undefine line[i].way;
  else
    line[i].head := rf[x].head;
    line[i].way := rf[x].way;
  endif;
end;

function in_flight(x: context_t): boolean;
begin
  if !isundefined(context_stage.handle) then
    if !context_stage.no_context & context_stage.context = x then
      return true;
    endif;
  endif;
  if !isundefined(window_stage.handle) then
    if !window_stage.no_context & window_stage.context = x then
      return true;
    endif;
  endif;
  return false;
end;

-- a repeat, or a PSN that arrives after a later one, is assumed to reach the lookup before its
-- context's idle time runs out
function late_before_decision(c: connection_t): boolean;
begin
  if !isundefined(lookup1.handle) then
    if handle[lookup1.handle].connection = c & handle[lookup1.handle].late then
      return true;
    endif;
  endif;
  if !isundefined(lookup2.handle) then
    if handle[lookup2.handle].connection = c & handle[lookup2.handle].late then
      return true;
    endif;
  endif;
  return false;
end;

function busy_handles(): 0..HANDLES;
var
  n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if handle[h].busy then
      n := n + 1;
    endif;
  end;
  return n;
end;

function live(c: connection_t): boolean;
begin
  for x: context_t do
    if context[x].allocated & context[x].owner = c then
      return true;
    endif;
  end;
  return false;
end;

-- table view of a lookup: its read data, then drained entries, then waiting entries, oldest first
function view(r: lookup_register; w: way_t): table_entry;
var
  entry: table_entry;
begin
  entry := r.snapshot[w];
  for k: pending_t do
    if k < pending_count then
      if pending[k].way = w then
        entry.valid := pending[k].install;
        if pending[k].install then
          entry.context := pending[k].context;
          entry.tag := pending[k].tag;
        else
          undefine entry.context;
          undefine entry.tag;
        endif;
      endif;
    endif;
  end;
  return entry;
end;

function hit_way(r: lookup_register): way_search_t;
var
  entry: table_entry;
begin
  for w: way_t do
    entry := view(r, w);
    if entry.valid then
      if entry.tag = handle[r.handle].connection & (context[entry.context].allocated | !HIT_NEEDS_ALLOCATED) then
        return w;
      endif;
    endif;
  end;
  return WAYS;
end;

function free_way(r: lookup_register): way_search_t;
var
  entry: table_entry;
begin
  for w: way_t do
    entry := view(r, w);
    if !entry.valid then
      return w;
    endif;
  end;
  return WAYS;
end;

function free_context(): context_search_t;
begin
  for x: context_t do
    if !context[x].allocated then
      return x;
    endif;
  end;
  return CONTEXTS;
end;

procedure push_write(install: boolean; w: way_t; x: context_t; c: connection_t);
begin
  assert pending_count < PENDING_WRITES "pending-write buffer overflow";
  pending[pending_count].install := install;
  pending[pending_count].way := w;
  if install then
    pending[pending_count].context := x;
    pending[pending_count].tag := c;
  else
    undefine pending[pending_count].context;
    undefine pending[pending_count].tag;
  endif;
  pending[pending_count].drained := false;
  pending[pending_count].entering := true;
  pending[pending_count].lookups_left := 0;
  pending_count := pending_count + 1;
end;

procedure remove_write(k: pending_t);
begin
  for j: pending_t do
    if j >= k & j + 1 < pending_count then
      pending[j] := pending[j + 1];
    endif;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

-- one decision retires one lookup that read the table before each drained entry was written
procedure retire_drained();
var
  k: pending_count_t;
begin
  for j: pending_t do
    if j < pending_count then
      if pending[j].drained then
        pending[j].lookups_left := pending[j].lookups_left - 1;
      endif;
    endif;
  end;
  k := 0;
  while k < pending_count do
    if pending[k].drained & pending[k].lookups_left = 0 then
      remove_write(k);
    else
      k := k + 1;
    endif;
  end;
end;

procedure clear_context(x: context_t);
var
  i: line_search_t;
begin
  context[x].allocated := false;
  undefine context[x].owner;
  context[x].gap_age := 0;
  context[x].idle_age := 0;
  i := line_of(x);
  if i != CACHE_ENTRIES then
    undefine line[i];
  endif;
end;

procedure skip_gap(i: line_t; x: context_t);
begin
  while !held(x, line[i].head) do
    settled[context[x].owner][line[i].head] := true;
    line[i].head := (line[i].head + 1) % PSN_RANGE;
  end;
end;

procedure free_handle(h: handle_t);
begin
  assert handle[h].busy "a handle left twice";
  handle[h].busy := false;
  undefine handle[h].connection;
  undefine handle[h].psn;
  undefine handle[h].late;
end;

procedure release(x: context_t; h: handle_t);
var
  i: line_search_t;
begin
  i := line_of(x);
  assert isundefined(release_out) "release without a credit";
  assert handle[h].busy & handle[h].connection = context[x].owner "released with the wrong key";
  assert handle[h].psn = line[i].head "released PSN rebuilt wrongly";
  release_out := h;
  line[i].head := (line[i].head + 1) % PSN_RANGE;
end;

procedure clock(kind: arrival_t; c: connection_t; h: handle_t; release_taken: boolean; return_taken: boolean; tick: boolean);
var
  x: context_t;
  y: context_search_t;
  i: line_search_t;
  w: way_search_t;
  head: psn_t;
  psn: psn_t;
  offset: psn_t;
  outcome: outcome_t;
  window_moves: boolean;
  context_moves: boolean;
  decide_moves: boolean;
  table_busy: boolean;
  engine_wants: boolean;
  engine_releases: boolean;
  rf_busy: boolean;
  forced: boolean;
  sampled_head: psn_t;
  skipped: context_search_t;
  entry: table_entry;
  pin: context_flags;
  arrived: context_flags;
  was_open: context_flags;
  start_head: array[context_t] of psn_t;
  seen: array[event_t] of boolean;
begin
  for e: event_t do
    seen[e] := false;
  end;

  -- state at the start of the cycle
  for z: context_t do
    arrived[z] := false;
    pin[z] := false;
    was_open[z] := gap_open(z);
    if was_open[z] then
      start_head[z] := cached_or_rf_head(z);
    else
      undefine start_head[z];
    endif;
    if context[z].allocated & line_of(z) != CACHE_ENTRIES then
      pin[z] := held(z, cached_head(z));
    endif;
  end;
  if !isundefined(run) then
    pin[run] := true;
  endif;
  if !isundefined(window_stage.handle) then
    if !window_stage.no_context then
      pin[window_stage.context] := true;
    endif;
  endif;
  undefine sampled_head;
  if !isundefined(context_stage.handle) then
    if !context_stage.no_context then
      pin[context_stage.context] := true;
      if context_stage.fresh then
        sampled_head := initial_head(handle[context_stage.handle].psn);
      else
        sampled_head := cached_or_rf_head(context_stage.context);
      endif;
    endif;
  endif;

  -- egress and handle return
  if release_taken & !isundefined(release_out) then
    psn := handle[release_out].psn;
    if !isundefined(last_released[handle[release_out].connection]) then
      offset := distance(psn, last_released[handle[release_out].connection]);
      assert offset != 0 & offset < PSN_RANGE / 2 "egress PSNs of a connection out of order";
    endif;
    last_released[handle[release_out].connection] := psn;
    free_handle(release_out);
    undefine release_out;
  endif;
  if return_taken & !isundefined(return_out) then
    free_handle(return_out);
    undefine return_out;
  endif;

  -- release engine request
  if isundefined(run) then
    for z: context_t do
      if isundefined(run) & context[z].allocated & line_of(z) != CACHE_ENTRIES then
        if held(z, cached_head(z)) then
          run := z;
        endif;
      endif;
    end;
  endif;
  engine_wants := !isundefined(run) & isundefined(release_out);
  if !isundefined(run) & !engine_wants then
    seen[RUN_PAUSED] := true;
  endif;
  engine_releases := engine_wants;

  -- due gap of a cached context, skipped ahead of the window stage as in the release engine
  skipped := CONTEXTS;
  for z: context_t do
    if skipped = CONTEXTS & due(z) & !empty_window(z) & line_of(z) != CACHE_ENTRIES then
      skipped := z;
    endif;
  end;
  if skipped != CONTEXTS then
    seen[GAP_SKIPPED] := true;
    skip_gap(line_of(skipped), skipped);
    pin[skipped] := true;
  endif;

  -- window stage
  window_moves := true;
  if !isundefined(window_stage.handle) then
    if window_stage.no_context then
      outcome := NO_CONTEXT;
    elsif window_stage.context = skipped then
      -- an arrival never meets a skip of its own context: it is judged again in the next cycle
      seen[ARRIVAL_BEHIND_SKIP] := true;
      outcome := WAIT;
    else
      x := window_stage.context;
      if HEAD_AFTER_PREVIOUS_CYCLE then
        head := cached_head(x);
      else
        head := window_stage.head;
      endif;
      assert head = cached_head(x) "window stage judged against a stale head";
      psn := handle[window_stage.handle].psn;
      offset := distance(psn, head);
      if offset >= PSN_RANGE / 2 then
        outcome := DUPLICATE;
      elsif offset < WINDOW then
        if held(x, psn) then
          outcome := DUPLICATE;
        elsif offset = 0 & empty_window(x) & !engine_wants & isundefined(release_out) then
          outcome := CUT_THROUGH;
        else
          outcome := STORE;
        endif;
      elsif held(x, head) then
        if WAIT_FOR_HEAD_SLOT then
          outcome := WAIT;
        else
          outcome := OVERRUN;
        endif;
      elsif !empty_window(x) then
        if EARLY_SKIP then
          outcome := SKIP;
        else
          outcome := OVERRUN;
        endif;
      elsif REBASE_BEYOND_WINDOW then
        outcome := REBASE;
      else
        outcome := OVERRUN;
      endif;
    endif;

    switch outcome
    case WAIT:
      if !seen[ARRIVAL_BEHIND_SKIP] then
        seen[HEAD_SLOT_WAIT] := true;
      endif;
      window_moves := false;
    case SKIP:
      seen[ARRIVAL_SKIPPED_GAP] := true;
      if settled[context[x].owner][head] then
        seen[RELEASED_GAP_SKIPPED] := true;
      endif;
      skip_gap(line_of(x), x);
      window_moves := false;
    case DUPLICATE, OVERRUN, NO_CONTEXT:
      if !isundefined(return_out) then
        window_moves := false;
      else
        if outcome = OVERRUN then
          assert exists s: slot_t do isundefined(context[x].slot[s]) endexists "an overrun was returned from a full window";
          assert first_unsettled(context[x].owner) < psn "an in-order descriptor was returned as an overrun";
          assert !empty_window(x) "an arrival after a burst loss was returned as an overrun";
        elsif outcome = DUPLICATE then
          seen[DUPLICATE_RETURNED] := true;
        endif;
        return_out := window_stage.handle;
      endif;
    case CUT_THROUGH:
      seen[CUT_THROUGH_RELEASED] := true;
      settled[context[x].owner][psn] := true;
      release(x, window_stage.handle);
    case STORE, REBASE:
      -- the arrival takes the bank unless the release has already lost RELEASE_LOSSES times in a row
      if engine_wants & psn % BANKS = cached_head(run) % BANKS then
        if release_losses = RELEASE_LOSSES then
          seen[BANK_YIELDED] := true;
          window_moves := false;
        else
          engine_releases := false;
          release_losses := release_losses + 1;
        endif;
      endif;
      if window_moves then
        -- a re-base moves the head as at allocation, and the PSNs it passes over are settled
        -- like those of a skipped gap
        if outcome = REBASE then
          seen[CONTEXT_REBASED] := true;
          i := line_of(x);
          while line[i].head != distance(psn, WINDOW / 2) do
            settled[context[x].owner][line[i].head] := true;
            line[i].head := (line[i].head + 1) % PSN_RANGE;
          end;
        elsif offset = 0 then
          seen[HEAD_STORED_BEHIND] := true;
        endif;
        context[x].slot[psn % WINDOW] := window_stage.handle;
        settled[context[x].owner][psn] := true;
      endif;
    endswitch;
    if window_moves & !window_stage.no_context then
      arrived[x] := true;
    endif;
  endif;

  -- release engine
  if engine_releases then
    x := run;
    head := cached_head(x);
    release(x, context[x].slot[head % WINDOW]);
    undefine context[x].slot[head % WINDOW];
    release_losses := 0;
    if !held(x, cached_head(x)) then
      undefine run;
    endif;
  endif;
  if window_moves then
    undefine window_stage;
  endif;

  -- context stage
  forced := false;
  if FORCED_DUE_READ & due_wait = DUE_WAIT_LIMIT then
    forced := exists z: context_t do due(z) & line_of(z) = CACHE_ENTRIES endexists;
  endif;
  context_moves := isundefined(window_stage.handle);
  rf_busy := false;
  if !isundefined(context_stage.handle) & context_moves & !context_stage.no_context then
    x := context_stage.context;
    if line_of(x) = CACHE_ENTRIES then
      i := victim(pin);
      if i = CACHE_ENTRIES | forced & !context_stage.fresh then
        if !forced then
          seen[CACHE_LINE_WAIT] := true;
        endif;
        context_moves := false;
      else
        if !isundefined(line[i].context) then
          seen[LINE_WRITTEN_BACK] := true;
        endif;
        rf_busy := true;
        fill_line(i, x);
        if context_stage.fresh then
          line[i].head := initial_head(handle[context_stage.handle].psn);
          line[i].way := context_stage.way;
        endif;
      endif;
    endif;
  endif;
  if context_moves & !isundefined(context_stage.handle) then
    window_stage := context_stage;
    if !context_stage.no_context then
      window_stage.head := sampled_head;
    endif;
    undefine context_stage;
  endif;

  -- lookup decision
  decide_moves := isundefined(context_stage.handle);
  if !isundefined(lookup2.handle) & decide_moves then
    w := hit_way(lookup2);
    if w != WAYS then
      entry := view(lookup2, w);
      x := entry.context;
      if !lookup2.snapshot[w].valid then
        seen[HIT_IN_WRITE_BUFFER] := true;
      endif;
      assert context[x].allocated & context[x].owner = handle[lookup2.handle].connection "lookup hit a context of another connection";
      context_stage.handle := lookup2.handle;
      context_stage.context := x;
      context_stage.no_context := false;
      context_stage.fresh := false;
      undefine context_stage.way;
    else
      y := free_context();
      w := free_way(lookup2);
      if y = CONTEXTS | w = WAYS then
        context_stage.handle := lookup2.handle;
        context_stage.no_context := true;
        context_stage.fresh := false;
        undefine context_stage.context;
        undefine context_stage.way;
      elsif pending_count = PENDING_WRITES then
        seen[WRITE_BUFFER_FULL] := true;
        decide_moves := false;
      else
        assert !live(handle[lookup2.handle].connection) "two contexts for one connection";
        context[y].allocated := true;
        context[y].owner := handle[lookup2.handle].connection;
        context[y].gap_age := 0;
        context[y].idle_age := 0;
        push_write(true, w, y, handle[lookup2.handle].connection);
        context_stage.handle := lookup2.handle;
        context_stage.context := y;
        context_stage.no_context := false;
        context_stage.fresh := true;
        context_stage.way := w;
      endif;
    endif;
    if decide_moves then
      undefine context_stage.head;
      retire_drained();
    endif;
  endif;
  if decide_moves then
    lookup2 := lookup1;
    undefine lookup1;
  endif;

  -- arrival stage reads both ways of the set
  table_busy := false;
  if (kind = IN_ORDER | kind = AHEAD | kind = REPEAT) & isundefined(lookup1.handle) then
    table_busy := true;
    handle[h].busy := true;
    handle[h].connection := c;
    handle[h].late := kind = REPEAT | kind = IN_ORDER & ahead[c];
    switch kind
    case IN_ORDER:
      handle[h].psn := next[c];
      if ahead[c] then
        next[c] := next[c] + 2;
        ahead[c] := false;
      else
        next[c] := next[c] + 1;
      endif;
    case AHEAD:
      handle[h].psn := next[c] + 1;
      ahead[c] := true;
    case REPEAT:
      handle[h].psn := next[c] - 1;
      repeats_left := repeats_left - 1;
    endswitch;
    lookup1.handle := h;
    lookup1.snapshot := table;
  endif;
  if kind = LOSE then
    if ahead[c] then
      next[c] := next[c] + 2;
      ahead[c] := false;
    else
      next[c] := next[c] + 1;
    endif;
  endif;

  -- pending-write buffer drains in a cycle without a table read
  if !table_busy then
    for k: pending_t do
      if !table_busy & k < pending_count then
        if !pending[k].drained & !pending[k].entering then
          table_busy := true;
          table[pending[k].way].valid := pending[k].install;
          if pending[k].install then
            table[pending[k].way].context := pending[k].context;
            table[pending[k].way].tag := pending[k].tag;
          else
            undefine table[pending[k].way].context;
            undefine table[pending[k].way].tag;
          endif;
          if !isundefined(lookup1.handle) | !isundefined(lookup2.handle) then
            seen[DRAIN_UNDER_LOOKUP] := true;
          endif;
          if DRAINED_WRITE_RULE = 2 then
            if !isundefined(lookup1.handle) then
              lookup1.snapshot[pending[k].way] := table[pending[k].way];
            endif;
            if !isundefined(lookup2.handle) then
              lookup2.snapshot[pending[k].way] := table[pending[k].way];
            endif;
          endif;
          pending[k].drained := true;
          pending[k].lookups_left := 0;
          if !isundefined(lookup1.handle) then
            pending[k].lookups_left := pending[k].lookups_left + 1;
          endif;
          if !isundefined(lookup2.handle) then
            pending[k].lookups_left := pending[k].lookups_left + 1;
          endif;
          if pending[k].lookups_left = 0 | DRAINED_WRITE_RULE != 1 then
            remove_write(k);
          endif;
        endif;
      endif;
    end;
  endif;

  -- other due contexts, one a cycle: an idle one is freed, and an uncached gap is read
  -- through the RF read port. A cached gap that fell due in this cycle waits for the next.
  y := CONTEXTS;
  if !rf_busy & skipped = CONTEXTS then
    for z: context_t do
      if y = CONTEXTS & due(z) & (empty_window(z) | line_of(z) = CACHE_ENTRIES) then
        y := z;
      endif;
    end;
  endif;
  if y != CONTEXTS then
    x := y;
    if line_of(x) = CACHE_ENTRIES then
      seen[DUE_READ] := true;
    endif;
    if empty_window(x) then
      if !in_flight(x) & !late_before_decision(context[x].owner) & pending_count < PENDING_WRITES then
        if line_of(x) != CACHE_ENTRIES then
          w := line[line_of(x)].way;
        else
          w := rf[x].way;
        endif;
        seen[IDLE_FREED] := true;
        if HIT_NEEDS_ALLOCATED then
          push_write(false, w, x, context[x].owner);
        endif;
        -- the late PSN of a freed connection is taken as lost
        if ahead[context[x].owner] then
          next[context[x].owner] := next[context[x].owner] + 2;
          ahead[context[x].owner] := false;
        endif;
        clear_context(x);
      else
        seen[FREEING_DEFERRED] := true;
        context[x].idle_age := 0;
      endif;
    else
      i := line_of(x);
      if i = CACHE_ENTRIES then
        i := victim(pin);
        if i != CACHE_ENTRIES then
          fill_line(i, x);
        endif;
      endif;
      if i != CACHE_ENTRIES then
        seen[GAP_SKIPPED] := true;
        skip_gap(i, x);
      endif;
    endif;
  endif;
  if rf_busy & exists z: context_t do due(z) & line_of(z) = CACHE_ENTRIES endexists then
    due_wait := due_wait + 1;
    assert due_wait <= DUE_WAIT_LIMIT "a due context waited too long for its RF read";
  elsif !exists z: context_t do due(z) & line_of(z) = CACHE_ENTRIES endexists then
    due_wait := 0;
  endif;

  -- ages, which without their own flops advance only when an arrival reads the context
  for z: context_t do
    if context[z].allocated & (AGES_IN_FLOPS | arrived[z]) then
      if arrived[z] | !empty_window(z) then
        context[z].idle_age := 0;
      elsif tick & context[z].idle_age < AGE_LIMIT then
        context[z].idle_age := context[z].idle_age + 1;
      endif;
      if !gap_open(z) then
        context[z].gap_age := 0;
      elsif !was_open[z] then
        context[z].gap_age := 0;
      elsif start_head[z] != cached_or_rf_head(z) then
        context[z].gap_age := 0;
      elsif tick & context[z].gap_age < AGE_LIMIT then
        context[z].gap_age := context[z].gap_age + 1;
      endif;
    endif;
  end;

  for k: pending_t do
    if k < pending_count then
      pending[k].entering := false;
    endif;
  end;

  -- collisions the model must reach. With a line per context nothing is replaced, and one line
  -- holds only the running context, so two stores in a row never meet a release.
  cover "run paused without a release credit" seen[RUN_PAUSED];
  cover "arrival waits for its head slot" seen[HEAD_SLOT_WAIT];
  cover "context re-based" seen[CONTEXT_REBASED];
  cover "duplicate returned" seen[DUPLICATE_RETURNED];
  cover "cut-through" seen[CUT_THROUGH_RELEASED];
  cover "release that lost before takes the bank" seen[BANK_YIELDED] | CACHE_ENTRIES = 1;
  cover "head slot stored behind held slots" seen[HEAD_STORED_BEHIND];
  cover "context stage waits for a cache line" seen[CACHE_LINE_WAIT] | CACHE_ENTRIES >= CONTEXTS;
  cover "cache line written back" seen[LINE_WRITTEN_BACK] | CACHE_ENTRIES >= CONTEXTS;
  cover "lookup hit on a write not in its read data" seen[HIT_IN_WRITE_BUFFER];
  cover "allocation waits for the write buffer" seen[WRITE_BUFFER_FULL];
  cover "table write drained under a lookup in flight" seen[DRAIN_UNDER_LOOKUP];
  cover "due context read from the RF" seen[DUE_READ];
  cover "idle context freed" seen[IDLE_FREED];
  cover "freeing deferred" seen[FREEING_DEFERRED];
  cover "gap skipped" seen[GAP_SKIPPED];
  cover "arrival waits behind a skip of its context" seen[ARRIVAL_BEHIND_SKIP];
  cover "gap skipped by an arrival" seen[ARRIVAL_SKIPPED_GAP] | !EARLY_SKIP;
  cover "gap of released PSNs skipped by an arrival" seen[RELEASED_GAP_SKIPPED] | !EARLY_SKIP;
end;

startstate "after the table sweep"
begin
  for h: handle_t do
    handle[h].busy := false;
    undefine handle[h].connection;
    undefine handle[h].psn;
    undefine handle[h].late;
  end;
  for c: connection_t do
    next[c] := 0;
    ahead[c] := false;
    undefine last_released[c];
    for psn: psn_t do
      settled[c][psn] := false;
    end;
  end;
  repeats_left := REPEATS;
  for w: way_t do
    table[w].valid := false;
    undefine table[w].context;
    undefine table[w].tag;
  end;
  undefine pending;
  pending_count := 0;
  undefine lookup1;
  undefine lookup2;
  undefine context_stage;
  undefine window_stage;
  undefine line;
  undefine rf;
  for x: context_t do
    context[x].allocated := false;
    undefine context[x].slot;
    undefine context[x].owner;
    context[x].gap_age := 0;
    context[x].idle_age := 0;
  end;
  undefine run;
  release_losses := 0;
  due_wait := 0;
  undefine release_out;
  undefine return_out;
  quiet_cycles := 0;
end;

ruleset c: connection_t; h: handle_t; kind: arrival_t; release_taken: boolean; return_taken: boolean; tick: boolean do
  rule "cycle with an arrival"
    (kind = IN_ORDER & next[c] < stream_length(c) |
     kind = AHEAD & !ahead[c] & next[c] + 1 < stream_length(c) |
     kind = REPEAT & repeats_left > 0 & next[c] > 0 & live(c)) &
    !handle[h].busy &
    (!release_taken | !isundefined(release_out)) &
    (!return_taken | !isundefined(return_out))
  ==>
  begin
    clock(kind, c, h, release_taken, return_taken, tick);
    quiet_cycles := 0;
  end;
end;

ruleset c: connection_t; kind: arrival_t; release_taken: boolean; return_taken: boolean; tick: boolean do
  rule "cycle without an arrival"
    (kind = NO_ARRIVAL & c = 0 | kind = LOSE & next[c] < stream_length(c)) &
    (!release_taken | !isundefined(release_out)) &
    (!return_taken | !isundefined(return_out))
  ==>
  var
    h: handle_t;
    busy_before: 0..HANDLES;
  begin
    undefine h;
    busy_before := busy_handles();
    clock(kind, c, h, release_taken, return_taken, tick);
    if kind = NO_ARRIVAL & tick & (release_taken | isundefined(release_out)) & (return_taken | isundefined(return_out)) &
       busy_handles() > 0 & busy_handles() = busy_before then
      assert quiet_cycles < DRAIN_LIMIT - 1 "descriptors do not drain with the outputs ready";
      quiet_cycles := quiet_cycles + 1;
    else
      quiet_cycles := 0;
    endif;
  end;
end;
