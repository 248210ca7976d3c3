# Project checks beyond sign-off

# Top under check, the release's unless named
TOP_DIR ?= build/imola_evb
TOP_SIGNOFF ?= build/signoff/imola_evb
TOP_RTL ?= rtl
TOP_STITCH_LOG ?= $(TOP_DIR)/logs/spares.log

# Another top's results go under its folder's name, because the Liberty check reuses a flat run that is
# not older than its inputs and would otherwise take the release's
TOP_NAME := $(if $(filter build/imola_evb,$(TOP_DIR)),,$(notdir $(TOP_DIR)))
CHECKS := build/checks$(if $(TOP_NAME),/$(TOP_NAME))
CHECK_STAGE ?= final
CHECK_THREADS ?= 4
PYTHON ?= python3
STA ?= sta
FLAT_RUNS := func-slow func-typ func-fast shift-slow shift-typ shift-fast
LIBERTY_CORNERS := slow typ fast

# Netlists and DEF of the stage under check
ifeq ($(CHECK_STAGE),placed)
CHECK_SLICE_NETLIST ?= build/evb_slice/placed.v
CHECK_TOP_NETLIST ?= $(TOP_DIR)/placed.v
CHECK_TOP_DEF ?= $(TOP_DIR)/placed.def
else
CHECK_SLICE_NETLIST ?= build/evb_slice/final/final.v
CHECK_TOP_NETLIST ?= $(TOP_DIR)/final/final.v
CHECK_TOP_DEF ?= $(TOP_DIR)/final/final.def
endif

.PHONY: checks checks-refusal scan-shift-slice scan-shift-top scan-shift-refusal fourstate fourstate-refusal \
    flat-timing $(addprefix flat-timing-,$(FLAT_RUNS)) flat-timing-refusal check-liberty \
    $(addprefix check-liberty-,$(LIBERTY_CORNERS)) check-liberty-refusal check-channels check-channels-refusal

checks: scan-shift-slice scan-shift-top fourstate flat-timing check-liberty check-channels
checks-refusal: scan-shift-refusal fourstate-refusal flat-timing-refusal check-liberty-refusal check-channels-refusal

# Scan shift through every chain of each level, the top with the slice netlist in each slice
# The trace must also repeat the chains that the stitching stage reported in its log
scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py --top evb_slice --netlist $(CHECK_SLICE_NETLIST) \
	    --stitch-log build/evb_slice/logs/spares.log --out $(CHECKS)/$(CHECK_STAGE)/scan_slice --jobs $(CHECK_THREADS)

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --top imola_evb --netlist $(CHECK_TOP_NETLIST) \
	    --block evb_slice=$(CHECK_SLICE_NETLIST) --stitch-log $(TOP_STITCH_LOG) \
	    --out $(CHECKS)/$(CHECK_STAGE)/scan_top --jobs $(CHECK_THREADS)

# The shift must fail on a slice netlist whose 1000th scan flop takes its scan data from its own D input
SCAN_REFUSAL := $(CHECKS)/scan_refusal
SCAN_CUT = my $$count = 0; s{(\n\s*sg13g2_sdfrbpq?_\d+\s[^;]*;)}{my $$text = $$1; \
    if (++$$count == 1000 && $$text =~ /\.D\(([^()]*)\)/) { my $$data = $$1; \
    $$text =~ s/\.SCD\([^()]*\)/.SCD($$data)/; $$text =~ /^\s*(\S+\s+\S+)/; \
    print STDERR "scan_shift: planted: SCD of $$1 joined to its D input $$data\n"; } $$text}ge

