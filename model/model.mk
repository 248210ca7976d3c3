# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -std=gnu11 -O2 -mcx16
MODELS := credit_merge issue_pipeline

# The merge model checks deadlock through its liveness property. The verifier's own
# deadlock check stays off there, because every run ends idle once its triggers are done.
MODEL_FLAGS_credit_merge := --pack-state off --deadlock-detection off
MODEL_FLAGS_issue_pipeline := --pack-state off

.PHONY: model model-faults $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# Generate and compile each verifier
$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: model/%.m model/model.mk
	@mkdir -p $(@D)
	@echo "model $*: generating verifier"
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@.c $<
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
# replaces one line fragment, which must occur exactly once in the model.
MODEL_FAULTS := order-room credit-on-arrival merge-expires wrong-context merge-waits \
  index-phase port-register cluster-room early-close truncated-word scan-room store-forward

FAULT_order-room_MODEL := credit_merge
FAULT_order-room_FROM := return ordered < ORDER_DEPTH;
FAULT_order-room_TO := return true;
FAULT_order-room_EXPECT := merge order queue written while full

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
FAULT_index-phase_FROM := if (phase + 1) % 3 != WRITE_PHASE then
FAULT_index-phase_TO := if phase != WRITE_PHASE then
FAULT_index-phase_EXPECT := index read in the index write phase

FAULT_port-register_MODEL := issue_pipeline
FAULT_port-register_FROM := return write_queue[c].count = 0 & !port[c];
FAULT_port-register_TO := return write_queue[c].count = 0;
FAULT_port-register_EXPECT := hit read and hit write on one SRAM in one cycle

FAULT_cluster-room_MODEL := issue_pipeline
FAULT_cluster-room_FROM := context[r].clusters + 2 * hits_in_flight(r) + 2
FAULT_cluster-room_TO := context[r].clusters + 2
FAULT_cluster-room_EXPECT := cluster queue written while full

FAULT_early-close_MODEL := issue_pipeline
FAULT_early-close_FROM := index_in_flight(r) = 0 & cluster_room(r);
FAULT_early-close_TO := cluster_room(r);
FAULT_early-close_EXPECT := index word arrives after the context closed

FAULT_truncated-word_MODEL := issue_pipeline
FAULT_truncated-word_FROM := if word != 0 & !context[r].truncated then
FAULT_truncated-word_TO := if word != 0 then
FAULT_truncated-word_EXPECT := hit read for a truncated context

FAULT_scan-room_MODEL := issue_pipeline
FAULT_scan-room_FROM := if range_room(r) & context[r].cursor >= 1 then
FAULT_scan-room_TO := if context[r].cursor >= 1 then
FAULT_scan-room_EXPECT := index read that no context takes

FAULT_store-forward_MODEL := issue_pipeline
FAULT_store-forward_FROM := if context[0].clusters > 0 then
FAULT_store-forward_TO := if context[0].clusters > 0 & context[0].closed then
FAULT_store-forward_EXPECT := oldest context makes no progress

.PHONY: $(MODEL_FAULTS:%=model-fault-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

$(MODEL_FAULTS:%=model-fault-%): model-fault-%: $(foreach m,$(MODELS),model/$(m).m)
	@mkdir -p $(MODEL_BUILD)/faults
	@echo "fault $*: $(FAULT_$*_MODEL) with '$(FAULT_$*_TO)'"
	@FROM='$(FAULT_$*_FROM)' TO='$(FAULT_$*_TO)' perl -0777 -ne \
	  '$$n = () = /\Q$$ENV{FROM}\E/g; die "fault $*: $$n matches in $$ARGV\n" unless $$n == 1; s/\Q$$ENV{FROM}\E/$$ENV{TO}/; print' \
	  model/$(FAULT_$*_MODEL).m > $(MODEL_BUILD)/faults/$*.m
	@rumur --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$(FAULT_$*_MODEL)) \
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
