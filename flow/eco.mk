# Release 1.1: the order-queue ECO of the released top

ECO_PATCH := eco/order_queue.patch
ECO_DIR := build/imola_evb_eco
ECO_SOURCES = $(sort $(wildcard rtl/*.v rtl/*.f tb/*.sv tb/*.v tb/*.f))
ECO_STITCH_LOG := build/imola_evb/logs/global.log

.PHONY: eco-src eco-patch eco-route eco eco-views eco-except check-eco-except

# Patched copy of the RTL and the bench, with file lists that name the copy
$(ECO_SRC)/inputs.sha: stamp-force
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

$(imola_evb_eco_SYNTH)/inputs.sha: $(ECO_SRC)/ready

# Cells to add, rewire and remove: the release's routed netlist against the patched synthesis
$(ECO_DIR)/patch/patch.tcl: build/imola_evb/final/final.v $(imola_evb_eco_SYNTH)/synth.v scripts/eco_netlist.py \
    build/evb_slice/views/evb_slice.lef
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --release build/imola_evb/final/final.v --patched $(imola_evb_eco_SYNTH)/synth.v \
	    --lib $(STDCELL_SLOW_LIB) --lef $(KIT_SRAM)/lef/$(TOP_SRAM).lef --lef build/evb_slice/views/evb_slice.lef \
	    --hold scan_en=0 --hold test_mode=0 --ignore 'scan_out*' --ignore '*/scan_in*' --out $(@D) \
	    > $(@D)/eco_netlist.log || { tail -5 $(@D)/eco_netlist.log; exit 1; }
	@grep '^eco_netlist: ' $(@D)/eco_netlist.log | grep -v reading

eco-patch: $(ECO_DIR)/patch/patch.tcl

# The released top's routed database is the stage's input
$(ECO_DIR)/release.odb: build/imola_evb/final/final.odb
	@mkdir -p $(@D)
	cp $< $@

# Run one stage of the ECO in the router: script, log, environment
define eco_run
	@mkdir -p $(ECO_DIR)/logs
	@echo "flow: imola_evb ECO $(2)"
	@BLOCK=imola_evb FLOW_OUT=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/patch/patch.tcl ECO_STITCH_LOG=$(ECO_STITCH_LOG) $(3) \
	    $(PNR) -threads $(FLOW_THREADS) -no_init -exit flow/lib/$(1).tcl > $(ECO_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/$(2).log; exit 1; }
	@grep -E '^flow:|^scan stitch:' $(ECO_DIR)/logs/$(2).log || true
endef

$(ECO_DIR)/stamps/eco.sha: flow-force $(ECO_DIR)/release.odb $(ECO_DIR)/patch/patch.tcl
	$(call flow_stamp,$(ECO_DIR)/release.odb $(ECO_DIR)/patch/patch.tcl $(ECO_STITCH_LOG) flow/lib/eco_patch.tcl \
	    constraints/imola_evb.func.sdc $(SLICE_VIEWS) $(FLOW_COMMON) flow/imola_evb/setup.tcl)

$(ECO_DIR)/route.odb: $(ECO_DIR)/stamps/eco.sha
	$(call eco_run,eco_patch,eco,)

$(ECO_DIR)/stamps/final.sha: flow-force $(ECO_DIR)/route.odb
	$(call flow_stamp,$(ECO_DIR)/route.odb flow/lib/final.tcl constraints/imola_evb.func.sdc $(SLICE_VIEWS) \
	    $(FLOW_COMMON) flow/imola_evb/setup.tcl)

$(ECO_DIR)/final/final.def: $(ECO_DIR)/stamps/final.sha
	$(call eco_run,final,final,)

$(ECO_DIR)/final/final.odb $(ECO_DIR)/final/final.v: $(ECO_DIR)/final/final.def

$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/final.def flow/lib/gds.py build/evb_slice/final/final.gds
	@echo "flow: GDS of the imola_evb ECO"
	@$(KLAYOUT_PYTHON) flow/lib/gds.py --def $(ECO_DIR)/final/final.def --top imola_evb \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    $(addprefix --lef ,$(CELL_LEFS) $(KIT_SRAM)/lef/$(TOP_SRAM).lef build/evb_slice/views/evb_slice.lef) \
	    $(addprefix --gds ,$(CELL_GDS) $(KIT_SRAM)/gds/$(TOP_SRAM).gds build/evb_slice/final/final.gds) \
	    --out $@.new > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@mv $@.new $@
	@grep -E '^gds: (wrote|ERROR)' $(ECO_DIR)/logs/gds.log

$(ECO_DIR)/final/final.png: $(ECO_DIR)/final/final.def flow/lib/picture.tcl
	@echo "flow: picture of the imola_evb ECO"
	@BLOCK=imola_evb FLOW_OUT=$(ECO_DIR) STAGE=final/final PICTURE_HIGHLIGHT=$(ECO_DIR)/reports/eco_added.txt \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit \
	    flow/lib/picture.tcl > $(ECO_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_final.log; exit 1; }

$(ECO_DIR)/reports/check_floorplan_final.txt: $(ECO_DIR)/final/final.def scripts/check_floorplan.py \
    flow/imola_evb/setup.tcl build/evb_slice/final/final.def
	@echo "flow: floorplan check of the routed imola_evb ECO"
	@$(PYTHON) scripts/check_floorplan.py --block imola_evb --def $(ECO_DIR)/final/final.def --stage final \
	    --block-def build/evb_slice/final/final.def > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# Views of the ECO's top for chip integration, one corner a session, with sign-off's parasitics of the
# ECO's layout and the slices timed by theirs
ECO_VIEWS := $(ECO_DIR)/views/imola_evb.lef $(foreach corner,slow typ fast,$(ECO_DIR)/views/imola_evb_$(corner).lib)
eco_views_spef = $(shell $(PYTHON) scripts/signoff_spef.py --level imola_evb --corner $(1) \
    --run build/signoff/imola_evb-eco --layout $(ECO_DIR)/final/final.def)

$(ECO_DIR)/stamps/views_%.sha: flow-force $(ECO_DIR)/final/final.def $(SLICE_SIGNOFF_VIEWS) scripts/signoff_spef.py
	$(call flow_stamp,$(ECO_DIR)/route.odb flow/lib/views.tcl constraints/imola_evb.func.sdc \
	    $(SLICE_SIGNOFF_VIEWS) $(FLOW_COMMON) flow/imola_evb/setup.tcl $(call eco_views_spef,$*))

$(ECO_DIR)/views/imola_evb_%.lib: $(ECO_DIR)/stamps/views_%.sha
	$(call eco_run,views,views_$*,CORNER=$* VIEWS_SPEF=$(call eco_views_spef,$*) \
	    VIEWS_BLOCKS=build/evb_slice/views_signoff/evb_slice)

.PRECIOUS: $(ECO_DIR)/stamps/views_%.sha

$(ECO_DIR)/views/imola_evb.lef: $(ECO_DIR)/views/imola_evb_slow.lib

eco-views: $(ECO_VIEWS)
eco-route: $(ECO_DIR)/route.odb
eco: $(addprefix $(ECO_DIR)/,final/final.def final/final.odb final/final.v final/final.gds final/final.png \
    reports/check_floorplan_final.txt) check-eco-except

# The frozen table's list of removed cells, written from the patch into the ECO's sign-off configuration
ECO_CONFIG := signoff/imola_evb.eco.toml

eco-except: $(ECO_DIR)/patch/patch.tcl
	$(PYTHON) scripts/eco_except.py --removed $(ECO_DIR)/patch/removed.txt --config $(ECO_CONFIG)

check-eco-except: $(ECO_DIR)/patch/patch.tcl
	$(PYTHON) scripts/eco_except.py --removed $(ECO_DIR)/patch/removed.txt --config $(ECO_CONFIG) --check