scan-shift-refusal:
	@mkdir -p $(SCAN_REFUSAL)
	@test -f $(CHECK_SLICE_NETLIST) || { echo "scan_shift: FAIL, $(CHECK_SLICE_NETLIST) is missing"; exit 1; }
	@perl -0777 -pe '$(SCAN_CUT)' \
	    $(CHECK_SLICE_NETLIST) > $(SCAN_REFUSAL)/cut.v
	@if cmp -s $(CHECK_SLICE_NETLIST) $(SCAN_REFUSAL)/cut.v; then \
	  echo "scan_shift: FAIL, no scan flop was rewired"; exit 1; fi
	@$(PYTHON) scripts/scan_shift.py --top evb_slice --netlist $(SCAN_REFUSAL)/cut.v --out $(SCAN_REFUSAL) \
	    --jobs $(CHECK_THREADS) > $(SCAN_REFUSAL)/scan_shift.log; \
	  status=$$?; grep -E 'FAIL|PASS|ERROR' $(SCAN_REFUSAL)/scan_shift.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL trace of chain' $(SCAN_REFUSAL)/scan_shift.log \
	      && grep -q 'FAIL shift of chain' $(SCAN_REFUSAL)/scan_shift.log; then \
	    echo "scan_shift: PASS, the cut chain was refused by the trace and by the shift"; \
	  else echo "scan_shift: FAIL, exit $$status, expected 1 with the chain refused by the trace and the shift"; \
	    exit 1; fi

# Control outputs in four states, and reset edges, on the top's RTL
fourstate: FOURSTATE_RTL = $(TOP_RTL)
fourstate: FOURSTATE_DIR = $(CHECKS)/fourstate
fourstate: sim-control-outputs
fourstate-refusal: FOURSTATE_RTL = $(TOP_RTL)
fourstate-refusal: FOURSTATE_REFUSAL_DIR = $(CHECKS)/fourstate_refusal
fourstate-refusal: sim-control-outputs-refusal
reset-edges: RESET_EDGES_RTL = $(TOP_RTL)
reset-edges: RESET_EDGES_DIR = $(CHECKS)/reset_edges

# Flat timing of the four slices and the top, one mode and corner a session
FLAT_DIR = $(CHECKS)/flat_timing/$(CHECK_STAGE)
FLAT_TOP = FLAT_TOP_DIR=$(TOP_DIR) FLAT_TOP_SIGNOFF=$(TOP_SIGNOFF)

