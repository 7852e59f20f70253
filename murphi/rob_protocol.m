const
  WINDOW: 2;
  PSN_RANGE: 8;
  CONTEXTS: 1;
  HANDLES: 3;
  NETWORK_SLOTS: 2;
  NETWORK_DUPLICATES: 1;
  FIRST_PSN: 0;
  STREAM_LENGTH_0: 4;
  STREAM_LENGTH_1: 2;

  -- fixes, each false brings back the fault it removes
  WAIT_FOR_HEAD_SLOT: true;
  EARLY_SKIP: true;
  REBASE_BEYOND_WINDOW: true;
  INITIAL_HEAD_RULE: true;
  CLAMP_OPEN_IN_RESET: true;
  MASK_WAITS_FOR_EMPTY_PATH: true;
  FLUSH_AFTER_INGRESS_DRAINS: true;

type
  psn_t: 0..PSN_RANGE-1;
  count_t: 0..PSN_RANGE;
  connection_t: 0..1;
  partition_t: enum { PART1, PART5 };
  handle_t: scalarset(HANDLES);
  network_slot_t: scalarset(NETWORK_SLOTS);
  context_t: 0..CONTEXTS-1;
  context_search_t: 0..CONTEXTS;
  slot_t: 0..WINDOW-1;
  outcome_t: enum { WAIT, SKIP, CUT_THROUGH, STORE, REBASE, DUPLICATE, OVERRUN, NO_CONTEXT };
  firmware_t: enum {
    RUNNING, DRAIN_5, SET_FLUSH_5, WAIT_IDLE_5, SET_MASK, WAIT_MASK_SET, RELEASE_HOLD_DOWN, SWITCH_OFF_5,
    POWERED_DOWN, CLEAR_RESET_5, WAIT_INIT_5, CLEAR_CLAMP_AFTER_INIT,
    SET_HOLD_UP, DRAIN_1, SET_FLUSH_1, WAIT_IDLE_1, CLEAR_MASK, WAIT_MASK_CLEAR, RELEASE_HOLD_UP, DONE
  };

  handle_record: record
    busy: boolean;
    connection: connection_t;
    psn: psn_t;
  end;

  message: record
    connection: connection_t;
    psn: psn_t;
    stale: boolean;
  end;

  reorder_context: record
    allocated: boolean;
    connection: connection_t;
    head: psn_t;
    slot: array[slot_t] of handle_t;
  end;

  partition_record: record
    powered: boolean;
    in_reset: boolean;
    init_done: boolean;
    flush: boolean;
    credit: 0..1;
    arrival: handle_t;
    context: array[context_t] of reorder_context;

    -- own buffers in the row merge, then the row stream's release buffer in the final merge
    release_buffer: handle_t;
    return_buffer: handle_t;
    final_buffer: handle_t;
  end;

var
  handle: array[handle_t] of handle_record;
  network: array[network_slot_t] of message;
  sent: array[connection_t] of count_t;
  duplicates_left: 0..NETWORK_DUPLICATES;
  ingress: handle_t;
  partition: array[partition_t] of partition_record;
  egress: handle_t;
  handle_return: handle_t;
  ingress_hold: boolean;
  power_mask: boolean;
  mask_effective: boolean;
  clamp: boolean;
  firmware: firmware_t;
  settled: array[connection_t] of array[psn_t] of boolean;
  last_released: array[connection_t] of psn_t;

function stream_length(c: connection_t): count_t;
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

function stream_index(psn: psn_t): psn_t;
begin
  return distance(psn, FIRST_PSN);
end;

-- connection 0 hashes to partition 5 and moves to partition 1 under the mask
function home(c: connection_t): partition_t;
begin
  if c = 0 & !mask_effective then
    return PART5;
  endif;
  return PART1;
end;

function running(p: partition_t): boolean;
begin
  return partition[p].powered & !partition[p].in_reset & partition[p].init_done;
end;

function initial_head(psn: psn_t): psn_t;
begin
  if !INITIAL_HEAD_RULE then
    return psn;
  endif;
  if psn < WINDOW then
    return 0;
  endif;
  return distance(psn, WINDOW / 2);
end;

