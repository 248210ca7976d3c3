-- Slice issue pipeline

const
  CONTEXTS: 2;
  -- The inputs of a cycle are drawn for one channel.
  CHANNELS: 1;
  -- Hits per channel and BX. The slice allows 3.
  MAX_HITS: 2;
  MAX_WINDOW: 2;
  MAX_DELAY: 1;
  MAX_WORDS: MAX_WINDOW + MAX_DELAY;
  -- The slice's store holds 3 x (7 + 1) entries. This is the same bound at the
  -- model's size.
  STORE_SIZE: MAX_HITS * (MAX_DELAY + 1);
  -- Rows of a cluster's row group
  ROWS: 2;
  -- Data of the hit at the merge: 0 drops it, and the others keep it with its
  -- timestamp offset back from its arrival, its key and its row.
  HIT_VALUES: 1 + (MAX_DELAY + 1) * (STORE_SIZE + 1) * ROWS;
  -- This stands for the index depth of 512 BX.
  INDEX_DEPTH: 2;
  MAX_START_AGE: INDEX_DEPTH + 1;
  MAX_AGE: INDEX_DEPTH + 3;
  STALL_LIMIT: 6;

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

type
  rank_t: 0..CONTEXTS-1;
  rank_count_t: 0..CONTEXTS;
  channel_t: 0..CHANNELS-1;
  phase_t: 0..2;
  age_t: 0..MAX_AGE;
  word_t: 0..MAX_WORDS-1;
  word_count_t: 0..MAX_WORDS;
  hit_count_t: 0..MAX_HITS;
  offset_t: 0..MAX_WINDOW-1;
  -- Keys are numbered in the order of their first entry in the store.
  key_t: 0..STORE_SIZE;
  row_t: 0..ROWS-1;
  slot_t: 0..STORE_SIZE-1;
  slot_count_t: 0..STORE_SIZE;
  index_stage_t: INDEX_COMMAND..INDEX_RETURN;
  hit_stage_t: ISSUE..MERGE;
  flight_stage_t: COMMAND..MERGE;

  context_t: record
    window: 1..MAX_WINDOW;
    delay: 0..MAX_DELAY;
    words_left: word_count_t;
    returned: word_count_t;
    age: age_t;
  end;

  -- One reader per channel serves the oldest context. It holds the hits left in the
  -- BX at its position once that BX's word has arrived.
  reader_t: record
    position: word_count_t;
    left: hit_count_t;
  end;

  entry_t: record
    key: key_t;
    offset: offset_t;
    map: array [row_t] of boolean;
    joinable: boolean;
  end;

  store_t: record
    count: slot_count_t;
    entry: array [slot_t] of entry_t;
  end;

  index_token_t: record
    valid: boolean;
    age: age_t;
    mask: array [rank_t] of boolean;
  end;

  hit_token_t: record
    read: array [channel_t] of boolean;
    arrival: array [channel_t] of word_t;
    frontier: array [channel_t] of word_count_t;
  end;

var
  phase: phase_t;
  active: rank_count_t;
  context: array [rank_t] of context_t;
  reader: array [channel_t] of reader_t;
  store: array [channel_t] of store_t;
  merged_frontier: array [channel_t] of word_count_t;
  index_select: rank_count_t;
  index_pipe: array [index_stage_t] of index_token_t;
  hit_pipe: array [hit_stage_t] of hit_token_t;
  write_queued: array [channel_t] of boolean;
  stall: 0..STALL_LIMIT;
  may_credit: boolean;
  may_load: array [channel_t] of boolean;
  may_reset: boolean;
  may_hit: array [channel_t] of boolean;
  may_keep: boolean;
  back_low: 0..MAX_DELAY;
  back_high: 0..MAX_DELAY;
  key_limit: key_t;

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

function hit_busy(): boolean;
begin
  for s: flight_stage_t do
    for c: channel_t do
      if hit_pipe[s].read[c] then return true; end;
    end;
  end;
  return false;
end;