flat-timing: flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)/$(subst -,/,$*)
	@start=$$(date +%s); \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_STAGE=$(CHECK_STAGE) $(FLAT_TOP) \
	    FLAT_OUT=$(FLAT_DIR)/$(subst -,/,$*) \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$(subst -,/,$*)/flat_timing.log 2>&1; \
	  status=$$?; grep '^flat_timing:' $(FLAT_DIR)/$(subst -,/,$*)/flat_timing.log; \
	  last=$$(grep '^flat_timing:' $(FLAT_DIR)/$(subst -,/,$*)/flat_timing.log | tail -n 1); \
	  echo "flat_timing: $* took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || [ "$${last#flat_timing: PASS}" = "$$last" ]; then \
	    [ "$${last#flat_timing: FAIL}" != "$$last" ] || tail -n 5 $(FLAT_DIR)/$(subst -,/,$*)/flat_timing.log; \
	    exit 1; fi

# Flat timing must fail with the core clock period cut to 4 ns in a copy of the constraints, with
# the slice's parasitics of its frag_credit port left out of a copy of its SPEF, and with the output
# delays of scan_out[11] left out of a copy of the constraints
FLAT_REFUSAL := $(CHECKS)/flat_timing_refusal
FLAT_SLICE_SPEF := build/signoff/evb_slice/parasitics/slow_1p08V_125C.spef

flat-timing-refusal:
	@mkdir -p $(FLAT_REFUSAL)/period $(FLAT_REFUSAL)/annotation
	@sed -E 's/^(create_clock -name core_clk -period) 8\.333 /\1 4.000 /' constraints/imola_evb.func.sdc \
	    > $(FLAT_REFUSAL)/imola_evb.func.sdc
	@if ! grep -q '^create_clock -name core_clk -period 4.000 ' $(FLAT_REFUSAL)/imola_evb.func.sdc; then \
	  echo "flat_timing: FAIL, the core clock period was not found to cut"; exit 1; fi
	@FLAT_CORNER=slow FLAT_STAGE=$(CHECK_STAGE) $(FLAT_TOP) FLAT_SDC=$(FLAT_REFUSAL)/imola_evb.func.sdc \
	    FLAT_OUT=$(FLAT_REFUSAL)/period \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_REFUSAL)/period/flat_timing.log 2>&1; \
	  status=$$?; grep '^flat_timing:' $(FLAT_REFUSAL)/period/flat_timing.log; \
	  if [ $$status -eq 1 ] && grep -q '^flat_timing: FAIL func slow setup' $(FLAT_REFUSAL)/period/flat_timing.log; then \
	    echo "flat_timing: PASS, the cut clock period was refused"; \
	  else echo "flat_timing: FAIL, exit $$status, expected 1 with negative setup slack"; exit 1; fi
	@test -f $(FLAT_SLICE_SPEF) || { echo "flat_timing: FAIL, $(FLAT_SLICE_SPEF) is missing"; exit 1; }
	@awk '$$1 == "*NAME_MAP" { map = 1 } $$1 == "*PORTS" { map = 0 } map && $$2 == "frag_credit" { name = $$1 } \
	    $$1 == "*D_NET" { skip = ($$2 == name || $$2 == "frag_credit"); if (skip) cut = 1 } \
	    !skip { print } $$1 == "*END" { skip = 0 } END { exit !cut }' $(FLAT_SLICE_SPEF) \
	    > $(FLAT_REFUSAL)/annotation/cut.spef \
	    || { echo "flat_timing: FAIL, the slice's frag_credit net was not found to cut"; exit 1; }
	@FLAT_CORNER=slow FLAT_STAGE=$(CHECK_STAGE) $(FLAT_TOP) FLAT_SLICE_SPEF=$(FLAT_REFUSAL)/annotation/cut.spef \
	    FLAT_OUT=$(FLAT_REFUSAL)/annotation \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_REFUSAL)/annotation/flat_timing.log 2>&1; \
	  status=$$?; grep '^flat_timing:' $(FLAT_REFUSAL)/annotation/flat_timing.log | grep -v 'registers of'; \
	  if [ $$status -eq 1 ] && grep -q '^flat_timing: FAIL [0-9]* partially unannotated drivers' \
	      $(FLAT_REFUSAL)/annotation/flat_timing.log; then \
	    echo "flat_timing: PASS, the slice's missing frag_credit parasitics were refused"; \
	  else echo "flat_timing: FAIL, exit $$status, expected 1 with partly annotated drivers"; exit 1; fi
	@mkdir -p $(FLAT_REFUSAL)/unconstrained
	@awk '/^set_output_delay .*\[get_ports \{scan_out\[11\]\}\]$$/ { cut++; next } { print } END { exit cut != 2 }' \
	    constraints/imola_evb.func.sdc > $(FLAT_REFUSAL)/unconstrained/imola_evb.func.sdc \
	    || { echo "flat_timing: FAIL, the two output delays of scan_out[11] were not found to cut"; exit 1; }
	@FLAT_CORNER=slow FLAT_STAGE=$(CHECK_STAGE) $(FLAT_TOP) FLAT_SDC=$(FLAT_REFUSAL)/unconstrained/imola_evb.func.sdc \
	    FLAT_OUT=$(FLAT_REFUSAL)/unconstrained \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_REFUSAL)/unconstrained/flat_timing.log 2>&1; \
	  status=$$?; grep -E '^flat_timing: (FAIL|PASS|[0-9]+ unconstrained)' $(FLAT_REFUSAL)/unconstrained/flat_timing.log; \
	  if [ $$status -eq 1 ] && grep -qF 'flat_timing: FAIL unconstrained endpoint scan_out[11], not named' \
	      $(FLAT_REFUSAL)/unconstrained/flat_timing.log; then \
	    echo "flat_timing: PASS, scan_out[11] without output delays was refused"; \
	  else echo "flat_timing: FAIL, exit $$status, expected 1 with scan_out[11] unconstrained"; exit 1; fi

