# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -std=gnu11 -O2 -mcx16
MODELS := credit_merge credit_merge_wide credit_merge_short_fifo issue_pipeline

MODEL_SOURCE_credit_merge := model/credit_merge.m
MODEL_SOURCE_issue_pipeline := model/issue_pipeline.m

# Other sizes of the merge model, each a copy with its constants replaced
MERGE_SIZES := credit_merge_wide credit_merge_short_fifo
MODEL_CONSTANTS_credit_merge_wide := ORDER_DEPTH=3
MODEL_CONSTANTS_credit_merge_short_fifo := FIFO_DEPTH=1 ORDER_DEPTH=3 TRIGGERS=5
$(foreach m,$(MERGE_SIZES),$(eval MODEL_SOURCE_$(m) := $(MODEL_BUILD)/$(m).m))

# The merge model checks deadlock through its liveness property. The verifier's own
# deadlock check stays off there, because every run ends idle once its triggers are done.
MODEL_FLAGS_credit_merge := --pack-state off --deadlock-detection off
$(foreach m,$(MERGE_SIZES),$(eval MODEL_FLAGS_$(m) := $(MODEL_FLAGS_credit_merge)))
MODEL_FLAGS_issue_pipeline := --pack-state off

.PHONY: model model-faults $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# Write the merge model at its other sizes; each constant must be set exactly once
$(MERGE_SIZES:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: $(MODEL_SOURCE_credit_merge) model/model.mk
	@mkdir -p $(@D)
	@echo "model $*: $(MODEL_CONSTANTS_$*)"
	@CONSTANTS='$(MODEL_CONSTANTS_$*)' perl -0777 -pe 'for $$setting (split " ", $$ENV{CONSTANTS}) { ($$name, $$value) = split /=/, $$setting; $$n = s/^(\s*$$name:\s*)\d+;/$${1}$$value;/mg || 0; die "model $*: $$name set $$n times\n" unless $$n == 1 }' $< > $@

# Generate and compile each verifier
$(foreach m,$(MODELS),$(eval $(MODEL_BUILD)/$(m): $(MODEL_SOURCE_$(m))))
$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: model/model.mk
	@mkdir -p $(@D)
	@echo "model $*: generating verifier"
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@.c $(MODEL_SOURCE_$*)
	$(MODEL_CC) -o $@ $@.c -lpthread

# Run each model; a time-out, a crash or a missing summary line fails
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model $*: exploring, limit $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep 'cover "' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: /'; \
	grep -A2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/model $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, time-out after $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: /'; \
	  echo "model $*: FAIL, exit $$status, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$((end - start)) s"

# Faults put back into a copy of a model, each of which its checks must catch. Each
# replaces one line fragment, which must occur exactly once in the model. The copies
# run on one thread, because several threads can meet different errors first.
FAULT_THREADS := 1
MODEL_FAULTS := order-room order-short early-close-event credit-on-arrival merge-expires wrong-context merge-waits \
  index-phase unwritten-word age-limit unshared-read early-close close-on-issue \
  read-twice port-register hit-collision store-room store-size release-early \
  release-bypass release-at-end stale-frontier empty-bx adjacent-only keep-joinable

FAULT_order-room_MODEL := credit_merge
FAULT_order-room_FROM := return ordered < ORDER_DEPTH;
FAULT_order-room_TO := return true;
FAULT_order-room_EXPECT := merge order queue written while full

FAULT_order-short_MODEL := credit_merge_short_fifo
FAULT_order-short_FROM := return ordered < ORDER_DEPTH;
FAULT_order-short_TO := return ordered + 1 < ORDER_DEPTH;
FAULT_order-short_EXPECT := dispatch never waits on CONTEXTS + FIFO_DEPTH live triggers

FAULT_early-close-event_MODEL := credit_merge
FAULT_early-close-event_FROM := if merge_slice = SLICES-1 then
FAULT_early-close-event_TO := if merge_slice = 0 then
FAULT_early-close-event_EXPECT := every trigger a slice holds is in the order queue

FAULT_credit-on-arrival_MODEL := credit_merge
FAULT_credit-on-arrival_FROM := ingress_count[s] := ingress_count[s] + 1;
FAULT_credit-on-arrival_TO := ingress_count[s] := ingress_count[s] + 1; fragment_owed[s] := fragment_owed[s] + 1;
FAULT_credit-on-arrival_EXPECT := fragment credits conserved

FAULT_merge-expires_MODEL := credit_merge
FAULT_merge-expires_FROM := push_order(queue[0].id, false);
FAULT_merge-expires_TO := push_order(queue[0].id, true);
FAULT_merge-expires_EXPECT := expired trigger was dispatched

FAULT_wrong-context_MODEL := credit_merge
FAULT_wrong-context_FROM := .id := slice[s].contexts[0];
FAULT_wrong-context_TO := .id := slice[s].contexts[slice[s].busy - 1];
FAULT_wrong-context_EXPECT := of another trigger

FAULT_merge-waits_MODEL := credit_merge
FAULT_merge-waits_FROM := ingress_count[merge_slice] > 0
FAULT_merge-waits_TO := ingress_count[merge_slice] = FIFO_DEPTH
FAULT_merge-waits_EXPECT := liveness property "every accepted trigger completes" violated

FAULT_index-phase_MODEL := issue_pipeline
FAULT_index-phase_FROM := issue := index_select < CONTEXTS & !bx_start;
FAULT_index-phase_TO := issue := index_select < CONTEXTS;
FAULT_index-phase_EXPECT := index read in the index write phase

FAULT_unwritten-word_MODEL := issue_pipeline
FAULT_unwritten-word_FROM := can_take[r] := context[r].age != 0 &
FAULT_unwritten-word_TO := can_take[r] :=
FAULT_unwritten-word_EXPECT := read of an unwritten index word

FAULT_age-limit_MODEL := issue_pipeline
FAULT_age-limit_FROM := & context[r].age <= INDEX_DEPTH;
FAULT_age-limit_TO := ;
FAULT_age-limit_EXPECT := read of an overwritten index word

FAULT_unshared-read_MODEL := issue_pipeline
FAULT_unshared-read_FROM := if context[r].age = index_age then
FAULT_unshared-read_TO := if r = index_select then
FAULT_unshared-read_EXPECT := index read not shared by a context at its BX

FAULT_early-close_MODEL := issue_pipeline
FAULT_early-close_FROM := != 0 | index_busy(0) then return false;
FAULT_early-close_TO := != 0 then return false;
FAULT_early-close_EXPECT := index read in flight for a freed context

FAULT_close-on-issue_MODEL := issue_pipeline
FAULT_close-on-issue_FROM := if merged_frontier[c] != context[0].returned then
FAULT_close-on-issue_TO := if reader[c].position != context[0].returned then
FAULT_close-on-issue_EXPECT := hit read in flight for a freed context

FAULT_read-twice_MODEL := issue_pipeline
FAULT_read-twice_FROM := ahead[c] := reader[c];
FAULT_read-twice_TO := ahead[c] := before_reader[c];
FAULT_read-twice_EXPECT := hit read twice or past the end

FAULT_port-register_MODEL := issue_pipeline
FAULT_port-register_FROM := !accept[c] & !write_queued[c];
FAULT_port-register_TO := !write_queued[c];
FAULT_port-register_EXPECT := hit lost at a full write queue

FAULT_hit-collision_MODEL := issue_pipeline
FAULT_hit-collision_FROM := write_direct := accept[c] & !queue_push;
FAULT_hit-collision_TO := write_direct := accept[c];
FAULT_hit-collision_EXPECT := hit read and hit write on one SRAM in one cycle

FAULT_store-room_MODEL := issue_pipeline
FAULT_store-room_FROM := claims := store[c].count + reads_in_flight(c);
FAULT_store-room_TO := claims := store[c].count;
FAULT_store-room_EXPECT := cluster store written while full

FAULT_store-size_MODEL := issue_pipeline
FAULT_store-size_FROM := STORE_SIZE: MAX_HITS * (MAX_DELAY + 1);
FAULT_store-size_TO := STORE_SIZE: MAX_HITS * (MAX_DELAY + 1) - 1;
FAULT_store-size_EXPECT := a full cluster store has a final head

FAULT_release-early_MODEL := issue_pipeline
FAULT_release-early_FROM := return merged_frontier[c] > store
FAULT_release-early_TO := return merged_frontier[c] >= store
FAULT_release-early_EXPECT := cluster released before its hits are merged

FAULT_release-bypass_MODEL := issue_pipeline
FAULT_release-bypass_FROM := return merged_frontier[c] > store
FAULT_release-bypass_TO := return hit_pipe[MERGE].frontier[c] > store
FAULT_release-bypass_EXPECT := cluster released before its hits are merged

FAULT_release-at-end_MODEL := issue_pipeline
FAULT_release-at-end_FROM := return merged_frontier[c] > store[c].entry[0].offset + context[0].delay | range_done();
FAULT_release-at-end_TO := return range_done();
FAULT_release-at-end_EXPECT := a full cluster store has a final head

FAULT_stale-frontier_MODEL := issue_pipeline
FAULT_stale-frontier_FROM := hit_pipe[s].frontier[c] := 0;
FAULT_stale-frontier_TO := merged_frontier[c] := 0;
FAULT_stale-frontier_EXPECT := hit read in flight for a freed context

FAULT_empty-bx_MODEL := issue_pipeline
FAULT_empty-bx_FROM := if reader[c].left = 0 then
FAULT_empty-bx_TO := if reader[c].left = 0 & hit_pipe[ISSUE].read[c] then
FAULT_empty-bx_EXPECT := oldest context makes no progress

FAULT_adjacent-only_MODEL := issue_pipeline
FAULT_adjacent-only_FROM := if store[c].entry[s].joinable & match = STORE_SIZE then
FAULT_adjacent-only_TO := if store[c].entry[s].joinable & s + 1 = store[c].count then
FAULT_adjacent-only_EXPECT := cluster split

FAULT_keep-joinable_MODEL := issue_pipeline
FAULT_keep-joinable_FROM := store[c].entry[match].joinable := false;
FAULT_keep-joinable_TO := store[c].entry[match].joinable := true;
FAULT_keep-joinable_EXPECT := hit joins an older cluster of its key

.PHONY: $(MODEL_FAULTS:%=model-fault-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

$(MODEL_FAULTS:%=model-fault-%): model-fault-%: $(foreach m,$(MODELS),$(MODEL_SOURCE_$(m)))
	@mkdir -p $(MODEL_BUILD)/faults
	@echo "fault $*: $(FAULT_$*_MODEL) with '$(FAULT_$*_TO)'"
	@FROM='$(FAULT_$*_FROM)' TO='$(FAULT_$*_TO)' perl -0777 -ne \
	  '$$n = () = /\Q$$ENV{FROM}\E/g; die "fault $*: $$n matches in $$ARGV\n" unless $$n == 1; s/\Q$$ENV{FROM}\E/$$ENV{TO}/; print' \
	  $(MODEL_SOURCE_$(FAULT_$*_MODEL)) > $(MODEL_BUILD)/faults/$*.m
	@rumur --quiet --threads $(FAULT_THREADS) $(MODEL_FLAGS_$(FAULT_$*_MODEL)) \
	  --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m
	@$(MODEL_CC) -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c -lpthread
	@timeout $(MODEL_TIME_LIMIT) ./$(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "fault $*: FAIL, time-out after $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] && grep -qF '$(FAULT_$*_EXPECT)' $(MODEL_BUILD)/faults/$*.log; then \
	  echo 'fault $*: caught, $(FAULT_$*_EXPECT)'; \
	else \
	  echo "fault $*: FAIL, not caught as expected, see $(MODEL_BUILD)/faults/$*.log"; exit 1; \
	fi
