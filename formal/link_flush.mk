# Link crossing proof: the link side loads only pushed slots

LINK_FLUSH_WALL_S ?= 2400
LINK_FLUSH_LISTS := rtl/imola_evb.f rtl/evb_slice.f
LINK_FLUSH_MONITOR := formal/release/link_flush_monitor.sv
LINK_FLUSH_SCRIPTS := scripts/release_proof_prepare.py scripts/link_flush_wrapper.py scripts/link_flush_report.py
LINK_FLUSH_NETS := u_event_buffer.push_valid u_link_crossing.storage_free u_link_crossing.write_binary \
    u_link_crossing.load_word u_link_crossing.read_binary
LINK_FLUSH_CONNECT := core_clk=core_clk tick_core_clk=tick_core_clk tick_link_clk=tick_link_clk \
    core_rst_n=core_rst_n link_rst_n=link_rst_n axi_rst_n=axi_rst_n push_valid=u_event_buffer.push_valid \
    storage_free=u_link_crossing.storage_free write_binary=u_link_crossing.write_binary \
    load_word=u_link_crossing.load_word read_binary=u_link_crossing.read_binary

# One run: name, verdict (proof or refusal), SymbiYosys tasks in order, report title. The proof and its
# cover hold the clocks to the specified ratio, the refusal leaves it free and must fail on the monitor's
# assertion.
define link_flush
link_flush_$(1)_DIR := $(PROOF_RELEASE)/$(1)
link_flush_$(1)_WORDS := mode=$(2) tasks=$(3) wall=$(LINK_FLUSH_WALL_S) nets=$(LINK_FLUSH_NETS) connect=$(LINK_FLUSH_CONNECT)

$$(link_flush_$(1)_DIR)/inputs.sha: stamp-force
	$$(call update_stamp,$(LINK_FLUSH_LISTS) $$(foreach list,$(LINK_FLUSH_LISTS),$$(call list_sources,$$(list))) \
	    formal/imola_evb.held.tsv $(PROOF_RELEASE_MODELS) $(LINK_FLUSH_MONITOR) $(LINK_FLUSH_SCRIPTS) formal/link_flush.mk,\
	    $(YOSYS) -V; $(SBY) --version; echo '$$(link_flush_$(1)_WORDS)')

$$(link_flush_$(1)_DIR)/pass: $$(link_flush_$(1)_DIR)/inputs.sha
	@rm -f $$@ $$(link_flush_$(1)_DIR)/report.txt
	@echo "link flush: $(1), release 2.0's top with the slices as boxes"
	@start=$$$$(date +%s); \
	RELEASE_PREPARE_ARGS="$$(addprefix --filelist ,$(LINK_FLUSH_LISTS)) $$(addprefix --model ,$(PROOF_RELEASE_MODELS)) \
	    --tick core_clk --tick link_clk --box evb_slice --top imola_evb --prefix gate_imola_evb \
	    --held formal/imola_evb.held.tsv $$(addprefix --signal ,$(LINK_FLUSH_NETS)) \
	    --out $$(link_flush_$(1)_DIR)/gate.il --manifest $$(link_flush_$(1)_DIR)/gate.json" \
	    $(YOSYS) -Q -q -y scripts/release_proof_prepare.py > $$(link_flush_$(1)_DIR)/gate.log 2>&1; \
	status=$$$$?; grep '^release_proof_prepare:' $$(link_flush_$(1)_DIR)/gate.log; \
	if [ $$$$status -ne 0 ]; then tail -5 $$(link_flush_$(1)_DIR)/gate.log; echo "link flush: $(1) FAIL"; exit 1; fi; \
	$(PYTHON) scripts/link_flush_wrapper.py --manifest $$(link_flush_$(1)_DIR)/gate.json --rtlil $$(link_flush_$(1)_DIR)/gate.il \
	    --monitor $(LINK_FLUSH_MONITOR) $$(addprefix --connect ,$(LINK_FLUSH_CONNECT)) --hold-low scan_en --hold-low test_mode \
	    --bmc-depth 30 --cover-depth 40 --wall $(LINK_FLUSH_WALL_S) --out $$(link_flush_$(1)_DIR) \
	    || { echo "link flush: $(1) FAIL"; exit 1; }; \
	for task in $(3); do \
	  echo "link flush: $(1), task $$$$task"; \
	  rm -rf $$(link_flush_$(1)_DIR)/$$$$task; \
	  (cd $$(link_flush_$(1)_DIR) && $(SBY) -f link_flush.sby -d $$$$task $$$$task > $$$$task.log 2>&1); \
	  grep -E 'summary: +(engine|failed|reached|unreached)|DONE' $$(link_flush_$(1)_DIR)/$$$$task.log; \
	done; \
	$(PYTHON) scripts/link_flush_report.py --mode $(2) $$(foreach task,$(3),--task $$(task)=$$(link_flush_$(1)_DIR)/$$(task)) \
	    --manifest $$(link_flush_$(1)_DIR)/gate.json --lists "$(LINK_FLUSH_LISTS)" --title "$(4)" \
	    --seconds $$$$(( $$$$(date +%s) - start )) --out $$(link_flush_$(1)_DIR)/report.txt \
	    && touch $$@
endef

$(eval $(call link_flush,link_flush,proof,cover prove,Link flush proof))
$(eval $(call link_flush,link_flush_refusal,refusal,refusal,Link flush refusal))

.PHONY: proof-link-flush proof-link-flush-refusal

proof-link-flush: $(link_flush_link_flush_DIR)/pass
	@sed -n 4,5p $(link_flush_link_flush_DIR)/report.txt

proof-link-flush-refusal: $(link_flush_link_flush_refusal_DIR)/pass
	@sed -n 4,5p $(link_flush_link_flush_refusal_DIR)/report.txt
