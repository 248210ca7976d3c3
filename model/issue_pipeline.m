-- Slice issue pipeline

const
  CONTEXTS: 2;
  CHANNELS: 2;
  RANGE_DEPTH: 2;
  CLUSTER_DEPTH: 3;
  WRITE_DEPTH: 2;
  MAX_HITS: 1;
  MAX_LENGTH: 3;
  MAX_START_AGE: 1;
  -- These stand for the limit of 511 BX and the index depth of 512 BX.
  AGE_LIMIT: 3;
  INDEX_DEPTH: 4;
  WRITE_PHASE: 0;
  STAGES: 3;
  -- The longest wait of the oldest context while hits stop and credits flow is 14
  -- cycles, when a context cut at the age limit closes while a finished one waits behind it.
  STALL_LIMIT: 14;
  WORD_CHOICES: 4;

type
  rank_t: 0..CONTEXTS-1;
  rank_count_t: 0..CONTEXTS;
  channel_t: 0..CHANNELS-1;
  stage_t: 1..STAGES;
  phase_t: 0..2;
  age_t: -MAX_LENGTH..INDEX_DEPTH+1;
  hit_age_t: 0..2;
  hit_count_t: 0..MAX_HITS;

  entry_t: record
    age: hit_age_t;
    hits: array [channel_t] of hit_count_t;
  end;

  context_t: record
    cursor: age_t;
    remaining: 0..MAX_LENGTH;
    entries: array [0..RANGE_DEPTH-1] of entry_t;
    queued: 0..RANGE_DEPTH;
    position: 0..MAX_HITS;
    clusters: 0..CLUSTER_DEPTH;
    truncated: boolean;
    flushed: boolean;
    closed: boolean;
  end;

  index_token_t: record
    valid: boolean;
    age: age_t;
    mask: array [rank_t] of boolean;
  end;

  hit_token_t: record
    valid: boolean;
    close: boolean;
    rank: rank_t;
    channels: array [channel_t] of boolean;
    age: hit_age_t;
  end;

  write_queue_t: record
    ages: array [0..WRITE_DEPTH-1] of hit_age_t;
    count: 0..WRITE_DEPTH;
  end;

var
  phase: phase_t;
  context: array [rank_t] of context_t;
  active: rank_count_t;
  index_pipe: array [stage_t] of index_token_t;
  hit_pipe: array [stage_t] of hit_token_t;
  port: array [channel_t] of boolean;
  write_queue: array [channel_t] of write_queue_t;
  stall: 0..STALL_LIMIT;
  may_credit: boolean;
  may_word: boolean;
  may_words: 0..2;

-- Room and eligibility

function index_in_flight(r: rank_t): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for s: stage_t do
    if index_pipe[s].valid then
      if index_pipe[s].mask[r] then n := n + 1; end;
    end;
  end;
  return n;
end;

function hits_in_flight(r: rank_t): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for s: stage_t do
    if hit_pipe[s].valid then
      if hit_pipe[s].rank = r then n := n + 1; end;
    end;
  end;
  return n;
end;

function range_room(r: rank_t): boolean;
begin
  return context[r].queued + index_in_flight(r) < RANGE_DEPTH;
end;

function cluster_room(r: rank_t): boolean;
begin
  return context[r].clusters + 2 * hits_in_flight(r) + 2 <= CLUSTER_DEPTH;
end;

function fetching(r: rank_t): boolean;
begin
  return r < active & !context[r].truncated & context[r].remaining > 0;
end;

function reads_in_entry(e: entry_t): hit_count_t;
var n: hit_count_t;
begin
  n := 0;
  for c: channel_t do
    if e.hits[c] > n then n := e.hits[c]; end;
  end;
  return n;
end;

function channel_free(c: channel_t): boolean;
begin
  return write_queue[c].count = 0 & !port[c];
end;

function word_limit(): 0..2;
var n: 0..2;
begin
  if hit_pipe[STAGES].close then return 2; end;
  n := 0;
  for c: channel_t do
    if hit_pipe[STAGES].channels[c] then n := n + 1; end;
  end;
  return n;
end;

function word_wanted(): boolean;
begin
  return index_pipe[STAGES].valid &
         exists r: rank_t do
           index_pipe[STAGES].mask[r] & r < active & !context[r].truncated
         end;
end;

function credit_useful(): boolean;
begin
  return active > 0 & (context[0].clusters > 0 | context[0].closed);
end;

function read_ready(r: rank_t): boolean;
begin
  if !(r < active) then return false; end;
  if context[r].queued = 0 | !cluster_room(r) then return false; end;
  for c: channel_t do
    if context[r].entries[0].hits[c] > context[r].position & !channel_free(c) then
      return false;
    end;
  end;
  return true;
end;

