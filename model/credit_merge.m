-- Credit links and trigger-ordered merge

const
  SLICES: 2;
  CONTEXTS: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 2;
  ORDER_DEPTH: 2;
  MAX_WORDS: 2;
  TRIGGERS: 4;

type
  slice_t: 0..SLICES-1;
  id_t: 0..TRIGGERS-1;
  sequence_t: 0..TRIGGERS;
  context_count_t: 0..CONTEXTS;
  fifo_count_t: 0..FIFO_DEPTH;
  word_count_t: 0..MAX_WORDS;

  trigger_t: record
    id: id_t;
    stale: boolean;
  end;

  order_t: record
    id: id_t;
    expired: boolean;
  end;

  -- Cluster words carry the trigger ID here only for the checks. The real word has none.
  word_t: record
    last: boolean;
    id: id_t;
    count: word_count_t;
  end;

  slice_state_t: record
    contexts: array [0..CONTEXTS-1] of id_t;
    busy: context_count_t;
    sent: word_count_t;
    context_owed: context_count_t;
    fragment_credits: fifo_count_t;
  end;

var
  queue: array [0..QUEUE_DEPTH-1] of trigger_t;
  queued: 0..QUEUE_DEPTH;
  next_id: sequence_t;
  context_credits: array [slice_t] of context_count_t;

  order: array [0..ORDER_DEPTH-1] of order_t;
  ordered: 0..ORDER_DEPTH;
  merge_slice: slice_t;
  merge_words: word_count_t;
  ingress: array [slice_t] of array [0..FIFO_DEPTH-1] of word_t;
  ingress_count: array [slice_t] of fifo_count_t;
  fragment_owed: array [slice_t] of fifo_count_t;

  dispatch_link: array [slice_t] of array [0..CONTEXTS-1] of id_t;
  dispatch_count: array [slice_t] of context_count_t;
  context_credit_link: array [slice_t] of context_count_t;
  fragment_link: array [slice_t] of array [0..FIFO_DEPTH-1] of word_t;
  fragment_count: array [slice_t] of fifo_count_t;
  fragment_credit_link: array [slice_t] of fifo_count_t;

  slice: array [slice_t] of slice_state_t;

  expected_id: sequence_t;
  reset_done: boolean;

-- Helpers

function order_room(): boolean;
begin
  return ordered < ORDER_DEPTH;
end;

function live_ordered(): 0..ORDER_DEPTH;
var
  count: 0..ORDER_DEPTH;
begin
  count := 0;
  for j: 0..ORDER_DEPTH-1 do
    if j < ordered & !order[j].expired then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_order_queue(id: id_t): boolean;
begin
  return exists j: 0..ORDER_DEPTH-1 do j < ordered & order[j].id = id end;
end;

function held_by_slice(id: id_t): boolean;
begin
  return exists s: slice_t do
    (exists i: 0..CONTEXTS-1 do
       (i < slice[s].busy & slice[s].contexts[i] = id) |
       (i < dispatch_count[s] & dispatch_link[s][i] = id) end) |
    (exists i: 0..FIFO_DEPTH-1 do
       (i < fragment_count[s] & fragment_link[s][i].id = id) |
       (i < ingress_count[s] & ingress[s][i].id = id) end)
  end;
end;

procedure push_order(id: id_t; expired: boolean);
begin
  if ordered = ORDER_DEPTH then
    error "merge order queue written while full";
  end;
  order[ordered].id := id;
  order[ordered].expired := expired;
  ordered := ordered + 1;
end;

