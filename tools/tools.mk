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