function close_ready(r: rank_t): boolean;
begin
  return r < active & !context[r].flushed & context[r].queued = 0 &
         (context[r].truncated | context[r].remaining = 0) &
         index_in_flight(r) = 0 & cluster_room(r);
end;

procedure truncate(r: rank_t);
begin
  context[r].truncated := true;
  undefine context[r].cursor;
  context[r].remaining := 0;
  undefine context[r].entries;
  context[r].queued := 0;
  context[r].position := 0;
end;

-- Inputs that can change the next state, kept so that the rule guard stays cheap
procedure update_choices();
begin
  may_credit := credit_useful();
  may_word := word_wanted();
  may_words := 0;
  if hit_pipe[STAGES].valid then
    may_words := word_limit();
  end;
end;

-- Reset

startstate "reset"
begin
  phase := 0;
  active := 0;
  undefine context;
  for s: stage_t do
    undefine index_pipe[s];
    index_pipe[s].valid := false;
    undefine hit_pipe[s];
    hit_pipe[s].valid := false;
  end;
  for c: channel_t do
    port[c] := false;
    undefine write_queue[c].ages;
    write_queue[c].count := 0;
  end;
  stall := 0;
  update_choices();
end;

-- Dispatch and truncation act at a clock edge, so they are drawn between two cycles.

ruleset age: 0..MAX_START_AGE; length: 1..MAX_LENGTH do
rule "trigger dispatched"
  active < CONTEXTS
==>
begin
  context[active].cursor := age;
  context[active].remaining := length;
  context[active].queued := 0;
  context[active].position := 0;
  context[active].clusters := 0;
  context[active].truncated := false;
  context[active].flushed := false;
  context[active].closed := false;
  active := active + 1;
  stall := 0;
  update_choices();
end;
end;

-- The real limit is 511 BX. Here a context may be cut at any time once it has a
-- written word to read, and must be cut when its next word passes AGE_LIMIT.
ruleset r: rank_t do
rule "context truncated"
  fetching(r) & context[r].cursor >= 1
==>
begin
  truncate(r);
  stall := 0;
  update_choices();
end;
end;

-- One core cycle

ruleset hit0: boolean; hit1: boolean; credit: boolean;
        word: 0..WORD_CHOICES-1; words: 0..2 do
rule "core cycle"
  (credit -> may_credit) &
  (word = 0 | may_word) &
  words <= may_words
==>
var
  index_next: index_token_t;
  hit_next: hit_token_t;
  lowest: age_t;
  found: boolean;
  pick: rank_t;
  drain: boolean;
  retire: boolean;
  write: array [channel_t] of boolean;
  expected: age_t;
  progress: boolean;
  cooperative: boolean;
  before: context_t;
  watched: boolean;
  oldest: rank_t;