function find_context(p: partition_t; c: connection_t): context_search_t;
begin
  for x: context_t do
    if partition[p].context[x].allocated & partition[p].context[x].connection = c then
      return x;
    endif;
  end;
  return CONTEXTS;
end;

function lowest_free(p: partition_t): context_search_t;
begin
  for x: context_t do
    if !partition[p].context[x].allocated then
      return x;
    endif;
  end;
  return CONTEXTS;
end;

function held(p: partition_t; x: context_search_t; s: slot_t): boolean;
begin
  return x != CONTEXTS & !isundefined(partition[p].context[x].slot[s]);
end;

function nothing_held(p: partition_t; x: context_search_t): boolean;
begin
  for s: slot_t do
    if held(p, x, s) then
      return false;
    endif;
  end;
  return true;
end;

function head_of(p: partition_t; x: context_search_t; psn: psn_t): psn_t;
begin
  if x = CONTEXTS then
    return initial_head(psn);
  endif;
  return partition[p].context[x].head;
end;

function outcome(p: partition_t): outcome_t;
var
  h: handle_t;
  x: context_search_t;
  offset: psn_t;
begin
  h := partition[p].arrival;
  x := find_context(p, handle[h].connection);
  if x = CONTEXTS & lowest_free(p) = CONTEXTS then
    return NO_CONTEXT;
  endif;
  offset := distance(handle[h].psn, head_of(p, x, handle[h].psn));
  if offset >= PSN_RANGE / 2 then
    return DUPLICATE;
  endif;
  if offset < WINDOW then
    if held(p, x, offset) then
      return DUPLICATE;
    endif;
    -- without a release credit the cut-through is stored and released by the run
    if offset = 0 & nothing_held(p, x) & isundefined(partition[p].release_buffer) then
      return CUT_THROUGH;
    endif;
    return STORE;
  endif;
  if held(p, x, 0) then
    if WAIT_FOR_HEAD_SLOT then
      return WAIT;
    endif;
    return OVERRUN;
  endif;
  if !nothing_held(p, x) then
    if EARLY_SKIP then
      return SKIP;
    endif;
    return OVERRUN;
  endif;
  if REBASE_BEYOND_WINDOW then
    return REBASE;
  endif;
  return OVERRUN;
end;

function needs_return(o: outcome_t): boolean;
begin
  return o = DUPLICATE | o = OVERRUN | o = NO_CONTEXT;
end;

-- a descriptor is in order when every earlier PSN of its connection has been stored, released
-- or skipped
function first_unsettled(c: connection_t): count_t;
begin
  for i: psn_t do
    if i < stream_length(c) & !settled[c][(FIRST_PSN + i) % PSN_RANGE] then
      return i;
    endif;
  end;
  return stream_length(c);
end;

function settled_copy_upstream(c: connection_t): boolean;
begin
  if !isundefined(ingress) then
    if handle[ingress].connection = c & settled[c][handle[ingress].psn] then
      return true;
    endif;
  endif;
  for p: partition_t do
    if !isundefined(partition[p].arrival) then
      if handle[partition[p].arrival].connection = c & settled[c][handle[partition[p].arrival].psn] then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function holds_handles(p: partition_t): boolean;
begin
  if !isundefined(partition[p].arrival) | !isundefined(partition[p].release_buffer) | !isundefined(partition[p].return_buffer) then
    return true;
  endif;
  for x: context_t do
    if partition[p].context[x].allocated & !nothing_held(p, x) then
      return true;
    endif;
  end;
  return false;
end;

function idle(p: partition_t): boolean;
begin
  if p = PART5 & clamp then
    return false;
  endif;
  if !isundefined(partition[p].arrival) | !isundefined(partition[p].release_buffer) | !isundefined(partition[p].return_buffer) then
    return false;
  endif;
  for x: context_t do
    if partition[p].context[x].allocated then
      return false;
    endif;
  end;
  return true;
end;

function path_empty(): boolean;
begin
  if !isundefined(ingress) | !isundefined(egress) | !isundefined(handle_return) then
    return false;
  endif;
  for p: partition_t do
    if !isundefined(partition[p].release_buffer) | !isundefined(partition[p].return_buffer) | !isundefined(partition[p].final_buffer) then
      return false;
    endif;
  end;
  return true;
