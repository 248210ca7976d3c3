-- Slice issue pipeline

const
  CONTEXTS: 2;
  CHANNELS: 2;
  -- The slice's queues hold 3 words. make model also runs this model with 1.
  CLUSTER_DEPTH: 2;
  MAX_HITS: 1;
  MAX_LENGTH: 3;
  MAX_SPAN: MAX_HITS * MAX_LENGTH;
  -- This stands for the index depth of 512 BX.
  INDEX_DEPTH: 2;
  MAX_START_AGE: INDEX_DEPTH + 1;
  MAX_AGE: INDEX_DEPTH + 3;
  -- A hit of this BX age or older has long been written.
  OLD: 2;
  -- The longest wait of the oldest context while credits flow and no hit arrives is 6
  -- cycles. It waits for its BX to end, and in the one cycle in which it could read,
  -- a younger context whose BX is older reads first.
  STALL_LIMIT: 6;
  -- An index word gives one hit to channel 0 or to channel 1, or none.
  WORD_CHOICES: 3;

  -- Index read stages after the take
  INDEX_COMMAND: 1;
  INDEX_ACCESS: 2;
  INDEX_RETURN: 3;

  -- Hit read stages
  ISSUE: 0;
  COMMAND: 1;
  ACCESS: 2;
  DATA: 3;
  MERGE: 4;

  -- Merge outcomes of one channel's hit
  DROP: 0;
  OPEN: 1;
  JOIN: 2;

type
  rank_t: 0..CONTEXTS-1;
  rank_count_t: 0..CONTEXTS;
  channel_t: 0..CHANNELS-1;
  phase_t: 0..2;
  age_t: 0..MAX_AGE;
  -- Ages follow the slice's age register, which steps at the end of the first cycle
  -- of a BX, so a hit that arrives in that cycle is -1 BX old.
  hit_age_t: -1..OLD;
  span_t: 0..MAX_SPAN;
  slot_count_t: 0..CLUSTER_DEPTH;
  index_stage_t: INDEX_COMMAND..INDEX_RETURN;
  hit_stage_t: ISSUE..MERGE;

  context_t: record
    words_left: 0..MAX_LENGTH;
    age: age_t;
    newest: hit_age_t;
    remaining: array [channel_t] of span_t;
    open: array [channel_t] of boolean;
    queued: array [channel_t] of slot_count_t;
    claim: array [channel_t] of slot_count_t;
  end;

  index_token_t: record
    valid: boolean;
    age: age_t;
    mask: array [rank_t] of boolean;
  end;

  hit_token_t: record
    valid: boolean;
    rank: rank_t;
    read: array [channel_t] of boolean;
    newest: hit_age_t;
  end;

  hit_write_t: record
    queued: boolean;
    queue_age: hit_age_t;
  end;

var
  phase: phase_t;
  active: rank_count_t;
  context: array [rank_t] of context_t;
  index_select: rank_count_t;
  index_pipe: array [index_stage_t] of index_token_t;
  hit_pipe: array [hit_stage_t] of hit_token_t;
  hit_write: array [channel_t] of hit_write_t;
  stall: 0..STALL_LIMIT;
  may_credit: boolean;
  may_word: boolean;
  may_reset: boolean;
  may_outcome: array [channel_t] of 0..2;
  may_hit: array [channel_t] of boolean;

-- Pipeline occupancy

function index_busy(r: rank_t): boolean;
begin
  for s: index_stage_t do
    if index_pipe[s].valid then
      if index_pipe[s].mask[r] then return true; end;
    end;
  end;
  return false;
end;

function younger_words(r: rank_t; after: index_stage_t): 0..3;
var n: 0..3;
begin
  n := 0;
  for s: index_stage_t do
    if s < after & index_pipe[s].valid then
      if index_pipe[s].mask[r] then n := n + 1; end;
    end;
  end;
  return n;
end;

function hit_busy(r: rank_t): boolean;
begin
  for s: COMMAND..MERGE do
    if hit_pipe[s].valid then
      if hit_pipe[s].rank = r then return true; end;
    end;
  end;
  return false;
end;

