# Link crossing proofs: the link side loads only pushed slots, each once, and every flush request is answered

LINK_FLUSH_WALL_S ?= 2400
LINK_FLUSH_LISTS := rtl/imola_evb.f rtl/evb_slice.f
LINK_FLUSH_MONITOR := formal/release/link_flush_monitor.sv
LINK_FLUSH_SCRIPTS := scripts/release_proof_prepare.py scripts/link_flush_wrapper.py scripts/link_flush_report.py
LINK_FLUSH_CROSSING := rtl/evb_link_crossing.v
LINK_FLUSH_OLD := tests/cases/link_crossing_release_2_0.v
LINK_FLUSH_ONCE := tests/cases/link_crossing_answer_once.patch
LINK_FLUSH_NETS := u_event_buffer.push_valid u_link_crossing.storage_free u_link_crossing.write_binary \
    u_link_crossing.load_word u_link_crossing.read_binary core_power_on_n link_power_on_n
LINK_FLUSH_HANDSHAKE := u_link_crossing.flush_token u_link_crossing.echo_link
LINK_FLUSH_CONNECT := core_clk=core_clk tick_core_clk=tick_core_clk tick_link_clk=tick_link_clk \
    core_rst_n=core_rst_n link_rst_n=link_rst_n axi_rst_n=axi_rst_n push_valid=u_event_buffer.push_valid \
    storage_free=u_link_crossing.storage_free write_binary=u_link_crossing.write_binary \
    load_word=u_link_crossing.load_word read_binary=u_link_crossing.read_binary \
    core_power_on_n=core_power_on_n link_power_on_n=link_power_on_n
LINK_FLUSH_HANDSHAKE_CONNECT := flush_token=u_link_crossing.flush_token echo_link=u_link_crossing.echo_link

# One run: name, verdict (proof or refusal), SymbiYosys tasks in order, report title, the link crossing's
# source (a file, or a patch on the RTL's), the assertion that a refusal must fail on, and whether the
# crossing has the flush token and echo
define link_flush
link_flush_$(1)_DIR := $(PROOF_RELEASE)/$(1)
link_flush_$(1)_NETS := $(LINK_FLUSH_NETS) $(if $(7),$(LINK_FLUSH_HANDSHAKE))
link_flush_$(1)_CONNECT := $(LINK_FLUSH_CONNECT) $(if $(7),$(LINK_FLUSH_HANDSHAKE_CONNECT))
link_flush_$(1)_TIES := $(if $(7),,flush_token echo_link)
link_flush_$(1)_WORDS := mode=$(2) tasks=$(3) wall=$(LINK_FLUSH_WALL_S) crossing=$(5) expect=$(6) \
    nets=$$(link_flush_$(1)_NETS) connect=$$(link_flush_$(1)_CONNECT) ties=$$(link_flush_$(1)_TIES)

$$(link_flush_$(1)_DIR)/inputs.sha: stamp-force
	$$(call update_stamp,$(LINK_FLUSH_LISTS) $$(foreach list,$(LINK_FLUSH_LISTS),$$(call list_sources,$$(list))) \
	    formal/imola_evb.held.tsv $(PROOF_RELEASE_MODELS) $(LINK_FLUSH_MONITOR) $(LINK_FLUSH_SCRIPTS) formal/link_flush.mk \
	    $(5),$(YOSYS) -V; $(SBY) --version; echo '$$(link_flush_$(1)_WORDS)')