end;

function init_done_read(p: partition_t): boolean;
begin
  return !(p = PART5 & clamp) & partition[p].init_done;
end;

procedure clear_context(p: partition_t; x: context_t);
begin
  partition[p].context[x].allocated := false;
  undefine partition[p].context[x].connection;
  undefine partition[p].context[x].head;
  for s: slot_t do
    undefine partition[p].context[x].slot[s];
  end;
end;

procedure shift_window(p: partition_t; x: context_t);
begin
  for s: slot_t do
    if s = WINDOW - 1 | isundefined(partition[p].context[x].slot[(s + 1) % WINDOW]) then
      undefine partition[p].context[x].slot[s];
    else
      partition[p].context[x].slot[s] := partition[p].context[x].slot[(s + 1) % WINDOW];
    endif;
  end;
end;

procedure clear_partition(p: partition_t);
begin
  partition[p].init_done := false;
  partition[p].flush := false;
  partition[p].credit := 0;
  undefine partition[p].arrival;
  undefine partition[p].release_buffer;
  undefine partition[p].return_buffer;
  for x: context_t do
    clear_context(p, x);
  end;
end;

-- credit pulses of partition 5 pass its clamp and are lost while it is closed
procedure return_credit(p: partition_t);
begin
  if !(p = PART5 & clamp) then
    assert partition[p].credit = 0 "arrival credit returned to a full counter";
    partition[p].credit := 1;
  endif;
end;

procedure send_release(p: partition_t; x: context_t; h: handle_t);
begin
  assert !(p = PART5 & clamp) "release lost in a closed clamp";
  assert isundefined(partition[p].release_buffer) "release without a credit";
  assert handle[h].busy & handle[h].connection = partition[p].context[x].connection "released with the wrong key";
  assert handle[h].psn = partition[p].context[x].head "released PSN rebuilt wrongly";
  partition[p].release_buffer := h;
  partition[p].context[x].head := (partition[p].context[x].head + 1) % PSN_RANGE;
end;

procedure send_return(p: partition_t; h: handle_t);
begin
  assert !(p = PART5 & clamp) "handle lost in a closed clamp";
  assert isundefined(partition[p].return_buffer) "handle return without a credit";
  partition[p].return_buffer := h;
end;

procedure skip_gap(p: partition_t; x: context_t);
var
  c: connection_t;
begin
  c := partition[p].context[x].connection;
  while !held(p, x, 0) do
    settled[c][partition[p].context[x].head] := true;
    partition[p].context[x].head := (partition[p].context[x].head + 1) % PSN_RANGE;
    shift_window(p, x);
  end;
end;

procedure judge(p: partition_t);
var
  h: handle_t;
  c: connection_t;
  psn: psn_t;
  x: context_search_t;
  o: outcome_t;
  offset: psn_t;
begin
  h := partition[p].arrival;
  c := handle[h].connection;
  psn := handle[h].psn;
  o := outcome(p);
  x := find_context(p, c);
  switch o
  case NO_CONTEXT:
    cover "no context returned" true;
    send_return(p, h);
  case DUPLICATE:
    cover "duplicate returned" true;
    assert settled[c][psn] "a new descriptor was returned as a duplicate";
    send_return(p, h);
  case OVERRUN:
    assert exists s: slot_t do !held(p, x, s) endexists "an overrun was returned from a full window";
    assert first_unsettled(c) < stream_index(psn) "an in-order descriptor was returned as an overrun";
    assert !nothing_held(p, x) "an arrival after a burst loss was returned as an overrun";
    send_return(p, h);
  case REBASE:
    -- nothing is held, so the head moves without shifting a slot, and the PSNs it passes
    -- over are settled like those of a skipped gap
    cover "context re-based" true;
    while partition[p].context[x].head != distance(psn, WINDOW / 2) do
      settled[c][partition[p].context[x].head] := true;
      partition[p].context[x].head := (partition[p].context[x].head + 1) % PSN_RANGE;
    end;
    settled[c][psn] := true;
    partition[p].context[x].slot[WINDOW / 2] := h;
  case CUT_THROUGH, STORE:
    if x = CONTEXTS then
      x := lowest_free(p);
      partition[p].context[x].allocated := true;
      partition[p].context[x].connection := c;
      partition[p].context[x].head := initial_head(psn);
    endif;
    settled[c][psn] := true;
    if o = CUT_THROUGH then
      cover "cut-through" true;
      send_release(p, x, h);
    else
      offset := distance(psn, partition[p].context[x].head);
      partition[p].context[x].slot[offset] := h;
    endif;
  else
    error "judged an arrival that must wait or skip";
  endswitch;
  undefine partition[p].arrival;
  return_credit(p);