function reads_in_flight(c: channel_t): 0..MERGE+1;
var n: 0..MERGE+1;
begin
  n := 0;
  for s: hit_stage_t do
    if hit_pipe[s].read[c] then n := n + 1; end;
  end;
  return n;
end;

-- The range of the oldest context ends once it takes no more index words, none is
-- in flight, and every hit of the words it took has been merged.
function range_done(): boolean;
begin
  if context[0].words_left != 0 | index_busy(0) then return false; end;
  for c: channel_t do
    if merged_frontier[c] != context[0].returned then return false; end;
  end;
  return true;
end;

function head_final(c: channel_t): boolean;
begin
  if store[c].count = 0 then return false; end;
  return merged_frontier[c] > store[c].entry[0].offset + context[0].delay | range_done();
end;

-- True while a hit of the oldest context that arrives in BX offsets up to last
-- may still be merged: a word still to come, a hit not read yet or a read in flight.
-- A BX whose count the reader has not loaded may hold hits.
function unmerged_through(c: channel_t; last: word_count_t): boolean;
var p: word_count_t;
begin
  if context[0].returned <= last &
     (context[0].words_left != 0 | index_busy(0)) then
    return true;
  end;
  p := reader[c].position;
  if p <= last & p < context[0].returned then
    if isundefined(reader[c].left) then return true; end;
    if reader[c].left > 0 | (p + 1 <= last & p + 1 < context[0].returned) then
      return true;
    end;
  end;
  for s: flight_stage_t do
    if hit_pipe[s].read[c] then
      if hit_pipe[s].arrival[c] <= last then return true; end;
    end;
  end;
  return false;
end;

function pending_hits(c: channel_t): boolean;
begin
  if active = 0 then return false; end;
  if reader[c].position >= context[0].returned then return false; end;
  if isundefined(reader[c].left) then return true; end;
  return reader[c].left > 0 | reader[c].position + 1 < context[0].returned;
end;

-- True when the reader steps past the last hit of its BX in this cycle
function reader_steps(c: channel_t): boolean;
var left: hit_count_t;
begin
  if isundefined(reader[c].left) then return false; end;
  left := reader[c].left;
  if hit_pipe[ISSUE].read[c] & left > 0 then left := left - 1; end;
  return left = 0;
end;

-- Number the keys in the order of their first entry, and give the first entry of
-- every key and offset row 0, so that stores that differ only in these names are
-- one state. Rows are swapped as a pair, which needs ROWS = 2.
procedure rename_keys_and_rows(var cluster_store: store_t);
var
  name: array [key_t] of key_t;
  named: array [key_t] of boolean;
  next: key_t;
  old: key_t;
  first: boolean;
  swap: boolean;
begin
  for k: key_t do
    named[k] := false;
    name[k] := 0;
  end;
  next := 0;
  for e: slot_t do
    if e < cluster_store.count then
      old := cluster_store.entry[e].key;
      if !named[old] then
        named[old] := true;
        name[old] := next;
        next := next + 1;
      end;
      cluster_store.entry[e].key := name[old];
    end;
  end;
  for e: slot_t do
    if e < cluster_store.count then
      first := true;
      for f: slot_t do
        if f < e then
          if cluster_store.entry[f].key = cluster_store.entry[e].key &
             cluster_store.entry[f].offset = cluster_store.entry[e].offset then
            first := false;
          end;
        end;
      end;
      if first & !cluster_store.entry[e].map[0] then
        for f: slot_t do
          if f >= e & f < cluster_store.count then
            if cluster_store.entry[f].key = cluster_store.entry[e].key &
               cluster_store.entry[f].offset = cluster_store.entry[e].offset then
              swap := cluster_store.entry[f].map[0];
              cluster_store.entry[f].map[0] := cluster_store.entry[f].map[1];
              cluster_store.entry[f].map[1] := swap;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Inputs that can change the next state, kept so that the rule guard stays cheap
procedure update_choices();
var
  sendable: boolean;
  arrival: word_count_t;