# The top's Liberty model, alone in a wrapper under the functional constraints, against the flat
# timing of the same corner, which runs first where its port slack is missing or older than its inputs.
# Both count the port budgets from the flat run's reference register.
LIBERTY_DIR := $(CHECKS)/liberty
LIBERTY_MODEL = $(TOP_DIR)/views/imola_evb_$(1).lib
FLAT_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) constraints/imola_evb.func.sdc scripts/flat_timing.tcl \
    $(wildcard $(TOP_SIGNOFF)/parasitics/*.spef build/signoff/evb_slice/parasitics/*.spef)

# Every corner runs, so that each gives its figures, and the check fails after the last
check-liberty:
	@failed=0; for corner in $(LIBERTY_CORNERS); do \
	  $(MAKE) --no-print-directory check-liberty-$$corner || failed=1; done; exit $$failed

$(addprefix check-liberty-,$(LIBERTY_CORNERS)): check-liberty-%: $(TOP_DIR)/views/imola_evb_%.lib
	@mkdir -p $(LIBERTY_DIR)/$*
	@flat=$(FLAT_DIR)/func/$*/ports.tsv; \
	  if [ ! -f $$flat ] || [ -n "$$(find $(FLAT_INPUTS) -newer $$flat)" ]; then \
	    $(MAKE) --no-print-directory flat-timing-func-$* \
	      || { echo "check_liberty: FAIL, the flat timing of the $* corner failed"; exit 1; }; fi
	@LIBERTY_CORNER=$* LIBERTY_MODEL=$(call LIBERTY_MODEL,$*) LIBERTY_FLAT=$(FLAT_DIR)/func/$* \
	    LIBERTY_OUT=$(LIBERTY_DIR)/$* \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_liberty.tcl \
	    > $(LIBERTY_DIR)/$*/check_liberty.log 2>&1; \
	  status=$$?; grep '^check_liberty:' $(LIBERTY_DIR)/$*/check_liberty.log \
	    | awk '/^check_liberty: FAIL [^ ]+ (setup|hold):/ && ++count > 10 { if (count == 11) \
	      print "check_liberty:   more failing ports in $(LIBERTY_DIR)/$*/check_liberty.log"; next } { print }'; \
	  last=$$(grep '^check_liberty:' $(LIBERTY_DIR)/$*/check_liberty.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$${last#check_liberty: PASS}" = "$$last" ]; then \
	    [ "$${last#check_liberty: FAIL}" != "$$last" ] || tail -n 5 $(LIBERTY_DIR)/$*/check_liberty.log; \
	    exit 1; fi

# The check must fail on a copy of the slow model without the arcs of trig_bx_reset, on one whose
# clock-to-output of link_valid is 1 ns longer, and on one where it is 0.1 ns shorter, which the limit
# on an optimistic model refuses
LIBERTY_REFUSAL := $(CHECKS)/liberty_refusal
LIBERTY_DROP = s{(\n    pin\("trig_bx_reset"\) \{.*?)\n      timing\(\) \{.*?(\n    \}\n)}{$$1$$2}s \
    or die "check_liberty: FAIL, trig_bx_reset was not found in the model\n"
LIBERTY_SLOW = s{(\n    pin\("link_valid"\) \{.*?timing_type : rising_edge;.*?cell_rise\(\w+\) \{\s*values\()([^;]*)} \
    {my ($$head, $$table) = ($$1, $$2); $$table =~ s/(\d+\.\d+)/$$1 + 1.0/ge; $$head . $$table}se \
    or die "check_liberty: FAIL, the clock-to-output of link_valid was not found in the model\n"
LIBERTY_FAST = s{(\n    pin\("link_valid"\) \x7b.*?)(?=\n    pin\(|\n  \x7d\n)}{my $$block = $$1; \
    $$block =~ s{(cell_(?:rise|fall)\(\w+\) \x7b\s*values\()([^;]*)}{my ($$head, $$table) = ($$1, $$2); \
    $$table =~ s/(\d+\.\d+)/sprintf("%.5f", $$1 - 0.1)/ge; $$head . $$table}ge; $$block}se \
    or die "check_liberty: FAIL, the clock-to-output of link_valid was not found in the model\n"

check-liberty-refusal:
	@mkdir -p $(LIBERTY_REFUSAL)/dropped $(LIBERTY_REFUSAL)/slower $(LIBERTY_REFUSAL)/faster
	@test -f $(call LIBERTY_MODEL,slow) || { echo "check_liberty: FAIL, $(call LIBERTY_MODEL,slow) is missing"; exit 1; }
	@test -f $(FLAT_DIR)/func/slow/ports.tsv || $(MAKE) --no-print-directory flat-timing-func-slow
	@perl -0777 -pe '$(LIBERTY_DROP)' $(call LIBERTY_MODEL,slow) > $(LIBERTY_REFUSAL)/dropped/imola_evb_slow.lib
	@perl -0777 -pe '$(LIBERTY_SLOW)' $(call LIBERTY_MODEL,slow) > $(LIBERTY_REFUSAL)/slower/imola_evb_slow.lib
	@perl -0777 -pe '$(LIBERTY_FAST)' $(call LIBERTY_MODEL,slow) > $(LIBERTY_REFUSAL)/faster/imola_evb_slow.lib
	@for case in dropped:trig_bx_reset slower:link_valid faster:link_valid; do \
	  name=$${case%%:*}; port=$${case#*:}; \
	  LIBERTY_CORNER=slow LIBERTY_MODEL=$(LIBERTY_REFUSAL)/$$name/imola_evb_slow.lib \
	    LIBERTY_FLAT=$(FLAT_DIR)/func/slow LIBERTY_OUT=$(LIBERTY_REFUSAL)/$$name \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_liberty.tcl \
	    > $(LIBERTY_REFUSAL)/$$name/check_liberty.log 2>&1; \
	  status=$$?; grep -E "^check_liberty: (FAIL $$port |FAIL slow corner|PASS|ERROR)" $(LIBERTY_REFUSAL)/$$name/check_liberty.log; \
	  if [ $$status -eq 1 ] && grep -q "^check_liberty: FAIL $$port " $(LIBERTY_REFUSAL)/$$name/check_liberty.log; then \
	    echo "check_liberty: PASS, the $$name model was refused at $$port"; \
	  else echo "check_liberty: FAIL, exit $$status, expected 1 with $$port named"; exit 1; fi; \
	done

# Channels between the slices in the top's DEF
check-channels:
	$(PYTHON) scripts/check_channels.py --def $(CHECK_TOP_DEF)

# The check must fail on a DEF with u_slice1 moved 20 um east
CHANNEL_REFUSAL := $(CHECKS)/channels_refusal

check-channels-refusal:
	@mkdir -p $(CHANNEL_REFUSAL)
	@test -f $(CHECK_TOP_DEF) || { echo "check_channels: FAIL, $(CHECK_TOP_DEF) is missing"; exit 1; }
	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	    $$1 == "-" && $$2 == "u_slice1" && $$3 == "evb_slice" && $$6 == "(" { $$7 += 20 * units; moved = 1 } \
	    { print } END { exit !moved }' $(CHECK_TOP_DEF) > $(CHANNEL_REFUSAL)/moved.def \
	    || { echo "check_channels: FAIL, u_slice1 was not found to move"; exit 1; }
	@$(PYTHON) scripts/check_channels.py --def $(CHANNEL_REFUSAL)/moved.def > $(CHANNEL_REFUSAL)/check.log; \
	  status=$$?; grep -E 'u_slice|FAIL|PASS|ERROR' $(CHANNEL_REFUSAL)/check.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL u_slice0 to u_slice1: .* wider than' $(CHANNEL_REFUSAL)/check.log; then \
	    echo "check_channels: PASS, the moved slice was refused"; \
	  else echo "check_channels: FAIL, exit $$status, expected 1 with a channel too wide"; exit 1; fi

# Trigger age at allocation: no trigger that reaches a slice is older than the index words
# written there since the last core reset or BX reset, proved by induction from a core reset
# at the top's ports, and one trigger exactly as old is reached
FORMAL := build/formal$(if $(TOP_NAME),/$(TOP_NAME))
SBY ?= sby

# The proof reads the lists under rtl/ from where it starts, so another top's RTL is copied there first
ALLOC_SOURCE := $(if $(filter rtl,$(TOP_RTL)),.,$(FORMAL)/alloc_age_source)

.PHONY: formal-alloc-age formal-alloc-age-refusal

formal-alloc-age:
	@mkdir -p $(FORMAL)
ifneq ($(TOP_RTL),rtl)
	@rm -rf $(ALLOC_SOURCE) && mkdir -p $(ALLOC_SOURCE)
	@cp -r $(TOP_RTL) $(ALLOC_SOURCE)/rtl && cp -r formal $(ALLOC_SOURCE)/
	@sed -i 's@^$(TOP_RTL)/@rtl/@' $(ALLOC_SOURCE)/rtl/evb_slice.f $(ALLOC_SOURCE)/rtl/imola_evb.f
	@echo "alloc_age: RTL of $(TOP_RTL) in $(ALLOC_SOURCE)"
endif
	@for task in prove cover; do \
	  echo "alloc_age: $$task"; \
	  (cd $(ALLOC_SOURCE) && $(SBY) -f formal/alloc_age.sby -d $(CURDIR)/$(FORMAL)/alloc_age_$$task $$task) \
	    > $(FORMAL)/alloc_age_$$task.log 2>&1; \
	  status=$$?; grep -E 'summary: (successful|reached|engine_0)|DONE' $(FORMAL)/alloc_age_$$task.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(FORMAL)/alloc_age_$$task.log; then \
	    echo "alloc_age: FAIL, $$task ended with exit $$status"; exit 1; fi; \
	done; echo "alloc_age: PASS"

# The check must fail on a copy of the RTL whose trigger queue takes a trigger for a BX above
# the count in the first half after a restart
ALLOC_REFUSAL := $(FORMAL)/alloc_age_refusal

formal-alloc-age-refusal:
	@rm -rf $(ALLOC_REFUSAL) && mkdir -p $(ALLOC_REFUSAL)
	@cp -r $(TOP_RTL) $(ALLOC_REFUSAL)/rtl && cp -r formal $(ALLOC_REFUSAL)/
	@sed -i 's@^$(TOP_RTL)/@rtl/@' $(ALLOC_REFUSAL)/rtl/evb_slice.f $(ALLOC_REFUSAL)/rtl/imola_evb.f
	@sed -i -E 's/^(  assign write_before_restart = ).*;$$/\11'"'"'b0;/' $(ALLOC_REFUSAL)/rtl/evb_trigger_queue.v
	@if ! grep -q "^  assign write_before_restart = 1'b0;" $(ALLOC_REFUSAL)/rtl/evb_trigger_queue.v; then \
	  echo "alloc_age: FAIL, the first-half rule was not found to cut"; exit 1; fi
	@cd $(ALLOC_REFUSAL) && $(SBY) -f formal/alloc_age.sby -d run refusal > refusal.log 2>&1; \
	  status=$$?; grep -E 'summary: .*(failed assertion|counterexample)|DONE' refusal.log; \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' refusal.log; then \
	    echo "alloc_age: PASS, the cut first-half rule was refused"; \
	  else echo "alloc_age: FAIL, exit $$status, expected 2 with a counterexample"; exit 1; fi

# Clock insertion of each level, from its sign-off run and its timing models, for the integration notes
.PHONY: clock-insertion clock-insertion-refusal

clock-insertion: build/evb_slice/views_signoff/evb_slice_slow.lib build/evb_slice/views_signoff/evb_slice_fast.lib \
    $(TOP_DIR)/views/imola_evb_slow.lib $(TOP_DIR)/views/imola_evb_fast.lib scripts/clock_insertion.py
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/clock_insertion.py --level evb_slice --report build/signoff/evb_slice/report.json \
	    --lib slow=build/evb_slice/views_signoff/evb_slice_slow.lib \
	    --lib fast=build/evb_slice/views_signoff/evb_slice_fast.lib --clock core_clk \
	    --out $(CHECKS)/clock_insertion_evb_slice.txt
	$(PYTHON) scripts/clock_insertion.py --level imola_evb --report $(TOP_SIGNOFF)/report.json \
	    --lib slow=$(TOP_DIR)/views/imola_evb_slow.lib --lib fast=$(TOP_DIR)/views/imola_evb_fast.lib \
	    --clock core_clk --clock link_clk --forwarded axi_clk_out --out $(CHECKS)/clock_insertion_imola_evb.txt

# The report must refuse a timing model without the tree's insertion on its clock pin
clock-insertion-refusal: build/evb_slice/views_signoff/evb_slice_slow.lib scripts/clock_insertion.py
	@mkdir -p $(CHECKS)/clock_insertion_refusal
	@sed -e 's/max_clock_tree_path/combinational/' build/evb_slice/views_signoff/evb_slice_slow.lib \
	    > $(CHECKS)/clock_insertion_refusal/evb_slice_slow.lib
	@if $(PYTHON) scripts/clock_insertion.py --level evb_slice --report build/signoff/evb_slice/report.json \
	    --lib slow=$(CHECKS)/clock_insertion_refusal/evb_slice_slow.lib --clock core_clk \
	    --out $(CHECKS)/clock_insertion_refusal/out.txt; then \
	  echo "clock_insertion: FAIL, a model without its late insertion was taken"; exit 1; \
	else echo "clock_insertion: PASS, the model without its late insertion was refused"; fi

# Spare groups in each routed level: content, ties, keep-outs, clocks, chains and reach, and the inventory.
# The spare stage holds every logic cell within 200 um of a group at global placement, and the routed
# level is held to about that: 220 um, for the cells that legalizing and repair move.
SPARE_REACH_UM := 220

# Cells within the pin band depth of the die edge (15.12 um at both levels) are the ports' buffers and their
# hold buffers, where no group may stand, so the reach leaves them out and reports them.
SPARE_PIN_BAND_UM := 15.12
SPARE_UNITS := u_link_crossing u_frag_merge u_trigger_queue
SPARES_REFUSAL := $(CHECKS)/spares_refusal

.PHONY: check-spares check-spares-slice check-spares-top check-spares-refusal spare-inventories

check-spares: check-spares-slice check-spares-top

check-spares-slice:
	@mkdir -p $(CHECKS)/spares
	$(PYTHON) scripts/check_spares.py --block evb_slice --def build/evb_slice/final/final.def \
	    --placed build/evb_slice/reports/spares_placed.txt --reach $(SPARE_REACH_UM) --pin-band $(SPARE_PIN_BAND_UM) \
	    --inventory $(CHECKS)/spares/evb_slice.tsv

check-spares-top:
	@mkdir -p $(CHECKS)/spares
	$(PYTHON) scripts/check_spares.py --block imola_evb --def $(CHECK_TOP_DEF) \
	    --placed $(TOP_DIR)/reports/spares_placed.txt --block-def build/evb_slice/final/final.def \
	    --reach $(SPARE_REACH_UM) --pin-band $(SPARE_PIN_BAND_UM) $(addprefix --unit ,$(SPARE_UNITS)) --inventory $(CHECKS)/spares/imola_evb.tsv

# The check must fail on a routed slice with one spare NAND2 taken out, and with its net left behind
check-spares-refusal:
	@mkdir -p $(SPARES_REFUSAL)
	@test -f build/evb_slice/final/final.def || { echo "check_spares: FAIL, the routed slice is missing"; exit 1; }
	@awk '/^COMPONENTS /{n=$$2; sub(n, n-1)} /^ *- spare3_nand2_1 /{skip=1} !skip{print} skip&&/;/{skip=0}' \
	    build/evb_slice/final/final.def > $(SPARES_REFUSAL)/cut.def
	@if ! grep -q spare3_nand2_0 $(SPARES_REFUSAL)/cut.def || grep -q '^ *- spare3_nand2_1 ' $(SPARES_REFUSAL)/cut.def; then \
	  echo "check_spares: FAIL, no spare was taken out"; exit 1; fi
	@$(PYTHON) scripts/check_spares.py --block evb_slice --def $(SPARES_REFUSAL)/cut.def \
	    --placed build/evb_slice/reports/spares_placed.txt --reach $(SPARE_REACH_UM) --pin-band $(SPARE_PIN_BAND_UM) > $(SPARES_REFUSAL)/check.log; \
	  status=$$?; grep -E '^FAIL' $(SPARES_REFUSAL)/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL group content' $(SPARES_REFUSAL)/check.log; then \
	    echo "check_spares: PASS, the layout without spare3_nand2_1 was refused"; \
	  else echo "check_spares: FAIL, exit $$status, expected 1 with the group content refused"; exit 1; fi

# Write the committed inventories from the routed levels
spare-inventories: check-spares
	@mkdir -p doc/spares
	cp $(CHECKS)/spares/evb_slice.tsv $(CHECKS)/spares/imola_evb.tsv doc/spares/