end;

procedure firmware_step();
begin
  switch firmware
  case RUNNING:
    ingress_hold := true;
    firmware := DRAIN_5;
  case DRAIN_5:
    firmware := SET_FLUSH_5;
  case SET_FLUSH_5:
    partition[PART5].flush := true;
    firmware := WAIT_IDLE_5;
  case WAIT_IDLE_5:
    firmware := SET_MASK;
  case SET_MASK:
    power_mask := true;
    firmware := WAIT_MASK_SET;
  case WAIT_MASK_SET:
    firmware := RELEASE_HOLD_DOWN;
  case RELEASE_HOLD_DOWN:
    partition[PART5].flush := false;
    ingress_hold := false;
    firmware := SWITCH_OFF_5;
  case SWITCH_OFF_5:
    clamp := true;
    assert !holds_handles(PART5) "soft reset drops a held descriptor";
    partition[PART5].in_reset := true;
    clear_partition(PART5);
    partition[PART5].powered := false;
    undefine partition[PART5].context;
    undefine partition[PART5].init_done;
    undefine partition[PART5].flush;
    firmware := POWERED_DOWN;
  case POWERED_DOWN:
    -- reset is still applied, so the flops come up at their reset values
    partition[PART5].powered := true;
    clear_partition(PART5);
    if CLAMP_OPEN_IN_RESET then
      clamp := false;
    endif;
    firmware := CLEAR_RESET_5;
  case CLEAR_RESET_5:
    partition[PART5].in_reset := false;
    firmware := WAIT_INIT_5;
  case WAIT_INIT_5:
    if CLAMP_OPEN_IN_RESET then
      firmware := SET_HOLD_UP;
    else
      firmware := CLEAR_CLAMP_AFTER_INIT;
    endif;
  case CLEAR_CLAMP_AFTER_INIT:
    clamp := false;
    firmware := SET_HOLD_UP;
  case SET_HOLD_UP:
    ingress_hold := true;
    firmware := DRAIN_1;
  case DRAIN_1:
    firmware := SET_FLUSH_1;
  case SET_FLUSH_1:
    partition[PART1].flush := true;
    firmware := WAIT_IDLE_1;
  case WAIT_IDLE_1:
    firmware := CLEAR_MASK;
  case CLEAR_MASK:
    power_mask := false;
    firmware := WAIT_MASK_CLEAR;
  case WAIT_MASK_CLEAR:
    firmware := RELEASE_HOLD_UP;
  case RELEASE_HOLD_UP:
    partition[PART1].flush := false;
    ingress_hold := false;
    firmware := DONE;
  else
    error "firmware stepped past its end";
  endswitch;
end;

function firmware_may_step(): boolean;
begin
  switch firmware
  case DRAIN_5, DRAIN_1:
    return path_empty() | !FLUSH_AFTER_INGRESS_DRAINS;
  case WAIT_IDLE_5:
    return idle(PART5) & (path_empty() | !MASK_WAITS_FOR_EMPTY_PATH);
  case WAIT_MASK_SET:
    return mask_effective;
  case WAIT_INIT_5:
    return init_done_read(PART5);
  case WAIT_IDLE_1:
    return idle(PART1) & (path_empty() | !MASK_WAITS_FOR_EMPTY_PATH);
  case WAIT_MASK_CLEAR:
    return !mask_effective;
  case DONE:
    return false;
  else
    return true;
  endswitch;
end;

