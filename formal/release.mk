# Register-by-register proof of release 2.0 against release 1.1

SBY ?= sby
YOSYS ?= yosys
PYTHON ?= python3
PROOF_RELEASE := build/proof_release
PROOF_RELEASE_WALL_S ?= 3600
PROOF_RELEASE_MODELS := formal/release/sram_model.v formal/release/clock_gate_model.v
PROOF_RELEASE_SCRIPTS := scripts/release_proof_prepare.py scripts/release_proof_miter.py scripts/release_proof_report.py

# One proof: name, top, release 1.1's RTL folder, release 2.0's RTL folder, file lists (under rtl/),
# clocks with a free tick, modules kept as boxes, reset inputs, inputs held at 0, induction depth,
# search depth, and the report's further options
define release_proof
proof_release_$(1)_DIR := $(PROOF_RELEASE)/$(1)
proof_release_$(1)_GOLD := $(addprefix $(3)/,$(5))
proof_release_$(1)_GATE := $(addprefix $(4)/,$(5))
proof_release_$(1)_WORDS := top=$(2) gold=$(3) gate=$(4) ticks=$(6) boxes=$(7) resets=$(8) low=$(9) depth=$(10) \
    search=$(11) wall=$(PROOF_RELEASE_WALL_S) report=$(12)

$$(proof_release_$(1)_DIR)/inputs.sha: stamp-force $(3)/ready
	$$(call update_stamp,$$(proof_release_$(1)_GOLD) $$(proof_release_$(1)_GATE) \
	    $$(foreach list,$$(proof_release_$(1)_GOLD) $$(proof_release_$(1)_GATE),$$(call list_sources,$$(list))) \
	    formal/$(2).held.tsv formal/$(2).release_differs.tsv $(PROOF_RELEASE_MODELS) $(PROOF_RELEASE_SCRIPTS),$(YOSYS) -V; $(SBY) --version; \
	    echo '$$(proof_release_$(1)_WORDS)')

$$(proof_release_$(1)_DIR)/pass: $$(proof_release_$(1)_DIR)/inputs.sha
	@rm -f $$@ $$(proof_release_$(1)_DIR)/report.txt
	@rm -rf $$(proof_release_$(1)_DIR)/prove $$(proof_release_$(1)_DIR)/search
	@echo "release proof: $(1), $(2) of $(3) (release 1.1) against $(4) (release 2.0)"
	@start=$$$$(date +%s); \
	for side in gold gate; do \
	  if [ $$$$side = gold ]; then lists="$$(proof_release_$(1)_GOLD)"; else lists="$$(proof_release_$(1)_GATE)"; fi; \
	  RELEASE_PREPARE_ARGS="$$$$(printf -- '--filelist %s ' $$$$lists) $$(addprefix --model ,$(PROOF_RELEASE_MODELS)) \
	      $$(addprefix --tick ,$(6)) $$(addprefix --box ,$(7)) --top $(2) --prefix $$$${side}_$(2) --held formal/$(2).held.tsv \
	      --out $$(proof_release_$(1)_DIR)/$$$$side.il --manifest $$(proof_release_$(1)_DIR)/$$$$side.json" \
	      $(YOSYS) -Q -q -y scripts/release_proof_prepare.py > $$(proof_release_$(1)_DIR)/$$$$side.log 2>&1; \
	  status=$$$$?; grep '^release_proof_prepare:' $$(proof_release_$(1)_DIR)/$$$$side.log; \
	  if [ $$$$status -ne 0 ]; then tail -5 $$(proof_release_$(1)_DIR)/$$$$side.log; echo "release proof: $(1) FAIL"; exit 1; fi; \
	done; \
	$(PYTHON) scripts/release_proof_miter.py --gold $$(proof_release_$(1)_DIR)/gold.json --gate $$(proof_release_$(1)_DIR)/gate.json \
	    --held formal/$(2).held.tsv --differs formal/$(2).release_differs.tsv $$(addprefix --reset ,$(8)) $$(addprefix --hold-low ,$(9)) \
	    --depth $(10) --search-depth $(11) --wall $(PROOF_RELEASE_WALL_S) --out $$(proof_release_$(1)_DIR) \
	    || { echo "release proof: $(1) FAIL"; exit 1; }; \
	echo "release proof: $(1), k-induction of depth $(10)"; \
	(cd $$(proof_release_$(1)_DIR) && $(SBY) -f proof.sby -d prove prove > prove.log 2>&1); \
	grep -E 'summary: (engine|failed|counterexample)|DONE' $$(proof_release_$(1)_DIR)/prove.log; \
	search=; \
	if ! grep -q 'DONE (PASS, rc=0)' $$(proof_release_$(1)_DIR)/prove.log; then \
	  echo "release proof: $(1), search from reset of depth $(11)"; \
	  (cd $$(proof_release_$(1)_DIR) && $(SBY) -f proof.sby -d search search > search.log 2>&1); \
	  grep -E 'summary: (engine|failed)|DONE' $$(proof_release_$(1)_DIR)/search.log | sort -u | head -40; \
	  search="--search $$(proof_release_$(1)_DIR)/search"; \
	fi; \
	$(PYTHON) scripts/release_proof_report.py --title "Release proof: $(1)" --summary $$(proof_release_$(1)_DIR)/summary.json \
	    --proof $$(proof_release_$(1)_DIR)/prove $$$$search --gold "$$(proof_release_$(1)_GOLD)" --gate "$$(proof_release_$(1)_GATE)" \
	    --seconds $$$$(( $$$$(date +%s) - start )) --out $$(proof_release_$(1)_DIR)/report.txt $(12) \
	    && touch $$@
endef

# The slice, one clock
$(eval $(call release_proof,slice,evb_slice,$(RELEASE_1_1)/rtl,rtl,evb_slice.f,,,core_rst_n,scan_en,4,12,))

# The top on the core and link clocks and the AXI clock behind its gate, each slice a box whose outputs
# both releases share. The proof of the slice shows its outputs equal from reset for equal inputs, and
# this proof shows the inputs of every box equal.
PROOF_RELEASE_TOP_NOTE := "Boxes: the four evb_slice instances are boxes. Both releases are given the same \
    values at the outputs of each box, and the inputs of each box are asserted equal in every cycle. \
    This is sound together with the proof of the slice (make proof-release-slice), which shows the \
    outputs of the slice equal from reset for equal inputs. The registers of the slice are compared there."
$(eval $(call release_proof,top,imola_evb,$(RELEASE_1_1)/rtl,rtl,imola_evb.f evb_slice.f,core_clk link_clk,\
    evb_slice,core_rst_n axi_rst_n link_rst_n,scan_en test_mode,4,6,--note $(PROOF_RELEASE_TOP_NOTE)))

# Refusal: the copy of release 1.1 whose BX hit count clears bit 0 alone at the start of a BX must fail
# on that count
$(eval $(call release_proof,refusal,evb_slice,$(RELEASE_REFUSAL)/rtl,rtl,evb_slice.f,,,core_rst_n,scan_en,4,12,\
    --expect-register u_hit_write0.bx_hit_count --expect-register u_hit_write1.bx_hit_count))

.PHONY: proof-release-slice proof-release-top proof-release-refusal

proof-release-slice: $(proof_release_slice_DIR)/pass
	@sed -n 4,5p $(proof_release_slice_DIR)/report.txt

proof-release-top: $(proof_release_top_DIR)/pass
	@sed -n 4,5p $(proof_release_top_DIR)/report.txt

proof-release-refusal: $(proof_release_refusal_DIR)/pass
	@sed -n 4,5p $(proof_release_refusal_DIR)/report.txt