-- Shifts run up to the last index so that a depth of 1 compiles. The count guard keeps
-- i + 1 in range.
procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queued then
      queue[i] := queue[i+1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure pop_order();
begin
  for i: 0..ORDER_DEPTH-1 do
    if i + 1 < ordered then
      order[i] := order[i+1];
    end;
  end;
  ordered := ordered - 1;
  undefine order[ordered];
end;

-- Events leave in trigger order, expired ones included.
procedure emit_event(id: id_t);
begin
  assert id = expected_id "event out of trigger order";
  expected_id := expected_id + 1;
end;

procedure send_word(s: slice_t; last: boolean);
begin
  if fragment_count[s] = FIFO_DEPTH then
    error "fragment link holds more words than the ingress FIFO";
  end;
  fragment_link[s][fragment_count[s]].last := last;
  fragment_link[s][fragment_count[s]].id := slice[s].contexts[0];
  if last then
    fragment_link[s][fragment_count[s]].count := slice[s].sent;
  else
    undefine fragment_link[s][fragment_count[s]].count;
  end;
  fragment_count[s] := fragment_count[s] + 1;
  slice[s].fragment_credits := slice[s].fragment_credits - 1;
end;

procedure core_reset();
begin
  undefine queue;
  queued := 0;
  undefine order;
  ordered := 0;
  merge_slice := 0;
  merge_words := 0;
  undefine ingress;
  undefine dispatch_link;
  undefine fragment_link;
  for s: slice_t do
    context_credits[s] := 0;
    ingress_count[s] := 0;
    dispatch_count[s] := 0;
    context_credit_link[s] := 0;
    fragment_count[s] := 0;
    fragment_credit_link[s] := 0;
    undefine slice[s].contexts;
    slice[s].busy := 0;
    slice[s].sent := 0;
    slice[s].fragment_credits := 0;
    -- Both ends start at zero and the grantor owes its full count.
    slice[s].context_owed := CONTEXTS;
    fragment_owed[s] := FIFO_DEPTH;
  end;
  next_id := 0;
  expected_id := 0;
end;

startstate "power-up"
begin
  reset_done := false;
  core_reset();
end;

-- Trigger port and queue

-- A trigger that meets a full queue is dropped and never gets an ID here.
rule "trigger arrives"
  next_id < TRIGGERS & queued < QUEUE_DEPTH
==>
begin
  queue[queued].id := next_id;
  queue[queued].stale := false;
  queued := queued + 1;
  next_id := next_id + 1;
end;

ruleset i: 0..QUEUE_DEPTH-1 do
  rule "queued trigger passes the expiry age"
    i < queued & !queue[i].stale
  ==>
  begin
    queue[i].stale := true;
  end;
end;

rule "queue expires its head"
  queued > 0 & queue[0].stale & order_room()
==>
begin
  push_order(queue[0].id, true);
  pop_queue();
end;

rule "queue dispatches its head"
  queued > 0 & !queue[0].stale & order_room() &
  (forall s: slice_t do context_credits[s] > 0 end)
==>
begin
  for s: slice_t do
    context_credits[s] := context_credits[s] - 1;
    dispatch_link[s][dispatch_count[s]] := queue[0].id;
    dispatch_count[s] := dispatch_count[s] + 1;
  end;
  push_order(queue[0].id, false);
  pop_queue();
end;

-- Slice side

ruleset s: slice_t do

  rule "dispatch reaches slice"
    dispatch_count[s] > 0
  ==>
  begin
    if slice[s].busy = CONTEXTS then
      error "dispatch reaches a slice with no free context";
    end;
    slice[s].contexts[slice[s].busy] := dispatch_link[s][0];
    slice[s].busy := slice[s].busy + 1;
    for i: 0..CONTEXTS-1 do
      if i + 1 < dispatch_count[s] then
        dispatch_link[s][i] := dispatch_link[s][i+1];
      end;
    end;
    dispatch_count[s] := dispatch_count[s] - 1;
    undefine dispatch_link[s][dispatch_count[s]];
  end;

  rule "slice sends cluster word"
    slice[s].busy > 0 & slice[s].sent < MAX_WORDS & slice[s].fragment_credits > 0
  ==>
  begin
    send_word(s, false);
    slice[s].sent := slice[s].sent + 1;
  end;

  -- An empty fragment is this word alone.
  rule "slice sends end word"
    slice[s].busy > 0 & slice[s].fragment_credits > 0
  ==>
  begin
    send_word(s, true);
    slice[s].sent := 0;
    for i: 0..CONTEXTS-1 do
      if i + 1 < slice[s].busy then
        slice[s].contexts[i] := slice[s].contexts[i+1];
      end;
    end;
    slice[s].busy := slice[s].busy - 1;
    undefine slice[s].contexts[slice[s].busy];
    slice[s].context_owed := slice[s].context_owed + 1;
  end;

  rule "slice returns context credit"
    slice[s].context_owed > 0
  ==>
  begin
    slice[s].context_owed := slice[s].context_owed - 1;
    context_credit_link[s] := context_credit_link[s] + 1;
  end;

  rule "fragment credit reaches slice"
    fragment_credit_link[s] > 0
  ==>
  begin
    if slice[s].fragment_credits = FIFO_DEPTH then
      error "fragment credit beyond the ingress FIFO depth";
    end;
    fragment_credit_link[s] := fragment_credit_link[s] - 1;
    slice[s].fragment_credits := slice[s].fragment_credits + 1;
  end;

-- Top side

  rule "context credit reaches top"
    context_credit_link[s] > 0
  ==>
  begin
    if context_credits[s] = CONTEXTS then
      error "context credit beyond the slice's contexts";
    end;
    context_credit_link[s] := context_credit_link[s] - 1;
    context_credits[s] := context_credits[s] + 1;
  end;

  rule "fragment word reaches ingress FIFO"
    fragment_count[s] > 0
  ==>
  begin
    if ingress_count[s] = FIFO_DEPTH then
      error "fragment word reaches a full ingress FIFO";
    end;
    ingress[s][ingress_count[s]] := fragment_link[s][0];
    ingress_count[s] := ingress_count[s] + 1;
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < fragment_count[s] then
        fragment_link[s][i] := fragment_link[s][i+1];
      end;
    end;
    fragment_count[s] := fragment_count[s] - 1;
    undefine fragment_link[s][fragment_count[s]];
  end;

  rule "top returns fragment credit"
    fragment_owed[s] > 0
  ==>
  begin
    fragment_owed[s] := fragment_owed[s] - 1;
    fragment_credit_link[s] := fragment_credit_link[s] + 1;
  end;

end;

-- Merge

rule "merge places expired event"
  ordered > 0 & order[0].expired
==>
begin
  assert merge_slice = 0 & merge_words = 0 "expired event placed inside another event";
  assert !held_by_slice(order[0].id) "expired trigger was dispatched";
  emit_event(order[0].id);
  pop_order();
end;

rule "merge takes word"
  ordered > 0 & !order[0].expired & ingress_count[merge_slice] > 0
==>
var
  word: word_t;
begin
  word := ingress[merge_slice][0];
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < ingress_count[merge_slice] then
      ingress[merge_slice][i] := ingress[merge_slice][i+1];
    end;
  end;
  ingress_count[merge_slice] := ingress_count[merge_slice] - 1;
  undefine ingress[merge_slice][ingress_count[merge_slice]];
  fragment_owed[merge_slice] := fragment_owed[merge_slice] + 1;

  if word.last then
    if word.id != order[0].id then
      error "end word of another trigger at the merge";
    end;
    assert word.count = merge_words "fragment word count differs from its end word";
    merge_words := 0;
    if merge_slice = SLICES-1 then
      emit_event(order[0].id);
      pop_order();
      merge_slice := 0;
    else
      merge_slice := merge_slice + 1;
    end;
  else
    assert word.id = order[0].id "cluster word of another trigger in the event";
    merge_words := merge_words + 1;
  end;
end;

-- Core reset of the whole core domain

-- The model takes one reset per run. A second one reaches no new state, and without the
-- bound every state could reach the idle state through a reset, which hides a deadlock.
rule "core reset"
  !reset_done
==>
begin
  core_reset();
  reset_done := true;
end;

-- Checks

invariant "context credits conserved"
  forall s: slice_t do
    context_credits[s] + context_credit_link[s] + slice[s].context_owed +
    dispatch_count[s] + slice[s].busy = CONTEXTS
  end;

invariant "fragment credits conserved"
  forall s: slice_t do
    slice[s].fragment_credits + fragment_credit_link[s] + fragment_owed[s] +
    fragment_count[s] + ingress_count[s] = FIFO_DEPTH
  end;

-- Every accepted trigger waits in exactly one place, in arrival order.
invariant "accepted triggers held once and in order"
  (forall i: 0..ORDER_DEPTH-1 do
     i < ordered -> order[i].id = expected_id + i end) &
  (forall i: 0..QUEUE_DEPTH-1 do
     i < queued -> queue[i].id = expected_id + ordered + i end) &
  expected_id + ordered + queued = next_id;

invariant "every trigger a slice holds is in the order queue"
  forall s: slice_t do
    forall i: 0..CONTEXTS-1 do
      (i < slice[s].busy -> in_order_queue(slice[s].contexts[i])) &
      (i < dispatch_count[s] -> in_order_queue(dispatch_link[s][i]))
    end
  end;

-- A live trigger that no slice holds any more still has the end word of the last slice
-- at the top, and the credits bound those words by the FIFO depth.
invariant "live ordered triggers fit the slowest slice and one ingress FIFO"
  exists s: slice_t do
    live_ordered() <= slice[s].busy + dispatch_count[s] + FIFO_DEPTH
  end;

invariant "dispatch never waits on CONTEXTS + FIFO_DEPTH live triggers"
  ORDER_DEPTH < CONTEXTS + FIFO_DEPTH |
  !(queued > 0 & !queue[0].stale & !order_room() &
    forall s: slice_t do context_credits[s] > 0 end) |
  live_ordered() < ordered;

liveness "every accepted trigger completes"
  queued = 0 & ordered = 0;

-- Scenarios that the exploration must reach

cover "expired event waits behind a dispatched one"
  exists i: 0..ORDER_DEPTH-1 do
    exists j: 0..ORDER_DEPTH-1 do
      i < j & j < ordered & !order[i].expired & order[j].expired
    end
  end;

cover "empty fragment reaches the merge"
  exists s: slice_t do
    ingress_count[s] > 0 & ingress[s][0].last & ingress[s][0].count = 0
  end;

cover "fragment longer than the ingress FIFO waits for credit"
  exists s: slice_t do
    slice[s].busy > 0 & slice[s].sent = MAX_WORDS - 1 & slice[s].fragment_credits = 0
  end;

cover "dispatch waits for a context credit"
  queued > 0 & !queue[0].stale & ordered < ORDER_DEPTH &
  exists s: slice_t do context_credits[s] = 0 end;

cover "every context of a slice busy"
  exists s: slice_t do slice[s].busy = CONTEXTS end;

cover "dispatch and expiry wait for the merge order queue"
  queued > 0 & ordered = ORDER_DEPTH;

cover "one slice a whole fragment ahead of the other"
  exists s: slice_t do
    exists i: 0..FIFO_DEPTH-1 do i < ingress_count[s] & ingress[s][i].last end &
    slice[s].busy = 0
  end;