startstate "reset"
begin
  for h: handle_t do
    handle[h].busy := false;
    undefine handle[h].connection;
    undefine handle[h].psn;
  end;
  undefine network;
  for c: connection_t do
    sent[c] := 0;
    undefine last_released[c];
    for psn: psn_t do
      settled[c][psn] := false;
    end;
  end;
  duplicates_left := NETWORK_DUPLICATES;
  undefine ingress;
  undefine egress;
  undefine handle_return;
  for p: partition_t do
    partition[p].powered := true;
    partition[p].in_reset := false;
    clear_partition(p);
    undefine partition[p].final_buffer;
    partition[p].init_done := true;
    partition[p].credit := 1;
  end;
  ingress_hold := false;
  power_mask := false;
  mask_effective := false;
  clamp := false;
  firmware := RUNNING;
end;

-- source and network

ruleset c: connection_t; n: network_slot_t do
  rule "send"
    sent[c] < stream_length(c) & isundefined(network[n].connection) &
    forall m: network_slot_t do
      isundefined(network[m].connection) | network[m].connection != c | network[m].stale |
      stream_index(network[m].psn) + WINDOW / 2 >= sent[c]
    endforall
  ==>
  begin
    network[n].connection := c;
    network[n].psn := (FIRST_PSN + sent[c]) % PSN_RANGE;
    network[n].stale := false;
    sent[c] := sent[c] + 1;
  end;
end;

ruleset n: network_slot_t; m: network_slot_t do
  rule "duplicate"
    n != m & duplicates_left > 0 & !isundefined(network[n].connection) & !network[n].stale & isundefined(network[m].connection)
  ==>
  begin
    network[m] := network[n];
    duplicates_left := duplicates_left - 1;
  end;
end;

ruleset n: network_slot_t do
  rule "lose"
    !isundefined(network[n].connection)
  ==>
  begin
    undefine network[n];
  end;
end;

ruleset n: network_slot_t; h: handle_t do
  rule "deliver"
    !isundefined(network[n].connection) & !network[n].stale & !handle[h].busy & isundefined(ingress) & !ingress_hold
  ==>
  begin
    handle[h].busy := true;
    handle[h].connection := network[n].connection;
    handle[h].psn := network[n].psn;
    ingress := h;
    undefine network[n];
  end;
end;

-- top

rule "launch"
  !isundefined(ingress) & partition[home(handle[ingress].connection)].credit = 1
==>
var
  p: partition_t;
begin
  p := home(handle[ingress].connection);
  assert running(p) "arrival sent to a partition that is not running";
  assert isundefined(partition[p].arrival) "arrival sent to a full FIFO";
  partition[p].credit := 0;
  partition[p].arrival := ingress;
  undefine ingress;
end;

rule "mask takes effect"
  mask_effective != power_mask & (!MASK_WAITS_FOR_EMPTY_PATH | ingress_hold & path_empty())
==>
begin
  if power_mask then
    cover "mask takes effect" true;
  else
    cover "mask removed" true;
  endif;
  mask_effective := power_mask;
end;

ruleset p: partition_t do
  rule "row merge"
    !isundefined(partition[p].release_buffer) & isundefined(partition[p].final_buffer)
  ==>
  begin
    partition[p].final_buffer := partition[p].release_buffer;
    undefine partition[p].release_buffer;
  end;

  rule "final merge"
    !isundefined(partition[p].final_buffer) & isundefined(egress)
  ==>
  begin
    egress := partition[p].final_buffer;
    undefine partition[p].final_buffer;
  end;

  rule "handle return merge"
    !isundefined(partition[p].return_buffer) & isundefined(handle_return)
  ==>
  begin
    handle_return := partition[p].return_buffer;
    undefine partition[p].return_buffer;
  end;
end;

rule "egress taken"
  !isundefined(egress)
==>
var
  c: connection_t;
begin
  c := handle[egress].connection;
  assert handle[egress].busy "a handle left twice";
  if !isundefined(last_released[c]) then
    assert distance(handle[egress].psn, last_released[c]) != 0 & distance(handle[egress].psn, last_released[c]) < PSN_RANGE / 2
      "egress PSNs of a connection out of order";
  endif;
  if c = 0 & mask_effective then
    cover "moved connection released from partition 1" true;
  endif;
  last_released[c] := handle[egress].psn;
  handle[egress].busy := false;
  undefine handle[egress].connection;
  undefine handle[egress].psn;
  undefine egress;