begin
  sendable := false;
  if active > 0 then
    sendable := range_done() & forall c: channel_t do store[c].count = 0 end;
    for c: channel_t do
      if head_final(c) then sendable := true; end;
    end;
  end;
  may_credit := sendable;
  -- A reader loads the count of the BX at its position once the BX's word has
  -- arrived, at most one a cycle.
  for c: channel_t do
    may_load[c] := false;
    if active > 0 then
      arrival := context[0].returned;
      if index_pipe[INDEX_RETURN].valid then
        if index_pipe[INDEX_RETURN].mask[0] then arrival := arrival + 1; end;
      end;
      if reader_steps(c) then
        may_load[c] := reader[c].position + 1 < arrival;
      elsif isundefined(reader[c].left) then
        may_load[c] := reader[c].position < arrival;
      end;
    end;
  end;
  may_reset := phase = 0 &
               exists r: rank_t do r < active & context[r].words_left > 0 end;
  -- A hit matters only where it can block a read or meet one at the SRAM.
  for c: channel_t do
    may_hit[c] := write_queued[c] | index_pipe[INDEX_RETURN].valid |
                  hit_pipe[ISSUE].read[c] | hit_pipe[COMMAND].read[c] |
                  pending_hits(c);
  end;

  -- The match keeps timestamps j = arrival - back with j < W and
  -- j <= arrival <= j + D. A key is one of the store's or the next new one.
  may_keep := hit_pipe[MERGE].read[0];
  back_low := 0;
  back_high := 0;
  key_limit := 0;
  if may_keep then
    arrival := hit_pipe[MERGE].arrival[0];
    if arrival >= context[0].window then
      back_low := arrival - context[0].window + 1;
    end;
    back_high := context[0].delay;
    if arrival < back_high then back_high := arrival; end;
    for e: slot_t do
      if e < store[0].count then
        if store[0].entry[e].key >= key_limit then
          key_limit := store[0].entry[e].key + 1;
        end;
      end;
    end;
  end;
end;

procedure clear_token(var token: hit_token_t);
begin
  undefine token;
  for c: channel_t do
    token.read[c] := false;
    token.frontier[c] := 0;
  end;
end;

procedure clear_frontier();
begin
  for s: flight_stage_t do
    for c: channel_t do
      hit_pipe[s].frontier[c] := 0;
    end;
  end;
  for c: channel_t do
    merged_frontier[c] := 0;
  end;
end;

-- Reset

startstate "reset"
begin
  phase := 0;
  active := 0;
  undefine context;
  undefine reader;
  for c: channel_t do
    undefine store[c];
    store[c].count := 0;
    merged_frontier[c] := 0;
  end;
  index_select := CONTEXTS;
  for s: index_stage_t do
    undefine index_pipe[s];
    index_pipe[s].valid := false;
  end;
  for s: hit_stage_t do
    clear_token(hit_pipe[s]);
  end;
  for c: channel_t do
    write_queued[c] := false;
  end;
  stall := 0;
  update_choices();
end;

-- Dispatch writes a context at a clock edge, so it is drawn between two cycles. A
-- trigger older than the index is truncated at once.

ruleset age: 0..MAX_START_AGE; window: 1..MAX_WINDOW; delay: 0..MAX_DELAY do
rule "trigger dispatched"
  active < CONTEXTS
==>
begin
  undefine context[active];
  context[active].window := window;
  context[active].delay := delay;
  context[active].returned := 0;
  if age > INDEX_DEPTH then
    context[active].words_left := 0;
  else
    context[active].words_left := window + delay;
    context[active].age := age;
  end;
  if active = 0 then
    for c: channel_t do
      reader[c].position := 0;
      undefine reader[c].left;
    end;
  end;
  active := active + 1;
  update_choices();
end;
end;

-- One core cycle. A hit in the port register is an input of the cycle, because the
-- register only delays the port.

ruleset value: 0..HIT_VALUES-1; hit: boolean; credit: boolean; bx_reset: boolean;
        count: hit_count_t do
