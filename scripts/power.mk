# Power by group and unit

POWER_SIGNOFF ?= build/signoff
POWER_CHECKS := build/checks
POWER_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SOURCE := sign-off's per-instance power at the typical corner on the workload run

# A hardened slice counts with the table of its own run, as sign-off counts it
power_blocks = $(if $(filter evb_slice,$(1)),,--block evb_slice=$(POWER_SIGNOFF)/evb_slice/power/instances.tsv)

# Group one level's table, with the Liberty files that sign-off read beside it
define power_groups
	$(PYTHON) scripts/power_groups.py --level $(1) --table $(2)/power/instances.tsv --netlist $(2)/layout/final.v \
	    --lib $(POWER_STDCELL_LIB) $(addprefix --lib ,$(wildcard $(POWER_SIGNOFF)/$(1)/power/macro*.lib)) \
	    $(call power_blocks,$(1)) --source "$(POWER_SOURCE)" --out $(3)
endef

.PHONY: power-groups power-groups-refusal

power-groups:
	@test -n "$(LEVEL)" || { echo "power_groups: FAIL, no level given (LEVEL=evb_slice, imola_evb or imola_evb-eco)"; exit 1; }
	@mkdir -p $(POWER_CHECKS)
	$(call power_groups,$(LEVEL),$(POWER_SIGNOFF)/$(LEVEL),$(POWER_CHECKS)/power_$(LEVEL))

# The grouping must refuse a copy of the slice's table without one flop's row, and one with a line cut short
POWER_REFUSAL := $(POWER_CHECKS)/power_refusal

power-groups-refusal:
	@mkdir -p $(POWER_REFUSAL)/dropped/power $(POWER_REFUSAL)/cut/power
	@test -s $(POWER_SIGNOFF)/evb_slice/power/instances.tsv \
	    || { echo "power_groups: FAIL, $(POWER_SIGNOFF)/evb_slice/power/instances.tsv is missing"; exit 1; }
	@ln -sfn $(abspath $(POWER_SIGNOFF)/evb_slice/layout) $(POWER_REFUSAL)/dropped/layout
	@ln -sfn $(abspath $(POWER_SIGNOFF)/evb_slice/layout) $(POWER_REFUSAL)/cut/layout
	@awk -F'\t' '!done && $$2 ~ /^sg13g2_sdfrbpq/ { done = 1; print "power_groups: planted: row of " $$1 " left out" > "/dev/stderr"; next } \
	    { print } END { exit !done }' $(POWER_SIGNOFF)/evb_slice/power/instances.tsv > $(POWER_REFUSAL)/dropped/power/instances.tsv
	@awk -F'\t' 'NR == 1000 { print $$1 "\t" $$2 "\t" $$3; next } { print }' \
	    $(POWER_SIGNOFF)/evb_slice/power/instances.tsv > $(POWER_REFUSAL)/cut/power/instances.tsv
	@$(call power_groups,evb_slice,$(POWER_REFUSAL)/dropped,$(POWER_REFUSAL)/dropped/power_evb_slice) \
	    > $(POWER_REFUSAL)/dropped/power_groups.log; \
	  status=$$?; grep FAIL $(POWER_REFUSAL)/dropped/power_groups.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^power_groups: FAIL, instance .* of the netlist is not in the table' \
	      $(POWER_REFUSAL)/dropped/power_groups.log; then \
	    echo "power_groups: FAIL, exit $$status on the table without a flop's row, expected 1 with the flop named"; exit 1; fi
	@$(call power_groups,evb_slice,$(POWER_REFUSAL)/cut,$(POWER_REFUSAL)/cut/power_evb_slice) \
	    > $(POWER_REFUSAL)/cut/power_groups.log; \
	  status=$$?; grep FAIL $(POWER_REFUSAL)/cut/power_groups.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^power_groups: FAIL, .*instances.tsv:1000: unparsed line' \
	      $(POWER_REFUSAL)/cut/power_groups.log; then \
	    echo "power_groups: FAIL, exit $$status on the table with a line cut short, expected 1 with line 1000 named"; exit 1; fi
	@echo "power_groups: PASS, the table without a flop's row and the table with a line cut short were refused"

# Power estimate at the clock tree stage, with the workload's register activity mapped to the layout by
# synthesis' register record: level, its instance in the testbench, SRAM masters, block views, block tables
POWER_ESTIMATE_SOURCE := the router's estimate at the typical corner, with placement parasitics and the \
    workload's register activity from the RTL simulation, not sign-off's figure

define power_estimate
build/$(1)/reports/power_activity.tsv: $(POWER_VCD) build/$(1)/clock.odb build/$(1)/synth/synth.v \
    scripts/power_activity.py scripts/power_groups.py $(4)
	@mkdir -p build/$(1)/logs
	@echo "power: workload activity of $(1) from $(POWER_VCD)"
	@$(PYTHON) scripts/power_activity.py --vcd $(POWER_VCD) --scope $(2) --registers build/$(1)/synth/registers.tsv \
	    --netlist build/$(1)/clock.v $$(addprefix --lib ,$(POWER_STDCELL_LIB) $$(call power_sram_libs,$(3)) $(4)) \
	    --out $$@.new > build/$(1)/logs/power_activity.log || { cat build/$(1)/logs/power_activity.log; exit 1; }
	@cat build/$(1)/logs/power_activity.log
	@mv $$@.new $$@

build/$(1)/reports/power_clock_instances.tsv: build/$(1)/reports/power_activity.tsv build/$(1)/clock.odb \
    flow/lib/power.tcl $(FLOW_COMMON)
	$$(call flow_run,$(1),power,power_clock,CORNER=typ POWER_ACTIVITY=build/$(1)/reports/power_activity.tsv)

build/$(1)/reports/power_clock.txt: build/$(1)/reports/power_clock_instances.tsv scripts/power_groups.py $(5)
	@$(PYTHON) scripts/power_groups.py --level $(1) --table $$< --netlist build/$(1)/clock.v \
	    $$(addprefix --lib ,$(POWER_STDCELL_LIB) $$(call power_sram_libs,$(3)) $(4)) \
	    $(if $(5),--block evb_slice=$(strip $(5))) --title "Power estimate of $(1) at the clock tree stage" \
	    --source "$(POWER_ESTIMATE_SOURCE)" --out build/$(1)/reports/power_clock_groups
	@{ cat build/$(1)/reports/power_clock_groups.txt; echo; echo "The router's own report::"; echo; \
	    sed 's/^/   /' build/$(1)/reports/power_clock_tool.txt; } > $$@
	@echo "power: written to $$@"
endef

power_sram_libs = $(foreach sram,$(1),$(KIT_SRAM)/lib/$(sram)_typ_1p20V_25C.lib)

$(eval $(call power_estimate,evb_slice,tb_imola_evb.dut.u_slice0,$(SLICE_SRAM),,))
$(eval $(call power_estimate,imola_evb,tb_imola_evb.dut,$(TOP_SRAM),build/evb_slice/views/evb_slice_typ.lib,\
    build/evb_slice/reports/power_clock_instances.tsv))

.PHONY: power-estimate-slice power-estimate-top
power-estimate-slice: build/evb_slice/reports/power_clock.txt
power-estimate-top: build/imola_evb/reports/power_clock.txt