$$(link_flush_$(1)_DIR)/pass: $$(link_flush_$(1)_DIR)/inputs.sha
	@rm -f $$@ $$(link_flush_$(1)_DIR)/report.txt
	@echo "link flush: $(1), the top with the slices as boxes and the link crossing from $(5)"
	@mkdir -p $$(link_flush_$(1)_DIR)/src
	@case "$(5)" in \
	  *.patch) cp $(LINK_FLUSH_CROSSING) $$(link_flush_$(1)_DIR)/src/evb_link_crossing.v && \
	    patch -s $$(link_flush_$(1)_DIR)/src/evb_link_crossing.v $(5) ;; \
	  *) cp $(5) $$(link_flush_$(1)_DIR)/src/evb_link_crossing.v ;; \
	esac
	@for list in $(LINK_FLUSH_LISTS); do \
	  sed 's@^$(LINK_FLUSH_CROSSING)$$$$@$$(link_flush_$(1)_DIR)/src/evb_link_crossing.v@' $$$$list \
	    > $$(link_flush_$(1)_DIR)/src/$$$$(basename $$$$list); done
	@grep -q '^$$(link_flush_$(1)_DIR)/src/evb_link_crossing.v$$$$' $$(link_flush_$(1)_DIR)/src/imola_evb.f \
	    || { echo "link flush: $(LINK_FLUSH_CROSSING) not found in rtl/imola_evb.f"; exit 1; }
	@start=$$$$(date +%s); \
	RELEASE_PREPARE_ARGS="$$(addprefix --filelist $$(link_flush_$(1)_DIR)/src/,$(notdir $(LINK_FLUSH_LISTS))) \
	    $$(addprefix --model ,$(PROOF_RELEASE_MODELS)) \
	    --tick core_clk --tick link_clk --box evb_slice --top imola_evb --prefix gate_imola_evb \
	    --held formal/imola_evb.held.tsv $$(addprefix --signal ,$$(link_flush_$(1)_NETS)) \
	    --out $$(link_flush_$(1)_DIR)/gate.il --manifest $$(link_flush_$(1)_DIR)/gate.json" \
	    $(YOSYS) -Q -q -y scripts/release_proof_prepare.py > $$(link_flush_$(1)_DIR)/gate.log 2>&1; \
	status=$$$$?; grep '^release_proof_prepare:' $$(link_flush_$(1)_DIR)/gate.log; \
	if [ $$$$status -ne 0 ]; then tail -5 $$(link_flush_$(1)_DIR)/gate.log; echo "link flush: $(1) FAIL"; exit 1; fi; \
	$(PYTHON) scripts/link_flush_wrapper.py --manifest $$(link_flush_$(1)_DIR)/gate.json --rtlil $$(link_flush_$(1)_DIR)/gate.il \
	    --monitor $(LINK_FLUSH_MONITOR) $$(addprefix --connect ,$$(link_flush_$(1)_CONNECT)) \
	    $$(addprefix --tie ,$$(link_flush_$(1)_TIES)) --hold-low scan_en --hold-low test_mode \
	    --bmc-depth 40 --cover-depth 40 --wall $(LINK_FLUSH_WALL_S) --out $$(link_flush_$(1)_DIR) \
	    || { echo "link flush: $(1) FAIL"; exit 1; }; \
	for task in $(3); do \
	  echo "link flush: $(1), task $$$$task"; \
	  rm -rf $$(link_flush_$(1)_DIR)/$$$$task; \
	  (cd $$(link_flush_$(1)_DIR) && $(SBY) -f link_flush.sby -d $$$$task $$$$task > $$$$task.log 2>&1); \
	  grep -E 'summary: +(engine|failed|reached|unreached)|DONE' $$(link_flush_$(1)_DIR)/$$$$task.log; \
	done; \
	$(PYTHON) scripts/link_flush_report.py --mode $(2) $$(foreach task,$(3),--task $$(task)=$$(link_flush_$(1)_DIR)/$$(task)) \
	    --manifest $$(link_flush_$(1)_DIR)/gate.json --lists "$(LINK_FLUSH_LISTS)" --crossing $(5) --expect $(6) \
	    --title "$(4)" --seconds $$$$(( $$$$(date +%s) - start )) --out $$(link_flush_$(1)_DIR)/report.txt \
	    && touch $$@
endef

$(eval $(call link_flush,link_flush,proof,cover prove,Link flush proof,$(LINK_FLUSH_CROSSING),unwritten_slot,1))
$(eval $(call link_flush,link_flush_refusal,refusal,refusal,Link flush refusal of release 2.0,$(LINK_FLUSH_OLD),unwritten_slot,))
$(eval $(call link_flush,link_flush_once_refusal,refusal,refusal,Link flush refusal of an answer given once,$(LINK_FLUSH_ONCE),unanswered_request,1))

.PHONY: proof-link-flush proof-link-flush-refusal

proof-link-flush: $(link_flush_link_flush_DIR)/pass
	@sed -n 4,5p $(link_flush_link_flush_DIR)/report.txt

proof-link-flush-refusal: $(link_flush_link_flush_refusal_DIR)/pass $(link_flush_link_flush_once_refusal_DIR)/pass
	@sed -n 4,5p $(link_flush_link_flush_refusal_DIR)/report.txt
	@sed -n 4,5p $(link_flush_link_flush_once_refusal_DIR)/report.txt