rule "core cycle"
  (value = 0 |
   may_keep &
   (value - 1) / ((STORE_SIZE + 1) * ROWS) >= back_low &
   (value - 1) / ((STORE_SIZE + 1) * ROWS) <= back_high &
   (value - 1) / ROWS % (STORE_SIZE + 1) <= key_limit) &
  (count = 0 | may_load[0]) &
  (hit -> may_hit[0]) &
  (credit -> may_credit) &
  (bx_reset -> may_reset)
==>
var
  bx_start: boolean;
  loaded: array [channel_t] of hit_count_t;
  load: array [channel_t] of boolean;
  keep: array [channel_t] of boolean;
  accept: array [channel_t] of boolean;
  can_take: array [rank_t] of boolean;
  truncate_now: array [rank_t] of boolean;
  take: array [rank_t] of boolean;
  eligible: array [rank_t] of boolean;
  issue: boolean;
  index_age: age_t;
  taken: boolean;
  winner: rank_count_t;
  done: boolean;
  pop: array [channel_t] of boolean;
  sending: boolean;
  free: boolean;
  last: word_count_t;
  offset: offset_t;
  key: key_t;
  row: row_t;
  match: slot_count_t;
  newest_entry: slot_count_t;
  slots: slot_count_t;
  correct: boolean;
  claims: -1..STORE_SIZE+MERGE+2;
  room: array [channel_t] of boolean;
  ahead: array [channel_t] of reader_t;
  read_next: array [channel_t] of boolean;
  hit_next: hit_token_t;
  index_next: index_token_t;
  frontier_next: array [channel_t] of word_count_t;
  read_request: boolean;
  queue_pop: boolean;
  queue_push: boolean;
  write_direct: boolean;
  cooperative: boolean;
  progress: boolean;
  word_arrived: boolean;
  before_reader: array [channel_t] of reader_t;
  before_frontier: array [channel_t] of word_count_t;
