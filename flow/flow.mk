# Layout flow

PNR ?= openroad
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Hooks and tree options of the router, named as in the kit flow and set by the make include
FLOW_HOOK_NAMES := SET_RC_TCL PRE_CTS_TCL POST_CTS_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
    PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
export $(FLOW_HOOK_NAMES) CTS_ARGS
FLOW_HOOK_FILES = $(foreach name,$(FLOW_HOOK_NAMES),$($(name)))

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

FLOW_CELLS := build/cells/dont_use.txt
FLOW_COMMON := flow/lib/open.tcl $(FLOW_CELLS)
SLICE_VIEWS := build/evb_slice/views/evb_slice.lef \
    $(foreach corner,slow typ fast,build/evb_slice/views/evb_slice_$(corner).lib)

.PHONY: floorplan-slice global-slice place-slice clock-slice route-slice final-slice views-slice \
    check-floorplan-slice check-floorplan-refusal floorplan-top global-top place-top clock-top route-top \
    final-top views-top check-floorplan-top pictures flow-force

flow-force:

# Keep a stamp of what a stage reads, renewed only when that content changes
define flow_stamp
	@mkdir -p $(@D)
	@{ $(PNR) -version 2>&1 | head -1; echo threads=$(FLOW_THREADS) tree=$(CTS_ARGS); \
	    sha256sum $(1) $(FLOW_HOOK_FILES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $@ changed"; fi
endef

# Run one stage script of one block in the router: block, script, log, environment
define flow_run
	@mkdir -p build/$(1)/logs
	@echo "flow: $(1) $(3)"
	@BLOCK=$(1) OPENROAD=$(OPENROAD) $(4) $(PNR) -threads $(FLOW_THREADS) -no_init -exit flow/lib/$(2).tcl \
	    > build/$(1)/logs/$(3).log 2>&1 || { tail -30 build/$(1)/logs/$(3).log; exit 1; }
	@grep -E '^flow:|^scan swap:|^scan stitch:|^spares:|^Design area' build/$(1)/logs/$(3).log || true
endef

# Stages of one block: name, netlist, constraints, views of its blocks, its SRAMs, layouts of its blocks,
# scan chains of its blocks
define flow_block
build/$(1)/stamps/floorplan.sha: flow-force $(2) $(3) $(4) $(FLOW_CELLS)
	$$(call flow_stamp,$(2) $(3) $(4) $(FLOW_COMMON) flow/lib/procs.tcl flow/lib/floorplan.tcl \
	    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl)

build/$(1)/floorplan.odb: build/$(1)/stamps/floorplan.sha
	$$(call flow_run,$(1),floorplan,floorplan)

build/$(1)/stamps/scan.sha: flow-force build/$(1)/floorplan.odb
	$$(call flow_stamp,build/$(1)/floorplan.odb scripts/scan_swap.tcl flow/lib/scan.tcl flow/lib/clock_gates.tcl $(3) $(4) $(FLOW_COMMON) \
	    flow/$(1)/setup.tcl)

build/$(1)/scan.odb: build/$(1)/stamps/scan.sha
	$$(call flow_run,$(1),scan,scan)

build/$(1)/stamps/grid.sha: flow-force build/$(1)/scan.odb
	$$(call flow_stamp,build/$(1)/scan.odb flow/lib/grid.tcl $(3) $(4) $(FLOW_COMMON) flow/$(1)/setup.tcl)

build/$(1)/grid.odb: build/$(1)/stamps/grid.sha
	$$(call flow_run,$(1),grid,grid)

build/$(1)/stamps/global.sha: flow-force build/$(1)/grid.odb
	$$(call flow_stamp,build/$(1)/grid.odb flow/lib/global.tcl $(3) $(4) $(FLOW_COMMON) flow/$(1)/setup.tcl)

build/$(1)/global.odb: build/$(1)/stamps/global.sha
	$$(call flow_run,$(1),global,global)

build/$(1)/stamps/spares.sha: flow-force build/$(1)/global.odb $(7)
	$$(call flow_stamp,build/$(1)/global.odb flow/lib/spares.tcl flow/lib/scan_stitch.tcl flow/lib/procs.tcl \
	    $(3) $(4) $(7) $(FLOW_COMMON) flow/$(1)/setup.tcl)

build/$(1)/spares.odb: build/$(1)/stamps/spares.sha
	$$(call flow_run,$(1),spares,spares)

build/$(1)/reports/scan_chains.txt build/$(1)/reports/spares_placed.txt: build/$(1)/spares.odb

build/$(1)/stamps/repair.sha: flow-force build/$(1)/spares.odb
	$$(call flow_stamp,build/$(1)/spares.odb flow/lib/repair.tcl $(3) $(4) $(FLOW_COMMON) flow/$(1)/setup.tcl)

build/$(1)/repair.odb: build/$(1)/stamps/repair.sha
	$$(call flow_run,$(1),repair,repair)

build/$(1)/stamps/placed.sha: flow-force build/$(1)/repair.odb
	$$(call flow_stamp,build/$(1)/repair.odb flow/lib/detail.tcl $(3) $(4) $(FLOW_COMMON) flow/$(1)/setup.tcl)

build/$(1)/placed.odb: build/$(1)/stamps/placed.sha
	$$(call flow_run,$(1),detail,placed)

build/$(1)/reports/placed.rpt: build/$(1)/placed.odb flow/lib/report.tcl
	$$(call flow_run,$(1),report,report)

build/$(1)/placed.png: build/$(1)/placed.odb flow/lib/picture.tcl
	@echo "flow: picture of $(1)"
	@BLOCK=$(1) STAGE=placed QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl \
	    > build/$(1)/logs/picture.log 2>&1 || { tail -20 build/$(1)/logs/picture.log; exit 1; }

build/$(1)/stamps/clock.sha: flow-force build/$(1)/placed.odb
	$$(call flow_stamp,build/$(1)/placed.odb flow/lib/clock.tcl flow/$(1)/clock.tcl $(3) $(4) $(FLOW_COMMON) \
	    flow/$(1)/setup.tcl)

build/$(1)/clock.odb: build/$(1)/stamps/clock.sha
	$$(call flow_run,$(1),clock,clock)

build/$(1)/stamps/route.sha: flow-force build/$(1)/clock.odb
	$$(call flow_stamp,build/$(1)/clock.odb flow/lib/route.tcl flow/lib/extract.tcl $(3) $(4) $(FLOW_COMMON) \
	    flow/$(1)/setup.tcl)

build/$(1)/route.odb: build/$(1)/stamps/route.sha
	$$(call flow_run,$(1),route,route)

build/$(1)/stamps/final.sha: flow-force build/$(1)/route.odb
	$$(call flow_stamp,build/$(1)/route.odb flow/lib/final.tcl $(3) $(4) $(FLOW_COMMON) flow/$(1)/setup.tcl)

build/$(1)/final/final.def: build/$(1)/stamps/final.sha
	$$(call flow_run,$(1),final,final)

build/$(1)/final/final.odb build/$(1)/final/final.v: build/$(1)/final/final.def

build/$(1)/final/final.gds: build/$(1)/final/final.def flow/lib/gds.py $(6)
	@echo "flow: GDS of $(1)"
	@$(KLAYOUT_PYTHON) flow/lib/gds.py --def build/$(1)/final/final.def --top $(1) \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    $$(addprefix --lef ,$(CELL_LEFS) $$(foreach sram,$(5),$(KIT_SRAM)/lef/$$(sram).lef) $$(filter %.lef,$(4))) \
	    $$(addprefix --gds ,$(CELL_GDS) $$(foreach sram,$(5),$(KIT_SRAM)/gds/$$(sram).gds) $(6)) \
	    --out $$@.new > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	@mv $$@.new $$@
	@grep -E '^gds: (wrote|ERROR)' build/$(1)/logs/gds.log

build/$(1)/final/final.png: build/$(1)/final/final.def flow/lib/picture.tcl
	@echo "flow: picture of $(1)"
	@BLOCK=$(1) STAGE=final/final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl \
	    > build/$(1)/logs/picture_final.log 2>&1 || { tail -20 build/$(1)/logs/picture_final.log; exit 1; }

build/$(1)/reports/check_floorplan_final.txt: build/$(1)/final/final.def scripts/check_floorplan.py \
    flow/$(1)/setup.tcl $(6:.gds=.def)
	@echo "flow: floorplan check of the routed $(1)"
	@$(PYTHON) scripts/check_floorplan.py --block $(1) --def build/$(1)/final/final.def --stage final \
	    $(addprefix --block-def ,$(6:.gds=.def)) > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$@

build/$(1)/reports/check_floorplan.txt: build/$(1)/placed.odb scripts/check_floorplan.py flow/$(1)/setup.tcl \
    $(6:final/final.gds=placed.odb)
	@echo "flow: floorplan check of $(1)"
	@$(PYTHON) scripts/check_floorplan.py --block $(1) --def build/$(1)/placed.def \
	    $(addprefix --block-def ,$(6:final/final.gds=placed.def)) > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$@
endef

$(eval $(call flow_block,evb_slice,build/evb_slice/synth/synth.v,constraints/evb_slice.func.sdc,,$(SLICE_SRAM),))
$(eval $(call flow_block,imola_evb,build/imola_evb/synth/synth.v,constraints/imola_evb.func.sdc,$(SLICE_VIEWS),$(TOP_SRAM),build/evb_slice/final/final.gds,\
    build/evb_slice/reports/scan_chains.txt))

# Slice views for the top from the routed slice, one corner a session
build/evb_slice/stamps/views_%.sha: flow-force build/evb_slice/route.odb
	$(call flow_stamp,build/evb_slice/route.odb flow/lib/views.tcl constraints/evb_slice.func.sdc \
	    $(FLOW_COMMON) flow/evb_slice/setup.tcl)

build/evb_slice/views/evb_slice_%.lib: build/evb_slice/stamps/views_%.sha
	$(call flow_run,evb_slice,views,views_$*,CORNER=$*)

.PRECIOUS: build/evb_slice/stamps/views_%.sha

build/evb_slice/views/evb_slice.lef: build/evb_slice/views/evb_slice_slow.lib

# Slice views timed by sign-off's parasitics of the same layout, for the top's timing models: the flow's
# nominal extraction times the slices' clocks up to 90 ps early, which made the top's model optimistic
# in hold at the slices' inputs. The top's layout keeps the flow views that it was made with.
SLICE_SIGNOFF_VIEWS := $(foreach corner,slow typ fast,build/evb_slice/views_signoff/evb_slice_$(corner).lib)
slice_views_spef = $(shell $(PYTHON) scripts/signoff_spef.py --level evb_slice --corner $(1))

build/evb_slice/stamps/views_signoff_%.sha: flow-force build/evb_slice/route.odb build/evb_slice/final/final.def \
    scripts/signoff_spef.py
	$(call flow_stamp,build/evb_slice/route.odb flow/lib/views.tcl constraints/evb_slice.func.sdc \
	    $(FLOW_COMMON) flow/evb_slice/setup.tcl $(call slice_views_spef,$*))

build/evb_slice/views_signoff/evb_slice_%.lib: build/evb_slice/stamps/views_signoff_%.sha
	@test -n "$(call slice_views_spef,$*)" \
	    || { echo "flow: no sign-off parasitics of the routed slice at the $* corner"; exit 1; }
	$(call flow_run,evb_slice,views,views_signoff_$*,CORNER=$* VIEWS_SPEF=$(call slice_views_spef,$*) \
	    VIEWS_DIR=build/evb_slice/views_signoff)

.PRECIOUS: build/evb_slice/stamps/views_signoff_%.sha

# Top views for chip integration from the routed top, one corner a session
TOP_VIEWS := build/imola_evb/views/imola_evb.lef \
    $(foreach corner,slow typ fast,build/imola_evb/views/imola_evb_$(corner).lib)

# The top's views read sign-off's parasitics of the same layout where that run exists, so that they
# agree with the hand-off SPEF
top_views_spef = $(shell $(PYTHON) scripts/signoff_spef.py --level imola_evb --corner $(1))

build/imola_evb/stamps/views_%.sha: flow-force build/imola_evb/final/final.def $(SLICE_SIGNOFF_VIEWS) \
    scripts/signoff_spef.py
	$(call flow_stamp,build/imola_evb/route.odb flow/lib/views.tcl constraints/imola_evb.func.sdc \
	    $(SLICE_SIGNOFF_VIEWS) $(FLOW_COMMON) flow/imola_evb/setup.tcl $(call top_views_spef,$*))

build/imola_evb/views/imola_evb_%.lib: build/imola_evb/stamps/views_%.sha
	$(call flow_run,imola_evb,views,views_$*,CORNER=$* VIEWS_SPEF=$(call top_views_spef,$*) \
	    VIEWS_BLOCKS=build/evb_slice/views_signoff/evb_slice)

.PRECIOUS: build/imola_evb/stamps/views_%.sha

build/imola_evb/views/imola_evb.lef: build/imola_evb/views/imola_evb_slow.lib

# The floorplan check must refuse a slice with its index SRAM turned and a flop without scan
build/evb_slice/reports/check_floorplan_refusal.txt: build/evb_slice/placed.odb scripts/check_floorplan.py
	@sed -E -e '/index_ram.* RM_IHPSG13_1P_512x32_c2_bm_bist/ s/\) F?[NS] ;/) W ;/' \
	    -e '0,/ sg13g2_sdfrbpq_1 / s/ sg13g2_sdfrbpq_1 / sg13g2_dfrbpq_1 /' \
	    build/evb_slice/placed.def > build/evb_slice/reports/refused.def
	@$(PYTHON) scripts/check_floorplan.py --block evb_slice --def build/evb_slice/reports/refused.def > $@.new; \
	    status=$$?; grep -E '^FAIL|^check_floorplan' $@.new; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL orientation .*index_ram' $@.new && grep -q '^FAIL scan flops' $@.new; \
	    then mv $@.new $@; echo "check_floorplan: the turned SRAM and the plain flop were refused as expected"; \
	    else echo "check_floorplan: exit $$status, expected 1 with both faults named"; exit 1; fi

# Pictures for the documents, from the routed layouts
doc/images/%.png: build/%/final/final.png
	cp $< $@

# Targets
FINAL_FILES = final/final.def final/final.odb final/final.v final/final.gds final/final.png \
    reports/check_floorplan_final.txt
floorplan-slice: build/evb_slice/floorplan.odb
global-slice: build/evb_slice/global.odb
place-slice: build/evb_slice/placed.odb build/evb_slice/reports/placed.rpt build/evb_slice/placed.png
clock-slice: build/evb_slice/clock.odb
route-slice: build/evb_slice/route.odb
final-slice: $(addprefix build/evb_slice/,$(FINAL_FILES))
views-slice: $(SLICE_VIEWS)
check-floorplan-slice: build/evb_slice/reports/check_floorplan.txt
check-floorplan-refusal: build/evb_slice/reports/check_floorplan_refusal.txt
floorplan-top: build/imola_evb/floorplan.odb
global-top: build/imola_evb/global.odb
place-top: build/imola_evb/placed.odb build/imola_evb/reports/placed.rpt build/imola_evb/placed.png
clock-top: build/imola_evb/clock.odb
route-top: build/imola_evb/route.odb
final-top: $(addprefix build/imola_evb/,$(FINAL_FILES))
views-top: $(TOP_VIEWS)
check-floorplan-top: build/imola_evb/reports/check_floorplan.txt
pictures: doc/images/evb_slice.png doc/images/imola_evb.png