begin
  cooperative := !hit0 & !hit1 & (credit | !may_credit);
  progress := false;
  watched := false;
  for r: rank_t do
    if !watched & r < active then
      if !context[r].truncated then
        watched := true;
        oldest := r;
      end;
    end;
  end;
  if watched then before := context[oldest]; end;

  -- Check the SRAM accesses of this cycle
  for c: channel_t do
    write[c] := write_queue[c].count > 0;
  end;
  if index_pipe[1].valid then
    assert phase != WRITE_PHASE "index read in the index write phase";
    assert index_pipe[1].age >= 1 "read of an unwritten index word";
    assert index_pipe[1].age <= INDEX_DEPTH "read of an overwritten index word";
  end;
  if hit_pipe[1].valid & !hit_pipe[1].close then
    for c: channel_t do
      if hit_pipe[1].channels[c] then
        assert !write[c] "hit read and hit write on one SRAM in one cycle";
        for i: 0..WRITE_DEPTH-1 do
          if i < write_queue[c].count then
            assert write_queue[c].ages[i] < hit_pipe[1].age "read of a hit still in the write queue";
          end;
        end;
        assert !port[c] | hit_pipe[1].age > 0 "read of a hit still in the port register";
      end;
    end;
  end;

  -- Select the index read for the next cycle
  undefine index_next;
  index_next.valid := false;
  if (phase + 1) % 3 != WRITE_PHASE then
    found := false;
    for r: rank_t do
      if fetching(r) then
        if range_room(r) & context[r].cursor >= 1 then
          if !found then
            lowest := context[r].cursor;
            found := true;
          elsif context[r].cursor > lowest then
            lowest := context[r].cursor;
          end;
        end;
      end;
    end;
    -- Every context that has room and needs the same BX takes the word.
    if found then
      index_next.valid := true;
      index_next.age := lowest;
      for r: rank_t do
        index_next.mask[r] := false;
        if fetching(r) then
          if range_room(r) & context[r].cursor = lowest then
            index_next.mask[r] := true;
          end;
        end;
      end;
      assert exists r: rank_t do index_next.mask[r] end "index read that no context takes";
    end;
  end;

  -- Select the hit read or close for the next cycle
  undefine hit_next;
  hit_next.valid := false;
  found := false;
  for r: rank_t do
    if !found & (read_ready(r) | close_ready(r)) then
      found := true;
      pick := r;
    end;
  end;
  if found then
    hit_next.valid := true;
    hit_next.rank := pick;
    if read_ready(pick) then
      assert !context[pick].truncated "hit read for a truncated context";
      hit_next.close := false;
      hit_next.age := context[pick].entries[0].age;
      for c: channel_t do
        hit_next.channels[c] := context[pick].entries[0].hits[c] > context[pick].position;
      end;
    else
      hit_next.close := true;
    end;
  end;

  -- Fragment output drains the oldest context only
  drain := false;
  retire := false;
  if credit & active > 0 then
    if context[0].clusters > 0 then
      drain := true;
    elsif context[0].closed & hits_in_flight(0) = 0 then
      retire := true;
    end;
  end;

  -- Write index words into range queues
  if index_pipe[STAGES].valid then
    for r: rank_t do
      if index_pipe[STAGES].mask[r] & r < active then
        if !context[r].truncated then
          expected := context[r].cursor + index_in_flight(r);
          assert index_pipe[STAGES].age = expected "index word for the wrong BX";
          assert !context[r].flushed "index word arrives after the context closed";
        end;
        -- A word without hits for the context is not queued, and a word for a
        -- truncated context is dropped.
        if word != 0 & !context[r].truncated then
          if context[r].queued = RANGE_DEPTH then
            error "range queue written while full";
          end;
          context[r].entries[context[r].queued].age := 2;
          if index_pipe[STAGES].age < 2 then
            context[r].entries[context[r].queued].age := index_pipe[STAGES].age;
          end;
          context[r].entries[context[r].queued].hits[0] := word % (MAX_HITS + 1);
          context[r].entries[context[r].queued].hits[1] := word / (MAX_HITS + 1);
          context[r].queued := context[r].queued + 1;
        end;
      end;
    end;
  end;

  -- Merge hits into cluster words
  if hit_pipe[STAGES].valid then
    pick := hit_pipe[STAGES].rank;
    if context[pick].clusters + words > CLUSTER_DEPTH then
      error "cluster queue written while full";
    end;
    context[pick].clusters := context[pick].clusters + words;
    if hit_pipe[STAGES].close then
      context[pick].closed := true;
    end;
  end;
  if drain then
    context[0].clusters := context[0].clusters - 1;
  end;

  -- Apply the selects
  if index_next.valid then
    for r: rank_t do
      if index_next.mask[r] then
        context[r].cursor := context[r].cursor - 1;
        context[r].remaining := context[r].remaining - 1;
      end;
    end;
  end;
  if hit_next.valid then
    pick := hit_next.rank;
    if hit_next.close then
      context[pick].flushed := true;
    else
      context[pick].position := context[pick].position + 1;
      if context[pick].position = reads_in_entry(context[pick].entries[0]) then
        context[pick].position := 0;
        for i: 0..RANGE_DEPTH-2 do
          if i + 1 < context[pick].queued then
            context[pick].entries[i] := context[pick].entries[i+1];
          end;
        end;
        context[pick].queued := context[pick].queued - 1;
        undefine context[pick].entries[context[pick].queued];
      end;
    end;
  end;

  -- Advance the pipelines
  for s: 0..STAGES-2 do
    index_pipe[STAGES-s] := index_pipe[STAGES-s-1];
    hit_pipe[STAGES-s] := hit_pipe[STAGES-s-1];
  end;
  index_pipe[1] := index_next;
  hit_pipe[1] := hit_next;

  -- Hit writes have priority on each channel's SRAM
  for c: channel_t do
    if write[c] then
      for i: 0..WRITE_DEPTH-2 do
        if i + 1 < write_queue[c].count then
          write_queue[c].ages[i] := write_queue[c].ages[i+1];
        end;
      end;
      write_queue[c].count := write_queue[c].count - 1;
      undefine write_queue[c].ages[write_queue[c].count];
    end;
    if port[c] then
      if write_queue[c].count = WRITE_DEPTH then
        error "hit lost at a full write queue";
      end;
      write_queue[c].ages[write_queue[c].count] := 0;
      write_queue[c].count := write_queue[c].count + 1;
    end;
  end;
  port[0] := hit0;
  port[1] := hit1;

  -- Retire the oldest context after its end word
  if retire then
    if watched then
      if oldest = 0 then
        progress := true;
        watched := false;
      else
        oldest := oldest - 1;
      end;
    end;
    assert context[0].queued = 0 & context[0].remaining = 0
      "context retires before reading its whole range";
    for s: stage_t do
      if index_pipe[s].valid then
        assert !index_pipe[s].mask[0] "index read in flight for a retired context";
      end;
      if hit_pipe[s].valid then
        assert hit_pipe[s].rank != 0 "hit read in flight for a retired context";
      end;
    end;
    for r: 0..CONTEXTS-2 do
      if r + 1 < active then
        context[r] := context[r+1];
      end;
    end;
    active := active - 1;
    undefine context[active];
    for s: stage_t do
      if index_pipe[s].valid then
        for r: 0..CONTEXTS-2 do
          index_pipe[s].mask[r] := index_pipe[s].mask[r+1];
        end;
        index_pipe[s].mask[CONTEXTS-1] := false;
      end;
      if hit_pipe[s].valid then
        hit_pipe[s].rank := hit_pipe[s].rank - 1;
      end;
    end;
  end;

  -- Step the BX count
  if phase = 2 then
    phase := 0;
    for r: rank_t do
      if r < active & !context[r].truncated & !isundefined(context[r].cursor) then
        context[r].cursor := context[r].cursor + 1;
      end;
      if fetching(r) then
        if context[r].cursor > AGE_LIMIT then
          truncate(r);
        end;
      end;
      if r < active then
        for i: 0..RANGE_DEPTH-1 do
          if i < context[r].queued then
            if context[r].entries[i].age < 2 then
              context[r].entries[i].age := context[r].entries[i].age + 1;
            end;
          end;
        end;
      end;
    end;
    for s: stage_t do
      if index_pipe[s].valid then
        index_pipe[s].age := index_pipe[s].age + 1;
      end;
      if hit_pipe[s].valid & !hit_pipe[s].close then
        if hit_pipe[s].age < 2 then
          hit_pipe[s].age := hit_pipe[s].age + 1;
        end;
      end;
    end;
    for c: channel_t do
      for i: 0..WRITE_DEPTH-1 do
        if i < write_queue[c].count then
          if write_queue[c].ages[i] < 2 then
            write_queue[c].ages[i] := write_queue[c].ages[i] + 1;
          end;
        end;
      end;
    end;
  else
    phase := phase + 1;
  end;

  -- Forget the cursor of a context with all its index words
  for r: rank_t do
    if r < active & !context[r].truncated then
      if context[r].remaining = 0 & index_in_flight(r) = 0 then
        undefine context[r].cursor;
      end;
    end;
  end;

  -- Watch the oldest context that is not truncated. Its truncation at the age limit
  -- does not count as progress, or the limit would hide a context that waits for ever.
  if watched then
    if !context[oldest].truncated then
      if context[oldest].remaining != before.remaining | context[oldest].queued != before.queued |
         context[oldest].position != before.position | context[oldest].clusters != before.clusters |
         context[oldest].flushed != before.flushed | context[oldest].closed != before.closed then
        progress := true;
      end;
    end;
  end;
  if cooperative & !progress & exists r: rank_t do r < active & !context[r].truncated end then
    if stall = STALL_LIMIT then
      error "oldest context makes no progress";
    end;
    stall := stall + 1;
  else
    stall := 0;
  end;

  update_choices();
