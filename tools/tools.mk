# Synthesis, equivalence and simulator tools

GATESYN ?= gatesyn
PNR := laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
PYTHON ?= python3
THREADS ?= 8
EQCHECK_WALL_S ?= 3600

PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SLICE_SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_SLOW_LIBS := $(KIT_REF)/sg13g2_sram/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
SRAM_LEFS := $(KIT_REF)/sg13g2_sram/lef/$(SLICE_SRAM).lef $(KIT_REF)/sg13g2_sram/lef/$(TOP_SRAM).lef

CLOCK_GATE_CELL := sg13g2_slgcp_1
TEST_ENABLE := scan_en
CELLS := build/cells

# Sources of a file list, for the content stamps
list_sources = $(wildcard $(filter-out -% +%,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(1) 2>/dev/null)))

# Replace a stamp only when the content of what it covers changes
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ $(2); cat $@.files; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: cells synth-slice synth-top eqcheck-slice eqcheck-top eqcheck-slice-layout eqcheck-top-layout \
        check-cells-slice check-cells-top check-cells-offlist stamp-force

stamp-force:

# Cell lists
cells: $(CELLS)/approved.txt

$(CELLS)/inputs.sha: stamp-force
	$(call update_stamp,scripts/cell_list.py $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),true)

$(CELLS)/approved.txt: $(CELLS)/inputs.sha
	$(PYTHON) scripts/cell_list.py --lib $(STDCELL_SLOW_LIB) \
	    $(addprefix --macro-lib ,$(SRAM_SLOW_LIBS)) --out $(CELLS) > $(CELLS)/cell_list.log
	@tail -1 $(CELLS)/cell_list.log

$(CELLS)/dont_use.txt $(CELLS)/clock_cells.txt $(CELLS)/classes.tsv: $(CELLS)/approved.txt

# Clock-only constraints until the mode's own file exists
build/synth/evb_slice.clock.sdc: tools/tools.mk
	@mkdir -p $(@D)
	echo 'create_clock -name core_clk -period 8.333 [get_ports core_clk]' > $@

build/synth/imola_evb.clock.sdc: tools/tools.mk
	@mkdir -p $(@D)
	echo 'create_clock -name core_clk -period 8.333 [get_ports core_clk]' > $@
	echo 'create_clock -name link_clk -period 12.5 [get_ports link_clk]' >> $@
	echo 'set_clock_groups -asynchronous -group core_clk -group link_clk' >> $@

mode_sdc = $(if $(wildcard constraints/$(1).func.sdc),constraints/$(1).func.sdc,build/synth/$(1).clock.sdc)

# Run a job in its real folder, with its inputs one folder below
define run_eqcheck
	cd $$(realpath $(1)) && start=$$(date +%s) && \
	    $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -E 'Verdict|ERROR' eqcheck.log | tail -3; \
	    echo "eqcheck: $(2) exit $$status after $$(( $$(date +%s) - start )) s"; test $$status -eq 0
endef

# Synthesis of one level: name, file lists, black boxes, clocks, check options, resets, and the top
# module where it differs from the name
define synthesis_level
$(1)_SYNTH := build/$(1)/synth
$(1)_SDC := $$(call mode_sdc,$(or $(7),$(1)))
$(1)_LISTS := $(2)
$(1)_SOURCES = $$(foreach list,$(2),$$(call list_sources,$$(list)))
$(1)_WORDS := top=$(or $(7),$(1)) $$(addprefix filelist=,$(2)) sdc=$$($(1)_SDC) out=$$($(1)_SYNTH) \
    dont_use=$(CELLS)/dont_use.txt lib=$(STDCELL_SLOW_LIB) $$(addprefix lib=,$(SRAM_SLOW_LIBS)) \
    lef=$(TECH_LEF) lef=$(STDCELL_LEF) $$(addprefix lef=,$(SRAM_LEFS)) threads=$(THREADS) \
    clock_gate=$(CLOCK_GATE_CELL) test_enable=$(TEST_ENABLE) $$(addprefix blackbox=,$(3)) $$(addprefix reset=,$(6))

$$($(1)_SYNTH)/inputs.sha: stamp-force $(CELLS)/dont_use.txt $$($(1)_SDC)
	$$(call update_stamp,$$($(1)_LISTS) $$($(1)_SOURCES) $$($(1)_SDC) tools/synth.tcl $(CELLS)/dont_use.txt \
	    $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),$(GATESYN) --version; echo '$$($(1)_WORDS)')