function reads_in_flight(r: rank_t; c: channel_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for s: COMMAND..MERGE do
    if hit_pipe[s].valid then
      if hit_pipe[s].rank = r & hit_pipe[s].read[c] then n := n + 1; end;
    end;
  end;
  return n;
end;

function range_done(r: rank_t): boolean;
begin
  return context[r].words_left = 0 &
         !index_busy(r) &
         context[r].remaining[0] = 0 &
         context[r].remaining[1] = 0 &
         !hit_busy(r);
end;

function complete(r: rank_t): boolean;
begin
  return range_done(r) & !context[r].open[0] & !context[r].open[1];
end;

function clusters(r: rank_t): 0..2*CLUSTER_DEPTH;
begin
  return context[r].queued[0] + context[r].queued[1];
end;

-- Inputs that can change the next state, kept so that the rule guard stays cheap
procedure update_choices();
begin
  may_credit := active > 0;
  if may_credit then
    may_credit := clusters(0) > 0 | complete(0);
  end;
  may_word := index_pipe[INDEX_RETURN].valid;
  may_reset := phase = 0 &
               exists r: rank_t do r < active & context[r].words_left > 0 end;
  -- A hit matters only where it can block a read or meet one at the SRAM.
  for c: channel_t do
    may_hit[c] := hit_write[c].queued | index_pipe[INDEX_RETURN].valid;
    for s: ISSUE..COMMAND do
      if hit_pipe[s].valid then
        if hit_pipe[s].read[c] then may_hit[c] := true; end;
      end;
    end;
    for r: rank_t do
      if r < active then
        if context[r].remaining[c] > 0 then may_hit[c] := true; end;
      end;
    end;
    may_outcome[c] := DROP;
    if hit_pipe[MERGE].valid then
      if hit_pipe[MERGE].read[c] then
        may_outcome[c] := OPEN;
        if context[hit_pipe[MERGE].rank].open[c] then
          may_outcome[c] := JOIN;
        end;
      end;
    end;
  end;
end;

-- Reset

startstate "reset"
begin
  phase := 0;
  active := 0;
  undefine context;
  index_select := CONTEXTS;
  for s: index_stage_t do
    undefine index_pipe[s];
    index_pipe[s].valid := false;
  end;
  for s: hit_stage_t do
    undefine hit_pipe[s];
    hit_pipe[s].valid := false;
  end;
  for c: channel_t do
    hit_write[c].queued := false;
    undefine hit_write[c].queue_age;
  end;
  stall := 0;
  update_choices();
end;

-- Dispatch writes a context at a clock edge, so it is drawn between two cycles. A
-- trigger older than the index is truncated at once.

ruleset age: 0..MAX_START_AGE; length: 1..MAX_LENGTH do
rule "trigger dispatched"
  active < CONTEXTS
==>
begin
  undefine context[active];
  if age > INDEX_DEPTH then
    context[active].words_left := 0;
  else
    context[active].words_left := length;
    context[active].age := age;
  end;
  for c: channel_t do
    context[active].remaining[c] := 0;
    context[active].open[c] := false;
    context[active].queued[c] := 0;
    context[active].claim[c] := 0;
  end;
  active := active + 1;
  update_choices();
end;
end;

-- One core cycle. A hit in the port register is an input of the cycle, because the
-- register only delays the port.

ruleset hit0: boolean; hit1: boolean; credit: boolean; bx_reset: boolean;
        word: 0..WORD_CHOICES-1; outcome0: DROP..JOIN; outcome1: DROP..JOIN do
rule "core cycle"
  (hit0 -> may_hit[0]) &
  (hit1 -> may_hit[1]) &
  (credit -> may_credit) &
  (bx_reset -> may_reset) &
  (word = 0 | may_word) &
  outcome0 <= may_outcome[0] &
  outcome1 <= may_outcome[1]
==>
var
  bx_start: boolean;
  outcome: array [channel_t] of DROP..JOIN;
  count: array [channel_t] of 0..MAX_HITS;
  accept: array [channel_t] of boolean;
  can_take: array [rank_t] of boolean;
  truncate_now: array [rank_t] of boolean;
  take: array [rank_t] of boolean;
  eligible: array [rank_t] of boolean;
  issue: boolean;
  index_age: age_t;
  taken: boolean;
  winner: rank_count_t;
  next_remaining: array [rank_t] of array [channel_t] of 0..MAX_SPAN+MAX_HITS;
  newest: array [rank_t] of hit_age_t;
  slots: -1..CLUSTER_DEPTH+2;
  room: boolean;
  read_ready: array [rank_t] of array [channel_t] of boolean;
  hit_winner: rank_count_t;
  hit_next: hit_token_t;
  index_next: index_token_t;
  flush: array [rank_t] of array [channel_t] of boolean;
  done: array [rank_t] of boolean;
  drain: boolean;
  pop: array [channel_t] of boolean;
  free: boolean;
  release: boolean;
  push: boolean;
  read_request: boolean;
  queue_pop: boolean;
  queue_push: boolean;
  write_direct: boolean;
  port_age: hit_age_t;
  cooperative: boolean;
  progress: boolean;
  before: context_t;
  issue_rank: rank_count_t;
  merge_rank: rank_count_t;
  issue_read: array [channel_t] of boolean;
  merge_read: array [channel_t] of boolean;
  issuing: boolean;
  merging: boolean;
begin
  bx_start := phase = 0;
  outcome[0] := outcome0;
  outcome[1] := outcome1;
  count[0] := (word = 1 ? 1 : 0);
  count[1] := (word = 2 ? 1 : 0);
  accept[0] := hit0;
  accept[1] := hit1;
  cooperative := !hit0 & !hit1 & !bx_reset & (credit | !may_credit);
  progress := false;
  if active > 0 then before := context[0]; end;
  issue_rank := CONTEXTS;
  merge_rank := CONTEXTS;
  for c: channel_t do
    issue_read[c] := false;
    merge_read[c] := false;
  end;
  if hit_pipe[ISSUE].valid then
    issue_rank := hit_pipe[ISSUE].rank;
    issue_read := hit_pipe[ISSUE].read;
  end;
  if hit_pipe[MERGE].valid then
    merge_rank := hit_pipe[MERGE].rank;
    merge_read := hit_pipe[MERGE].read;
  end;

  -- Check the SRAM accesses of this cycle. A hit read must only reach hits of BXs
  -- older than every hit that still waits to be written.
  if index_pipe[INDEX_COMMAND].valid then
    assert phase != 1 "index read in the index write phase";
    assert index_pipe[INDEX_COMMAND].age >= 1 "read of an unwritten index word";
    assert index_pipe[INDEX_COMMAND].age <= INDEX_DEPTH "read of an overwritten index word";
  end;
  if hit_pipe[COMMAND].valid then
    for c: channel_t do
      if hit_pipe[COMMAND].read[c] then
        if accept[c] then
          port_age := 0;
          if bx_start then port_age := -1; end;
          assert port_age < hit_pipe[COMMAND].newest "read of a hit still in the port register";
        end;
        if hit_write[c].queued then
          assert hit_write[c].queue_age < hit_pipe[COMMAND].newest "read of a hit still in the write queue";
        end;
      end;
    end;
  end;

  -- Decide which contexts take an index word
  for r: rank_t do
    can_take[r] := false;
    truncate_now[r] := false;
    if r < active then
      if context[r].words_left > 0 then
        can_take[r] := context[r].age != 0 & context[r].age <= INDEX_DEPTH;
        truncate_now[r] := bx_reset | context[r].age > INDEX_DEPTH;
      end;
    end;
  end;
  issue := index_select < CONTEXTS & !bx_start;
  taken := false;
  if issue then
    index_age := context[index_select].age;
  end;
  for r: rank_t do
    take[r] := false;
    if issue & can_take[r] then
      if context[r].age = index_age then
        take[r] := true;
        taken := true;
      end;
    end;
  end;

  cover "younger context with an older BX reads the index first"
    take[1] & can_take[0] & !take[0];

  -- Every context at the BX that is read takes the word
  if taken then
    assert index_age >= 1 "read of an unwritten index word";
    for r: rank_t do
      if can_take[r] then
        assert context[r].age != index_age | take[r] "index read not shared by a context at its BX";
      end;
    end;
  end;

  -- Select the index read for the next cycle, as each context will stand then
  winner := CONTEXTS;
  for r: rank_t do
    eligible[r] := can_take[r] & !truncate_now[r] &
                   !(take[r] & context[r].words_left = 1);
    if eligible[r] then
      if winner = CONTEXTS then
        winner := r;
      elsif context[r].age > context[winner].age then
        winner := r;
      end;
    end;
  end;

  -- Add index words to the spans, and look one cycle ahead for hit work
  for r: rank_t do
    for c: channel_t do
      next_remaining[r][c] := 0;
      read_ready[r][c] := false;
    end;
    undefine newest[r];
    if r < active then
      if !isundefined(context[r].newest) then
        newest[r] := context[r].newest;
      end;
      if index_pipe[INDEX_RETURN].valid then
        if index_pipe[INDEX_RETURN].mask[r] then
          newest[r] := OLD;
          if index_pipe[INDEX_RETURN].age < OLD then
            newest[r] := index_pipe[INDEX_RETURN].age;
          end;
        end;
      end;
      for c: channel_t do
        issuing := issue_rank = r & issue_read[c];
        merging := merge_rank = r & merge_read[c];
        next_remaining[r][c] := context[r].remaining[c];
        if issuing then
          assert context[r].remaining[c] > 0 "hit read past the end of a span";
          next_remaining[r][c] := next_remaining[r][c] - 1;
        end;
        if index_pipe[INDEX_RETURN].valid then
          if index_pipe[INDEX_RETURN].mask[r] then
            next_remaining[r][c] := next_remaining[r][c] + count[c];
          end;
        end;
        -- A read whose hit is dropped frees its claim a cycle early.
        slots := context[r].claim[c] + (issuing ? 1 : 0);
        if merging & outcome[c] = DROP then slots := slots - 1; end;
        room := slots < CLUSTER_DEPTH;
        read_ready[r][c] := next_remaining[r][c] != 0 & room &
                            !accept[c] & !hit_write[c].queued;
        cover "hit read waits for a hit write"
          next_remaining[r][c] != 0 & room & !read_ready[r][c];
        cover "hit read waits for a cluster claim"
          next_remaining[r][c] != 0 & !room;
      end;
    end;
  end;

  -- Select the hit read of the oldest context that can read
  hit_winner := CONTEXTS;
  for r: rank_t do
    if hit_winner = CONTEXTS & (read_ready[r][0] | read_ready[r][1]) then
      hit_winner := r;
    end;
  end;
  undefine hit_next;
  hit_next.valid := false;
  if hit_winner < CONTEXTS then
    hit_next.valid := true;
    hit_next.rank := hit_winner;
    for c: channel_t do
      hit_next.read[c] := read_ready[hit_winner][c];
    end;
    hit_next.newest := newest[hit_winner];
  end;

  -- Close a range once no read for it is in flight
  for r: rank_t do
    done[r] := false;
    for c: channel_t do flush[r][c] := false; end;
    if r < active then
      done[r] := range_done(r);
      for c: channel_t do
        flush[r][c] := done[r] & context[r].open[c] & context[r].claim[c] != CLUSTER_DEPTH;
      end;
    end;
  end;

  -- Drain the oldest context, channel 0 first, then its end word
  drain := credit & active > 0;
  for c: channel_t do pop[c] := false; end;
  free := false;
  if drain then
    pop[0] := context[0].queued[0] > 0;
    pop[1] := context[0].queued[0] = 0 & context[0].queued[1] > 0;
    free := clusters(0) = 0 & done[0] & !context[0].open[0] & !context[0].open[1];
  end;

  -- Write the hits. A read takes the SRAM command, and a hit that arrives with it
  -- waits a cycle in the queue. Reads stay off a channel while a hit waits, which
  -- gives the writes priority.
  for c: channel_t do
    read_request := issue_read[c];
    queue_pop := !read_request & hit_write[c].queued;
    queue_push := accept[c] & (read_request | hit_write[c].queued);
    write_direct := accept[c] & !queue_push;
    if queue_push & hit_write[c].queued & !queue_pop then
      error "hit lost at a full write queue";
    end;
    if read_request & (queue_pop | write_direct) then
      error "hit read and hit write on one SRAM in one cycle";
    end;
    port_age := 0;
    if bx_start then port_age := -1; end;
    if queue_push then
      hit_write[c].queue_age := port_age;
    elsif !hit_write[c].queued | queue_pop then
      undefine hit_write[c].queue_age;
    end;
    hit_write[c].queued := queue_push | (hit_write[c].queued & !queue_pop);
  end;

  -- Update the contexts
  for r: rank_t do
    if r < active then
      if index_pipe[INDEX_RETURN].valid then
        if index_pipe[INDEX_RETURN].mask[r] then
          assert index_pipe[INDEX_RETURN].age = context[r].age + 1 + younger_words(r, INDEX_RETURN)
            "index word for the wrong BX";
        end;
      end;
      if truncate_now[r] then
        context[r].words_left := 0;
        cover "context truncated with an index read in flight" index_busy(r);
        cover "context truncated with a hit read in flight" hit_busy(r);
      elsif take[r] then
        context[r].words_left := context[r].words_left - 1;
      end;
      if take[r] then
        context[r].age := context[r].age - 1;
      elsif bx_start & !isundefined(context[r].age) then
        if context[r].age = MAX_AGE then
          error "context age beyond the model's range";
        end;
        context[r].age := context[r].age + 1;
      end;

      -- Take the returned word into the spans
      if !isundefined(newest[r]) then
        context[r].newest := newest[r];
      end;
      for c: channel_t do
        if next_remaining[r][c] > MAX_SPAN then
          error "span count overflows";
        end;
        context[r].remaining[c] := next_remaining[r][c];
      end;

      -- Merge the hits, or flush the open clusters at the end of the range
      for c: channel_t do
        issuing := issue_rank = r & issue_read[c];
        merging := merge_rank = r & merge_read[c];
        push := false;
        release := false;
        if merging then
          release := true;
          if outcome[c] = OPEN then
            push := context[r].open[c];
            release := !push;
            context[r].open[c] := true;
          end;
        elsif flush[r][c] then
          push := true;
          context[r].open[c] := false;
        end;
        slots := context[r].queued[c] + (push ? 1 : 0);
        if r = 0 & pop[c] then slots := slots - 1; end;
        if slots > CLUSTER_DEPTH then
          error "cluster queue written while full";
        end;
        context[r].queued[c] := slots;
        slots := context[r].claim[c] + (flush[r][c] ? 1 : 0) + (issuing ? 1 : 0);
        if release then slots := slots - 1; end;
        if r = 0 & pop[c] then slots := slots - 1; end;
        if slots > CLUSTER_DEPTH then
          error "cluster claims exceed the queue depth";
        end;
        context[r].claim[c] := slots;
      end;
    end;
  end;

  -- Advance the pipelines
  undefine index_next;
  index_next.valid := false;
  if taken then
    index_next.valid := true;
    index_next.age := index_age;
    for r: rank_t do
      index_next.mask[r] := take[r];
    end;
  end;
  for s: 0..INDEX_RETURN-INDEX_COMMAND-1 do
    index_pipe[INDEX_RETURN-s] := index_pipe[INDEX_RETURN-s-1];
  end;
  index_pipe[INDEX_COMMAND] := index_next;
  index_select := winner;
  for s: 0..MERGE-ISSUE-1 do
    hit_pipe[MERGE-s] := hit_pipe[MERGE-s-1];
  end;
  hit_pipe[ISSUE] := hit_next;
  if hit_pipe[ACCESS].valid then
    undefine hit_pipe[ACCESS].newest;
  end;

  -- Step the BX ages at the end of the first cycle of a BX
  if bx_start then
    for s: index_stage_t do
      if index_pipe[s].valid then
        if index_pipe[s].age = MAX_AGE then
          error "index word age beyond the model's range";
        end;
        index_pipe[s].age := index_pipe[s].age + 1;
      end;
    end;
    for s: ISSUE..COMMAND do
      if hit_pipe[s].valid then
        if hit_pipe[s].newest < OLD then
          hit_pipe[s].newest := hit_pipe[s].newest + 1;
        end;
      end;
    end;
    for r: rank_t do
      if r < active then
        if !isundefined(context[r].newest) then
          if context[r].newest < OLD then
            context[r].newest := context[r].newest + 1;
          end;
        end;
      end;
    end;
    for c: channel_t do
      if hit_write[c].queued then
        if hit_write[c].queue_age < OLD then
          hit_write[c].queue_age := hit_write[c].queue_age + 1;
        end;
      end;
    end;
  end;
  phase := (phase + 1) % 3;

  -- Free the oldest context after its end word
  if free then
    progress := true;
    assert context[0].words_left = 0 & context[0].remaining[0] = 0 & context[0].remaining[1] = 0
      "context freed before its range is read";
    assert clusters(0) = 0 & !context[0].open[0] & !context[0].open[1]
      "context freed with clusters left";
    for s: index_stage_t do
      if index_pipe[s].valid then
        assert !index_pipe[s].mask[0] "index read in flight for a freed context";
      end;
    end;
    for s: hit_stage_t do
      if hit_pipe[s].valid then
        assert hit_pipe[s].rank != 0 "hit read in flight for a freed context";
      end;
    end;
    assert index_select != 0 "index read selected for a freed context";
    for r: 0..CONTEXTS-2 do
      if r + 1 < active then
        context[r] := context[r+1];
      end;
    end;
    active := active - 1;
    undefine context[active];
    for s: index_stage_t do
      if index_pipe[s].valid then
        for r: 0..CONTEXTS-2 do
          index_pipe[s].mask[r] := index_pipe[s].mask[r+1];
        end;
        index_pipe[s].mask[CONTEXTS-1] := false;
      end;
    end;
    for s: hit_stage_t do
      if hit_pipe[s].valid then
        hit_pipe[s].rank := hit_pipe[s].rank - 1;
      end;
    end;
    if index_select < CONTEXTS then
      index_select := index_select - 1;
    end;
  end;

  -- Forget the age of a context that takes no more index words
  for r: rank_t do
    if r < active then
      if context[r].words_left = 0 & !index_busy(r) then
        undefine context[r].age;
      end;
    end;
  end;

  -- Watch the oldest context. Its truncation does not count as progress, or the
  -- age limit would hide a context that waits for ever.
  if !progress & active > 0 then
    if context[0].remaining != before.remaining | context[0].open != before.open |
       context[0].queued != before.queued | context[0].claim != before.claim |
       (context[0].words_left != before.words_left & !truncate_now[0]) then
      progress := true;
    end;
  end;
  if cooperative & !progress & active > 0 then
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

invariant "cluster claims match the queue and the reads in flight"
  forall r: rank_t do
    r < active ->
    forall c: channel_t do
      context[r].claim[c] = context[r].queued[c] + reads_in_flight(r, c)
    end
  end;

-- Scenarios that the exploration must reach

cover "one index read serves two contexts"
  index_pipe[INDEX_COMMAND].valid & forall r: rank_t do index_pipe[INDEX_COMMAND].mask[r] end;

-- The word of a BX is first read in the third cycle of the BX that follows it. The
-- select in the first cycle still sees the word as unwritten, so the second cycle
-- never reads it.
cover "index word read in the BX after its write"
  index_pipe[INDEX_COMMAND].valid & index_pipe[INDEX_COMMAND].age = 1 & phase = 0;

cover "index word read at the age limit"
  index_pipe[INDEX_COMMAND].valid & index_pipe[INDEX_COMMAND].age = INDEX_DEPTH & phase = 0;

cover "span holds the hits of several index words"
  exists r: rank_t do r < active & context[r].remaining[0] = MAX_SPAN end;

cover "index word arrives as the span empties"
  index_pipe[INDEX_RETURN].valid & hit_pipe[ISSUE].valid &
  exists r: rank_t do
    r < active & index_pipe[INDEX_RETURN].mask[r] & hit_pipe[ISSUE].rank = r &
    exists c: channel_t do hit_pipe[ISSUE].read[c] & context[r].remaining[c] = 1 end
  end;

cover "cluster queue full"
  exists r: rank_t do r < active & context[r].queued[0] = CLUSTER_DEPTH end;

cover "flush waits for a free cluster entry"
  exists r: rank_t do
    r < active & range_done(r) & context[r].open[0] & context[r].claim[0] = CLUSTER_DEPTH
  end;

cover "younger context reads hits while the oldest waits"
  active = CONTEXTS & hit_pipe[ISSUE].valid & hit_pipe[ISSUE].rank != 0 &
  (context[0].remaining[0] > 0 | context[0].remaining[1] > 0);

cover "younger context complete while the oldest reads"
  active = CONTEXTS & complete(1) & !complete(0);

cover "hit waits in the write queue"
  exists c: channel_t do hit_write[c].queued end;