end;
end;

-- Checks beyond the assertions in the cycle

invariant "write queue never holds more than one hit"
  forall c: channel_t do write_queue[c].count <= 1 end;

-- Scenarios that the exploration must reach

cover "one index read serves two contexts"
  index_pipe[1].valid & forall r: rank_t do index_pipe[1].mask[r] end;

cover "context with the same BX left out for lack of range-queue room"
  index_pipe[1].valid &
  exists r: rank_t do
    fetching(r) & !index_pipe[1].mask[r] & context[r].cursor = index_pipe[1].age
  end;

cover "range queue full"
  exists r: rank_t do r < active & context[r].queued = RANGE_DEPTH end;

cover "cluster queue full"
  exists r: rank_t do r < active & context[r].clusters = CLUSTER_DEPTH end;

cover "index word read in the first phase after its write"
  index_pipe[1].valid & index_pipe[1].age = 1;

cover "younger context reads hits while the oldest waits"
  active = CONTEXTS & hit_pipe[1].valid & !hit_pipe[1].close & hit_pipe[1].rank != 0;

cover "hit read waits for a hit write"
  active > 0 & context[0].queued > 0 &
  exists c: channel_t do
    context[0].entries[0].hits[c] > context[0].position & !channel_free(c)
  end;

cover "truncated context with a hit read in flight"
  exists r: rank_t do r < active & context[r].truncated & hits_in_flight(r) > 0 end;

cover "truncated context with an index read in flight"
  exists r: rank_t do r < active & context[r].truncated & index_in_flight(r) > 0 end;