$$($(1)_SYNTH)/synth.v: $$($(1)_SYNTH)/inputs.sha
	@rm -f $$@
	@echo "synthesis: $(1) from $$($(1)_LISTS) with $$($(1)_SDC)"
	$(GATESYN) tools/synth.tcl $$($(1)_WORDS) > $$($(1)_SYNTH)/synth.log 2>&1 \
	    || { tail -30 $$($(1)_SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001|synth.tcl:' $$($(1)_SYNTH)/synth.log
	@test -s $$@

# Equivalence of the synthesized netlist and the RTL
$$($(1)_SYNTH)/eqcheck/inputs.sha: stamp-force $$($(1)_SYNTH)/synth.v
	$$(call update_stamp,$$($(1)_SYNTH)/synth.v $$($(1)_SYNTH)/ref.v $$($(1)_SYNTH)/ref.findings \
	    tools/eqcheck/job.yaml.in tools/eqcheck/job.sh,$(EQCHECK) --version)

$$($(1)_SYNTH)/eqcheck/pass: $$($(1)_SYNTH)/eqcheck/inputs.sha
	@rm -f $$@
	rm -rf $$($(1)_SYNTH)/eqcheck/in
	mkdir -p $$($(1)_SYNTH)/eqcheck/in
	cp $$($(1)_SYNTH)/synth.v $$($(1)_SYNTH)/ref.v $$($(1)_SYNTH)/ref.v.boxes $$($(1)_SYNTH)/eqcheck/in/
	cp -r $$($(1)_SYNTH)/hints $$($(1)_SYNTH)/eqcheck/in/hints
	sh tools/eqcheck/job.sh $(or $(7),$(1)) synth.v $$($(1)_SYNTH)/ref.findings $$($(1)_SYNTH)/hints/hints.lec \
	    "$(4)" "$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" $(THREADS) $(EQCHECK_WALL_S) > $$($(1)_SYNTH)/eqcheck/job.yaml
	$$(call run_eqcheck,$$($(1)_SYNTH)/eqcheck,$(1))
	@touch $$@

# Equivalence of the layout's netlist, scan stitched, and the RTL
$(1)_LAYOUT_NETLIST ?= build/$(1)/final/final.v
$(1)_LAYOUT_EQ := $$($(1)_SYNTH)/eqcheck_layout

$$($(1)_LAYOUT_EQ)/inputs.sha: stamp-force $$($(1)_SYNTH)/synth.v
	$$(call update_stamp,$$($(1)_LAYOUT_NETLIST) $$($(1)_LISTS) $$($(1)_SOURCES) tools/eqcheck/job.yaml.in \
	    tools/eqcheck/job.sh tools/eqcheck/drop_ports.py,$(EQCHECK) --version; $(GATESYN) --version)

$$($(1)_LAYOUT_EQ)/pass: $$($(1)_LAYOUT_EQ)/inputs.sha $(CELLS)/classes.tsv
	@rm -f $$@
	rm -rf $$($(1)_LAYOUT_EQ)/in
	mkdir -p $$($(1)_LAYOUT_EQ)/in
	$(GATESYN) ref --top $(or $(7),$(1)) $$(addprefix --lib ,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)) \
	    $$(addprefix --blackbox ,$(3)) $$(addprefix -f ,$$($(1)_LISTS)) --remove-port scan_out \
	    --findings $$($(1)_LAYOUT_EQ)/ref.findings -o $$($(1)_LAYOUT_EQ)/in/ref.v > $$($(1)_LAYOUT_EQ)/ref.log 2>&1 \
	    || { tail -20 $$($(1)_LAYOUT_EQ)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_ports.py $$($(1)_LAYOUT_NETLIST) $(or $(7),$(1)) $$($(1)_LAYOUT_EQ)/in/layout.v scan_out
	cp -r $$($(1)_SYNTH)/hints $$($(1)_LAYOUT_EQ)/in/hints
	sh tools/eqcheck/job.sh $(or $(7),$(1)) layout.v $$($(1)_LAYOUT_EQ)/ref.findings $$($(1)_SYNTH)/hints/hints.lec \
	    "$(4)" "$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" $(THREADS) $(EQCHECK_WALL_S) \
	    "$$$$(awk -F'\t' '$$$$2 == "physical" || $$$$2 == "antenna" {print $$$$1}' $(CELLS)/classes.tsv)" \
	    > $$($(1)_LAYOUT_EQ)/job.yaml
	$$(call run_eqcheck,$$($(1)_LAYOUT_EQ),$(1) layout)
	@touch $$@

# Off-list cells in the synthesized netlist
$$($(1)_SYNTH)/check_cells.log: $$($(1)_SYNTH)/synth.v $(CELLS)/approved.txt scripts/check_cells.py
	$(PYTHON) scripts/check_cells.py $$($(1)_SYNTH)/synth.v --top $(or $(7),$(1)) --approved $(CELLS)/approved.txt \
	    --clock-cells $(CELLS)/clock_cells.txt --classes $(CELLS)/classes.tsv \
	    --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) $(5) > $$@.new; \
	    status=$$$$?; grep -E '^check_cells: (count|clock|PASS|FAIL|ERROR|off)' $$@.new; \
	    test $$$$status -eq 0 && mv $$@.new $$@
endef

# Settings of each level, for a name, a prefix of its file lists and a top module
synthesis_evb_slice = $(call synthesis_level,$(1),$(2)rtl/evb_slice.f,,core_clk,,core_rst_n,$(3))
synthesis_imola_evb = $(call synthesis_level,$(1),$(2)rtl/imola_evb.f $(2)rtl/evb_slice.f,evb_slice,core_clk link_clk,--block evb_slice,\
    core_rst_n axi_rst_n link_rst_n,$(3))

$(eval $(call synthesis_evb_slice,evb_slice))
$(eval $(call synthesis_imola_evb,imola_evb))

# An ECO's patched copy of the sources, with the settings of the level that it patches
ifneq ($(ECO),)
$(eval $(call synthesis_$(ECO_LEVEL),$(ECO_NAME),$(ECO_SRC)/,$(ECO_LEVEL)))
eqcheck-eco-layout: $($(ECO_NAME)_LAYOUT_EQ)/pass
equiv-eco-layout: eqcheck-eco-layout
else
eqcheck-eco-layout:
	$(error no ECO is named: make $@ ECO=NAME proves the layout of eco/NAME.patch)
endif

synth-slice: $(evb_slice_SYNTH)/synth.v
synth-top: $(imola_evb_SYNTH)/synth.v
eqcheck-slice: $(evb_slice_SYNTH)/eqcheck/pass
eqcheck-top: $(imola_evb_SYNTH)/eqcheck/pass
eqcheck-slice-layout: $(evb_slice_LAYOUT_EQ)/pass
eqcheck-top-layout: $(imola_evb_LAYOUT_EQ)/pass
check-cells-slice: $(evb_slice_SYNTH)/check_cells.log
check-cells-top: $(imola_evb_SYNTH)/check_cells.log

# The check must fail on a netlist with cells off the list
check-cells-offlist: $(CELLS)/approved.txt
	@mkdir -p build/synth
	$(PYTHON) scripts/check_cells.py tests/cases/offlist.v --approved $(CELLS)/approved.txt \
	    --clock-cells $(CELLS)/clock_cells.txt --lib $(STDCELL_SLOW_LIB) > build/synth/offlist.log; \
	    status=$$?; grep -E '^check_cells: (off|clock tree:|FAIL|PASS|ERROR)' build/synth/offlist.log; \
	    if [ $$status -eq 1 ]; then echo "check_cells: offlist.v refused as expected"; \
	    else echo "check_cells: offlist.v gave exit $$status, expected 1"; exit 1; fi

# Tool-neutral names for the equivalence targets
.PHONY: equiv-slice equiv-top equiv-slice-layout equiv-top-layout equiv-eco-layout eqcheck-eco-layout
equiv-slice: eqcheck-slice
equiv-top: eqcheck-top
equiv-slice-layout: eqcheck-slice-layout
equiv-top-layout: eqcheck-top-layout

# Release 1.1's RTL, taken from git, for the proof that release 2.0 equals it
RELEASE_1_1_RTL_COMMIT ?= 7fe52ce
RELEASE_1_1 := build/release_1_1
RELEASE_REFUSAL := build/release_refusal
YOSYS ?= yosys

$(RELEASE_1_1)/commit: stamp-force
	@mkdir -p $(@D)
	@git rev-parse --verify --quiet '$(RELEASE_1_1_RTL_COMMIT)^{commit}' > $@.new \
	    || { rm -f $@.new; echo "release 1.1: commit $(RELEASE_1_1_RTL_COMMIT) is not in git"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "release 1.1: RTL of commit $$(cat $@)"; fi

$(RELEASE_1_1)/rtl/ready: $(RELEASE_1_1)/commit
	rm -rf $(RELEASE_1_1)/rtl
	git archive --format=tar $$(cat $<) rtl | tar -x -C $(RELEASE_1_1)
	sed -i 's@^rtl/@$(RELEASE_1_1)/rtl/@' $(RELEASE_1_1)/rtl/*.f
	@touch $@

$(eval $(call synthesis_evb_slice,release_1_1_evb_slice,$(RELEASE_1_1)/,evb_slice))
$(eval $(call synthesis_imola_evb,release_1_1_imola_evb,$(RELEASE_1_1)/,imola_evb))
$(release_1_1_evb_slice_SYNTH)/inputs.sha $(release_1_1_imola_evb_SYNTH)/inputs.sha: $(RELEASE_1_1)/rtl/ready

# Release 1.1's RTL with the BX hit count's upper bit kept at the start of a BX, as an enable on the
# carry alone that misses the load would leave it
$(RELEASE_REFUSAL)/rtl/ready: $(RELEASE_1_1)/rtl/ready tools/tools.mk
	rm -rf $(RELEASE_REFUSAL)/rtl
	mkdir -p $(RELEASE_REFUSAL)
	cp -r $(RELEASE_1_1)/rtl $(RELEASE_REFUSAL)/
	sed -i 's@^$(RELEASE_1_1)/rtl/@$(RELEASE_REFUSAL)/rtl/@' $(RELEASE_REFUSAL)/rtl/*.f
	sed -i "s@bx_hit_count     <= {1'b0, accept};@bx_hit_count[0]  <= accept;@" $(RELEASE_REFUSAL)/rtl/evb_hit_write.v
	@test $$(diff $(RELEASE_1_1)/rtl/evb_hit_write.v $(RELEASE_REFUSAL)/rtl/evb_hit_write.v | grep -c '^>') -eq 1 \
	    || { echo "release refusal: the BX hit count's load was not found exactly once"; exit 1; }
	@echo "release refusal: $(RELEASE_REFUSAL)/rtl/evb_hit_write.v keeps bx_hit_count[1] at the start of a BX"
	@touch $@

$(eval $(call synthesis_evb_slice,release_refusal_evb_slice,$(RELEASE_REFUSAL)/,evb_slice))
$(release_refusal_evb_slice_SYNTH)/inputs.sha: $(RELEASE_REFUSAL)/rtl/ready

# Equivalence of a release 2.0 netlist and release 1.1's RTL: name, top, clocks, candidate synthesis
# folder. The registers of formal/<top>.held.tsv are don't-care in release 1.1 while their valid is low.
define release_equivalence
$(1)_RELEASE_EQ := build/$(1)/release_eqcheck
$(1)_RELEASE_GOLDEN := $$(release_1_1_$(2)_SYNTH)

$$($(1)_RELEASE_EQ)/inputs.sha: stamp-force $$($(1)_RELEASE_GOLDEN)/synth.v $(4)/synth.v
	$$(call update_stamp,$$($(1)_RELEASE_GOLDEN)/ref.v $$($(1)_RELEASE_GOLDEN)/ref.v.boxes \
	    $$($(1)_RELEASE_GOLDEN)/registers.tsv $(4)/synth.v $(4)/ref.v $(4)/ref.v.boxes $(4)/hints/hints.lec formal/$(2).held.tsv \
	    scripts/relax_held.py tools/eqcheck/release.yaml.in tools/eqcheck/release_job.sh,$(EQCHECK) --version; \
	    $(YOSYS) -V; cat $(RELEASE_1_1)/commit)

$$($(1)_RELEASE_EQ)/result.txt: $$($(1)_RELEASE_EQ)/inputs.sha
	@rm -f $$@
	rm -rf $$($(1)_RELEASE_EQ)/in
	mkdir -p $$($(1)_RELEASE_EQ)/in
	@echo "release equivalence: $(1), release 1.1 ($$$$(cat $(RELEASE_1_1)/commit)) against $(4)/synth.v"
	RELAX_ARGS="--reference $$($(1)_RELEASE_GOLDEN)/ref.v --record $$($(1)_RELEASE_GOLDEN)/registers.tsv \
	    --other $(4)/ref.v --boxes $$($(1)_RELEASE_GOLDEN)/ref.v.boxes $$(addprefix --lib ,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)) \
	    --held formal/$(2).held.tsv --top $(2) --out $$($(1)_RELEASE_EQ)/in/golden.v \
	    --touched $$($(1)_RELEASE_EQ)/touched.tsv" $(YOSYS) -Q -y scripts/relax_held.py \
	    > $$($(1)_RELEASE_EQ)/relax.log 2>&1 || { grep relax_held $$($(1)_RELEASE_EQ)/relax.log; tail -5 $$($(1)_RELEASE_EQ)/relax.log; exit 1; }
	@grep relax_held $$($(1)_RELEASE_EQ)/relax.log
	cp $$($(1)_RELEASE_GOLDEN)/ref.v.boxes $$($(1)_RELEASE_EQ)/in/golden.boxes.v
	cp $(4)/ref.v.boxes $$($(1)_RELEASE_EQ)/in/candidate.boxes.v
	cp $(4)/synth.v $$($(1)_RELEASE_EQ)/in/synth.v
	cp -r $(4)/hints $$($(1)_RELEASE_EQ)/in/hints
	sh tools/eqcheck/release_job.sh $(2) "$(3)" "$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" $(THREADS) $(EQCHECK_WALL_S) \
	    $(4)/hints/hints.lec > $$($(1)_RELEASE_EQ)/job.yaml
	@cd $$$$(realpath $$($(1)_RELEASE_EQ)) && start=$$$$(date +%s) && \
	    $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$$$?; \
	    { echo "release equivalence: $(1)"; \
	      echo "release 1.1 RTL: commit $$$$(cat $(CURDIR)/$(RELEASE_1_1)/commit)"; \
	      echo "candidate: $(4)/synth.v"; \
	      echo "held: formal/$(2).held.tsv, $$$$(($$$$(wc -l < $(CURDIR)/formal/$(2).held.tsv) - 1)) registers, $$$$(($$$$(wc -l < touched.tsv) - 1)) flip-flop bits"; \
	      echo "exit: $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	      grep -E 'Verdict' eqcheck.log | tail -1 | sed 's/^.*Verdict: /verdict: /'; \
	      $(PYTHON) -c 'import json; why = json.load(open("report.json")).get("why"); why and print("why:", why)' \
	        2>/dev/null; } > result.new; \
	    cat result.new; test $$$$status -eq 0 && mv result.new result.txt
endef

$(eval $(call release_equivalence,evb_slice,evb_slice,core_clk,$(evb_slice_SYNTH)))
$(eval $(call release_equivalence,imola_evb,imola_evb,core_clk link_clk,$(imola_evb_SYNTH)))
$(eval $(call release_equivalence,release_refusal,evb_slice,core_clk,$(release_refusal_evb_slice_SYNTH)))

.PHONY: eqcheck-release-slice eqcheck-release-top eqcheck-release-refusal \
        equiv-release-slice equiv-release-top equiv-release-refusal
eqcheck-release-slice: $(evb_slice_RELEASE_EQ)/result.txt
eqcheck-release-top: $(imola_evb_RELEASE_EQ)/result.txt

# The proof must refuse the counter whose clear misses its upper bits
eqcheck-release-refusal: $(release_refusal_evb_slice_SYNTH)/synth.v $(release_1_1_evb_slice_SYNTH)/synth.v
	@rm -f $(release_refusal_RELEASE_EQ)/result.txt
	@if $(MAKE) --no-print-directory $(release_refusal_RELEASE_EQ)/result.txt; then \
	    echo "release refusal: the proof passed the counter whose clear misses its upper bits"; exit 1; fi
	@grep -q '^exit: 1 ' $(release_refusal_RELEASE_EQ)/result.new \
	    || { echo "release refusal: the proof ended without finding the difference"; exit 1; }
	@echo "release refusal: refused as expected"

equiv-release-slice: eqcheck-release-slice
equiv-release-top: eqcheck-release-top
equiv-release-refusal: eqcheck-release-refusal
