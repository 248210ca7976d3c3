# Functional ECO of a released level

# An ECO's sign-off configuration is written when the ECO comes, as signoff/LEVEL.eco_NAME.toml. It
# includes the level's locked limits and common settings, names a design file like designs/LEVEL.json
# whose sources are the patched copy in $(ECO_SRC), and takes its synth, def and gds files from
# $(ECO_DIR). Its [frozen] table starts from the release's final DEF, keeps ports, pins, pin order,
# outline and placement, and lists the removed cells as except, between the markers that
# scripts/eco_except.py fills (make eco-except ECO=NAME CONFIG=FILE). The ECO's own goals follow.

.PHONY: eco eco-src eco-patch eco-route eco-views eco-except check-eco-except eco-checks eco-handoff

ifeq ($(ECO),)

eco eco-src eco-patch eco-route eco-views eco-except check-eco-except eco-checks eco-handoff equiv-eco-layout:
	$(error no ECO is named: make $@ ECO=NAME patches the released level with eco/NAME.patch)

else

ifeq ($(filter $(ECO_LEVEL),evb_slice imola_evb),)
$(error ECO_LEVEL is '$(ECO_LEVEL)', and an ECO patches evb_slice or imola_evb)
endif

ECO_PATCH := eco/$(ECO).patch
ECO_RELEASE := build/$(ECO_LEVEL)
ECO_SYNTH := $($(ECO_NAME)_SYNTH)
ECO_SOURCES = $(sort $(wildcard rtl/*.v rtl/*.f tb/*.sv tb/*.v tb/*.f))
ECO_SIGNOFF := build/signoff/$(ECO_NAME)

# Macros and blocks of the level
ifeq ($(ECO_LEVEL),imola_evb)
ECO_SRAM := $(TOP_SRAM)
ECO_BLOCK_LEF := build/evb_slice/views/evb_slice.lef
ECO_BLOCK_GDS := build/evb_slice/final/final.gds
ECO_BLOCK_VIEWS := $(SLICE_VIEWS)
else
ECO_SRAM := $(SLICE_SRAM)
ECO_BLOCK_LEF :=
ECO_BLOCK_GDS :=
ECO_BLOCK_VIEWS :=
endif

# Patched copy of the RTL and the bench, with file lists that name the copy
$(ECO_PATCH):
	@echo "eco: $(ECO_PATCH) does not exist"; exit 1

$(ECO_SRC)/inputs.sha: stamp-force $(ECO_PATCH)
	$(call update_stamp,$(ECO_PATCH) $(ECO_SOURCES) flow/eco.mk,true)

$(ECO_SRC)/ready: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	@cp -r rtl tb $(ECO_SRC)/
	@patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH) \
	    || { echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@sed -i 's@^rtl/@$(ECO_SRC)/rtl/@' $(ECO_SRC)/rtl/*.f
	@sed -i -e 's@^-f rtl/@-f $(ECO_SRC)/rtl/@' -e 's@^tb/@$(ECO_SRC)/tb/@' $(ECO_SRC)/tb/tb.f
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"
	@touch $@

eco-src: $(ECO_SRC)/ready

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/ready

# Cells to add, rewire and remove: the release's routed netlist against the patched synthesis
$(ECO_DIR)/patch/patch.tcl: $(ECO_RELEASE)/final/final.v $(ECO_SYNTH)/synth.v scripts/eco_netlist.py $(ECO_BLOCK_LEF)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --release $(ECO_RELEASE)/final/final.v --patched $(ECO_SYNTH)/synth.v \
	    --lib $(STDCELL_SLOW_LIB) $(addprefix --lef ,$(KIT_SRAM)/lef/$(ECO_SRAM).lef $(ECO_BLOCK_LEF)) \
	    --hold scan_en=0 --hold test_mode=0 --ignore 'scan_out*' --ignore '*/scan_in*' --out $(@D) \
	    > $(@D)/eco_netlist.log || { tail -5 $(@D)/eco_netlist.log; exit 1; }
	@grep '^eco_netlist: ' $(@D)/eco_netlist.log | grep -v reading

eco-patch: $(ECO_DIR)/patch/patch.tcl

# The released level's routed database is the stage's input
$(ECO_DIR)/release.odb: $(ECO_RELEASE)/final/final.odb
	@mkdir -p $(@D)
	cp $< $@

# Run one stage of the ECO in the router: script, log, environment
define eco_run
	@mkdir -p $(ECO_DIR)/logs
	@echo "flow: $(ECO_NAME) $(2)"
	@BLOCK=$(ECO_LEVEL) FLOW_OUT=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/patch/patch.tcl \
	    ECO_STITCH_LOG=$(ECO_RELEASE)/logs/spares.log ECO_RELEASE_SPEF=$(ECO_RELEASE)/final/final.spef $(3) \
	    $(PNR) -threads $(FLOW_THREADS) -no_init -exit flow/lib/$(1).tcl > $(ECO_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/$(2).log; exit 1; }
	@grep -E '^flow:|^scan stitch:' $(ECO_DIR)/logs/$(2).log || true
endef

ECO_STAGE_INPUTS := constraints/$(ECO_LEVEL).func.sdc $(ECO_BLOCK_VIEWS) $(FLOW_COMMON) flow/$(ECO_LEVEL)/setup.tcl

$(ECO_DIR)/stamps/eco.sha: flow-force $(ECO_DIR)/release.odb $(ECO_DIR)/patch/patch.tcl
	$(call flow_stamp,$(ECO_DIR)/release.odb $(ECO_DIR)/patch/patch.tcl $(ECO_RELEASE)/logs/spares.log \
	    $(ECO_RELEASE)/final/final.spef flow/lib/eco_patch.tcl $(ECO_STAGE_INPUTS))

$(ECO_DIR)/route.odb: $(ECO_DIR)/stamps/eco.sha
	$(call eco_run,eco_patch,eco,)

$(ECO_DIR)/stamps/final.sha: flow-force $(ECO_DIR)/route.odb
	$(call flow_stamp,$(ECO_DIR)/route.odb flow/lib/final.tcl $(ECO_STAGE_INPUTS))

$(ECO_DIR)/final/final.def: $(ECO_DIR)/stamps/final.sha
	$(call eco_run,final,final,)

$(ECO_DIR)/final/final.odb $(ECO_DIR)/final/final.v: $(ECO_DIR)/final/final.def

$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/final.def flow/lib/gds.py $(ECO_BLOCK_GDS)
	@echo "flow: GDS of $(ECO_NAME)"
	@$(KLAYOUT_PYTHON) flow/lib/gds.py --def $(ECO_DIR)/final/final.def --top $(ECO_LEVEL) \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    $(addprefix --lef ,$(CELL_LEFS) $(KIT_SRAM)/lef/$(ECO_SRAM).lef $(ECO_BLOCK_LEF)) \
	    $(addprefix --gds ,$(CELL_GDS) $(KIT_SRAM)/gds/$(ECO_SRAM).gds $(ECO_BLOCK_GDS)) \
	    --out $@.new > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@mv $@.new $@
	@grep -E '^gds: (wrote|ERROR)' $(ECO_DIR)/logs/gds.log

# The picture marks the cells that the ECO added
$(ECO_DIR)/final/final.png: $(ECO_DIR)/final/final.def flow/lib/picture.tcl
	@echo "flow: picture of $(ECO_NAME)"
	@BLOCK=$(ECO_LEVEL) FLOW_OUT=$(ECO_DIR) STAGE=final/final PICTURE_HIGHLIGHT=$(ECO_DIR)/reports/eco_added.txt \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit \
	    flow/lib/picture.tcl > $(ECO_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_final.log; exit 1; }

$(ECO_DIR)/reports/check_floorplan_final.txt: $(ECO_DIR)/final/final.def scripts/check_floorplan.py \
    flow/$(ECO_LEVEL)/setup.tcl $(ECO_BLOCK_GDS:.gds=.def)
	@echo "flow: floorplan check of the routed $(ECO_NAME)"
	@$(PYTHON) scripts/check_floorplan.py --block $(ECO_LEVEL) --def $(ECO_DIR)/final/final.def --stage final \
	    $(addprefix --block-def ,$(ECO_BLOCK_GDS:.gds=.def)) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# Views of the patched level, one corner a session. The top's read sign-off's parasitics of its layout
# where that run exists, with the slices timed by theirs, as the released top's views do.
ECO_VIEWS := $(ECO_DIR)/views/$(ECO_LEVEL).lef $(foreach corner,slow typ fast,$(ECO_DIR)/views/$(ECO_LEVEL)_$(corner).lib)

ifeq ($(ECO_LEVEL),imola_evb)
eco_views_spef = $(shell $(PYTHON) scripts/signoff_spef.py --level imola_evb --corner $(1) \
    --run $(ECO_SIGNOFF) --layout $(ECO_DIR)/final/final.def)
ECO_VIEWS_INPUTS := $(SLICE_SIGNOFF_VIEWS) scripts/signoff_spef.py
eco_views_environment = CORNER=$(1) VIEWS_SPEF=$(call eco_views_spef,$(1)) \
    VIEWS_BLOCKS=build/evb_slice/views_signoff/evb_slice
else
eco_views_spef =
ECO_VIEWS_INPUTS :=
eco_views_environment = CORNER=$(1)
endif

$(ECO_DIR)/stamps/views_%.sha: flow-force $(ECO_DIR)/final/final.def $(ECO_VIEWS_INPUTS)
	$(call flow_stamp,$(ECO_DIR)/route.odb flow/lib/views.tcl $(ECO_STAGE_INPUTS) $(ECO_VIEWS_INPUTS) \
	    $(call eco_views_spef,$*))

$(ECO_DIR)/views/$(ECO_LEVEL)_%.lib: $(ECO_DIR)/stamps/views_%.sha
	$(call eco_run,views,views_$*,$(call eco_views_environment,$*))

.PRECIOUS: $(ECO_DIR)/stamps/views_%.sha

$(ECO_DIR)/views/$(ECO_LEVEL).lef: $(ECO_DIR)/views/$(ECO_LEVEL)_slow.lib

eco-views: $(ECO_VIEWS)
eco-route: $(ECO_DIR)/route.odb
eco: $(addprefix $(ECO_DIR)/,final/final.def final/final.odb final/final.v final/final.gds final/final.png \
    reports/check_floorplan_final.txt) $(if $(CONFIG),check-eco-except)

# The frozen table's list of removed cells, written from the patch into the ECO's sign-off configuration
eco-except check-eco-except: $(ECO_DIR)/patch/patch.tcl
	$(if $(CONFIG),,$(error name the ECO's sign-off configuration: make $@ ECO=$(ECO) CONFIG=FILE))
	$(PYTHON) scripts/eco_except.py --removed $(ECO_DIR)/patch/removed.txt --config $(CONFIG) \
	    $(if $(filter check-eco-except,$@),--check)

# The own checks and the hand-off views on a patched top
ifeq ($(ECO_LEVEL),imola_evb)
ECO_TOP := TOP_DIR=$(ECO_DIR) TOP_SIGNOFF=$(ECO_SIGNOFF) TOP_RTL=$(ECO_SRC)/rtl TOP_STITCH_LOG=$(ECO_DIR)/logs/eco.log

eco-checks: $(ECO_SRC)/ready
	$(MAKE) own-checks $(ECO_TOP)

eco-handoff: $(ECO_SRC)/ready
	$(MAKE) handoff $(ECO_TOP)
else
eco-checks eco-handoff:
	$(error make $@ takes an ECO of the top, and $(ECO) patches $(ECO_LEVEL))
endif

endif