begin
  bx_start := phase = 0;
  for c: channel_t do
    loaded[c] := count;
    accept[c] := hit;
    keep[c] := value != 0;
  end;
  cooperative := !hit & !bx_reset & (credit | !may_credit);
  progress := false;
  word_arrived := false;
  if active > 0 then
    before_reader := reader;
  end;
  before_frontier := merged_frontier;

  -- Check the index SRAM access of this cycle
  if index_pipe[INDEX_COMMAND].valid then
    assert phase != 1 "index read in the index write phase";
    assert index_pipe[INDEX_COMMAND].age >= 1 "read of an unwritten index word";
    assert index_pipe[INDEX_COMMAND].age <= INDEX_DEPTH "read of an overwritten index word";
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

  -- Send the final heads, channel 0 first, then the end word
  for c: channel_t do pop[c] := false; end;
  free := false;
  done := false;
  sending := false;
  if active > 0 then
    done := range_done();
    if credit then
      for c: channel_t do
        if !sending & head_final(c) then
          pop[c] := true;
          sending := true;
        end;
      end;
      free := done & forall c: channel_t do store[c].count = 0 end;
    end;
  end;
  for c: channel_t do
    if pop[c] then
      last := store[c].entry[0].offset + context[0].delay;
      assert !unmerged_through(c, last) "cluster released before its hits are merged";
      cover "head released while the range is open" !done;
      cover "head released at the range end" done & merged_frontier[c] <= last;
    end;
  end;

  -- Claims on each store, as they will stand for a read issued next cycle. A read
  -- whose hit is dropped gives its claim back a cycle early.
  for c: channel_t do
    claims := store[c].count + reads_in_flight(c);
    if hit_pipe[MERGE].read[c] then
      if !keep[c] then claims := claims - 1; end;
    end;
    room[c] := claims < STORE_SIZE;
  end;

  -- Release the heads
  for c: channel_t do
    if pop[c] then
      for s: slot_t do
        if s + 1 < store[c].count then
          store[c].entry[s] := store[c].entry[s+1];
        end;
      end;
      store[c].count := store[c].count - 1;
      undefine store[c].entry[store[c].count];
    end;
  end;

  -- Merge the hits. A hit joins the joinable entry of its key when its row is free,
  -- and otherwise opens an entry at the tail, which takes over the key. The check
  -- finds the newest entry of the key without the joinable bit.
  for c: channel_t do
    if keep[c] then
      offset := hit_pipe[MERGE].arrival[c] - (value - 1) / ((STORE_SIZE + 1) * ROWS);
      key := (value - 1) / ROWS % (STORE_SIZE + 1);
      row := (value - 1) % ROWS;
      match := STORE_SIZE;
      newest_entry := STORE_SIZE;
      for s: slot_t do
        if s < store[c].count then
          if store[c].entry[s].key = key & store[c].entry[s].offset = offset then
            newest_entry := s;
            if store[c].entry[s].joinable & match = STORE_SIZE then match := s; end;
          end;
        end;
      end;
      if match < STORE_SIZE then
        if store[c].entry[match].map[row] then
          store[c].entry[match].joinable := false;
          match := STORE_SIZE;
          cover "duplicate row opens a new cluster" true;
        end;
      end;
      if match < STORE_SIZE then
        assert match = newest_entry "hit joins an older cluster of its key";
        cover "hit joins a cluster that others have followed" match + 1 < store[c].count;
        store[c].entry[match].map[row] := true;
      else
        if newest_entry < STORE_SIZE then
          assert store[c].entry[newest_entry].map[row] "cluster split";
        end;
        slots := store[c].count;
        if slots = STORE_SIZE then
          error "cluster store written while full";
        end;
        undefine store[c].entry[slots];
        store[c].entry[slots].key := key;
        store[c].entry[slots].offset := offset;
        for w: row_t do
          store[c].entry[slots].map[w] := w = row;
        end;
        store[c].entry[slots].joinable := true;
        store[c].count := slots + 1;
      end;
    end;
    rename_keys_and_rows(store[c]);
  end;

  -- Step the readers with this cycle's hit read
  for c: channel_t do
    frontier_next[c] := 0;
    load[c] := false;
    if active > 0 then
      load[c] := may_load[c];
      if hit_pipe[ISSUE].read[c] then
        correct := false;
        if reader[c].position < context[0].returned &
           hit_pipe[ISSUE].arrival[c] = reader[c].position &
           !isundefined(reader[c].left) then
          correct := reader[c].left > 0;
        end;
        assert correct "hit read twice or past the end";
        reader[c].left := reader[c].left - 1;
      end;
      if !isundefined(reader[c].left) then
        if reader[c].left = 0 then
          reader[c].position := reader[c].position + 1;
          undefine reader[c].left;
        end;
      end;
      frontier_next[c] := reader[c].position;
    end;
  end;

  -- Take the returned index word
  for r: rank_t do
    if r < active & index_pipe[INDEX_RETURN].valid then
      if index_pipe[INDEX_RETURN].mask[r] then
        assert index_pipe[INDEX_RETURN].age = context[r].age + 1 + younger_words(r, INDEX_RETURN)
          "index word for the wrong BX";
        context[r].returned := context[r].returned + 1;
        if r = 0 then word_arrived := true; end;
      end;
    end;
  end;

  -- Load the hit count of the reader's BX
  for c: channel_t do
    if load[c] then
      reader[c].left := loaded[c];
    end;
  end;

  cover "index word arrives as the reader waits for it"
    index_pipe[INDEX_RETURN].valid & active > 0 &
    exists c: channel_t do reader[c].position + 1 = context[0].returned end &
    index_pipe[INDEX_RETURN].mask[0];

  -- Select the hit reads for the next cycle, with the readers and words as they
  -- will stand then
  for c: channel_t do
    read_next[c] := false;
    if active > 0 & !free then
      ahead[c] := reader[c];
      if !isundefined(ahead[c].left) then
        if ahead[c].left > 0 then
          read_next[c] := room[c] & !accept[c] & !write_queued[c];
          cover "hit read waits for a hit write" room[c] & !read_next[c];
          cover "hit read waits for room in the cluster store" !room[c];
        end;
      end;
    end;
  end;
  clear_token(hit_next);
  for c: channel_t do
    if read_next[c] then
      hit_next.read[c] := true;
      hit_next.arrival[c] := ahead[c].position;
    end;
  end;

  -- Write the hits. A read takes the SRAM command, and a hit that arrives with it
  -- waits a cycle in the queue. Reads stay off a channel while a hit waits, which
  -- gives the writes priority.
  for c: channel_t do
    read_request := hit_pipe[ISSUE].read[c];
    queue_pop := !read_request & write_queued[c];
    queue_push := accept[c] & (read_request | write_queued[c]);
    write_direct := accept[c] & !queue_push;
    if queue_push & write_queued[c] & !queue_pop then
      error "hit lost at a full write queue";
    end;
    if read_request & (queue_pop | write_direct) then
      error "hit read and hit write on one SRAM in one cycle";
    end;
    write_queued[c] := queue_push | (write_queued[c] & !queue_pop);
  end;

  -- Update the index state of the contexts
  for r: rank_t do
    if r < active then
      if truncate_now[r] then
        context[r].words_left := 0;
        cover "context truncated with an index read in flight" index_busy(r);
        cover "context truncated with hit reads in flight" r = 0 & hit_busy();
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
    end;
  end;

  -- Advance the pipelines. The frontier of the merge stage goes into the store's
  -- register with the merge, and every stage carries one, read or not.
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
  merged_frontier := hit_pipe[MERGE].frontier;
  for s: 0..MERGE-ISSUE-1 do
    hit_pipe[MERGE-s] := hit_pipe[MERGE-s-1];
  end;
  hit_pipe[COMMAND].frontier := frontier_next;
  hit_pipe[ISSUE] := hit_next;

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
  end;
  phase := (phase + 1) % 3;

  -- Free the oldest context after its end word, and load the readers from the next
  -- one. The frontier of every stage is cleared, because a stale count of the freed
  -- context would end the next range at once.
  if free then
    progress := true;
    assert context[0].words_left = 0 "context freed before its range is taken";
    for c: channel_t do
      assert reader[c].position = context[0].returned "context freed before its hits are read";
      assert store[c].count = 0 "context freed with clusters left";
    end;
    for s: index_stage_t do
      if index_pipe[s].valid then
        assert !index_pipe[s].mask[0] "index read in flight for a freed context";
      end;
    end;
    assert !hit_busy() "hit read in flight for a freed context";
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
    if index_select < CONTEXTS then
      index_select := index_select - 1;
    end;
    undefine reader;
    if active > 0 then
      for c: channel_t do
        reader[c].position := 0;
        undefine reader[c].left;
      end;
      cover "readers load a context that has taken its whole range"
        context[0].words_left = 0 & context[0].returned > 0;
    end;
    clear_frontier();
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
    progress := take[0] & !truncate_now[0] |
                word_arrived |
                merged_frontier != before_frontier |
                exists c: channel_t do
                  pop[c] | keep[c] | reader[c] != before_reader[c]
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

-- Every entry of a store whose head is not final was opened by a hit that arrived
-- within D BX of the head's own, at most MAX_HITS a BX, so a full store can always
-- send its head.

invariant "a full cluster store has a final head"
  forall c: channel_t do
    store[c].count = STORE_SIZE -> head_final(c)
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

cover "cluster store full"
  exists c: channel_t do store[c].count = STORE_SIZE end;

cover "younger context takes index words while the oldest reads hits"
  active = CONTEXTS & index_pipe[INDEX_RETURN].valid & index_pipe[INDEX_RETURN].mask[1] &
  !index_pipe[INDEX_RETURN].mask[0] & hit_busy();

cover "hit waits in the write queue"
  exists c: channel_t do write_queued[c] end;