end;

rule "handle return taken"
  !isundefined(handle_return)
==>
begin
  assert handle[handle_return].busy "a handle left twice";
  handle[handle_return].busy := false;
  undefine handle[handle_return].connection;
  undefine handle[handle_return].psn;
  undefine handle_return;
end;

-- partitions

ruleset p: partition_t do
  rule "table sweep done"
    partition[p].powered & !partition[p].in_reset & !partition[p].init_done
  ==>
  begin
    partition[p].init_done := true;
    return_credit(p);
  end;

  rule "judge arrival"
    running(p) & !isundefined(partition[p].arrival) & outcome(p) != WAIT & outcome(p) != SKIP &
    (!needs_return(outcome(p)) | isundefined(partition[p].return_buffer))
  ==>
  begin
    judge(p);
  end;

  -- the arrival stays where it is and is judged again against the new head
  rule "arrival skips the gap"
    running(p) & !isundefined(partition[p].arrival) & outcome(p) = SKIP
  ==>
  var
    x: context_search_t;
    c: connection_t;
  begin
    c := handle[partition[p].arrival].connection;
    x := find_context(p, c);
    cover "gap skipped by an arrival" true;
    cover "gap of released PSNs skipped by an arrival" settled[c][partition[p].context[x].head];
    skip_gap(p, x);
  end;
end;

ruleset p: partition_t; x: context_t do
  rule "release slot"
    running(p) & partition[p].context[x].allocated & held(p, x, 0) & isundefined(partition[p].release_buffer)
  ==>
  var
    h: handle_t;
  begin
    h := partition[p].context[x].slot[0];
    send_release(p, x, h);
    shift_window(p, x);
  end;

  -- the gap age is abstracted: a gap may expire at any time after it opens
  rule "gap expires"
    running(p) & partition[p].context[x].allocated & !held(p, x, 0) & !nothing_held(p, x)
  ==>
  begin
    cover "gap expired" true;
    skip_gap(p, x);
  end;

  -- an idle expiry assumes that every copy of a settled PSN has arrived or been lost. A flush
  -- frees at once, so a copy still in the network would be judged afresh and is taken as lost.
  rule "context freed"
    running(p) & partition[p].context[x].allocated & nothing_held(p, x) &
    (partition[p].flush & (isundefined(partition[p].arrival) | !FLUSH_AFTER_INGRESS_DRAINS) |
     !settled_copy_upstream(partition[p].context[x].connection))
  ==>
  var
    c: connection_t;
  begin
    c := partition[p].context[x].connection;
    if partition[p].flush then
      cover "context freed by a flush" true;
    else
      cover "context freed when idle" true;
    endif;
    for n: network_slot_t do
      if !isundefined(network[n].connection) then
        if network[n].connection = c & settled[c][network[n].psn] then
          network[n].stale := true;
        endif;
      endif;
    end;
    clear_context(p, x);
  end;
end;

rule "firmware"
  firmware_may_step()
==>
begin
  firmware_step();
end;

invariant "one context per connection"
  forall c: connection_t do
    forall p: partition_t do
      forall q: partition_t do
        forall x: context_t do
          forall y: context_t do
            (running(p) & running(q) & partition[p].context[x].allocated & partition[q].context[y].allocated &
             partition[p].context[x].connection = c & partition[q].context[y].connection = c)
            -> (p = q & x = y)
          endforall
        endforall
      endforall
    endforall
  endforall;

invariant "clamp closed while partition 5 is off"
  !partition[PART5].powered -> clamp;

cover "arrival waits for its head slot"
  exists p: partition_t do running(p) & !isundefined(partition[p].arrival) & outcome(p) = WAIT endexists;

function drained(): boolean;
begin
  return firmware = DONE &
    forall c: connection_t do sent[c] = stream_length(c) endforall &
    forall n: network_slot_t do isundefined(network[n].connection) endforall &
    forall h: handle_t do !handle[h].busy endforall;
end;

-- every rule moves a descriptor on or spends a bounded budget, so the state graph has no
-- cycle and a stuck state that is not drained is a deadlock
rule "drained"
  drained()
==>
begin
end;
