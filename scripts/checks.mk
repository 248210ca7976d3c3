# Project checks beyond sign-off

CHECKS := build/checks
CHECK_STAGE ?= final
CHECK_THREADS ?= 4
PYTHON ?= python3
STA ?= sta

# Netlists and DEF of the stage under check
ifeq ($(CHECK_STAGE),placed)
CHECK_SLICE_NETLIST ?= build/evb_slice/placed.v
CHECK_TOP_NETLIST ?= build/imola_evb/placed.v
CHECK_TOP_DEF ?= build/imola_evb/placed.def
else
CHECK_SLICE_NETLIST ?= build/evb_slice/final/final.v
CHECK_TOP_NETLIST ?= build/imola_evb/final/final.v
CHECK_TOP_DEF ?= build/imola_evb/final/final.def
endif

.PHONY: checks checks-refusal scan-shift-slice scan-shift-top scan-shift-refusal fourstate fourstate-refusal \
    flat-timing flat-timing-slow flat-timing-fast flat-timing-refusal check-channels check-channels-refusal

checks: scan-shift-slice scan-shift-top fourstate flat-timing check-channels
checks-refusal: scan-shift-refusal fourstate-refusal flat-timing-refusal check-channels-refusal

# Scan shift through every chain of each level, the top with the slice netlist in each slice
# The trace must also repeat the chains that the stitching stage reported in its log
scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py --top evb_slice --netlist $(CHECK_SLICE_NETLIST) \
	    --stitch-log build/evb_slice/logs/global.log --out $(CHECKS)/$(CHECK_STAGE)/scan_slice --jobs $(CHECK_THREADS)

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --top imola_evb --netlist $(CHECK_TOP_NETLIST) \
	    --block evb_slice=$(CHECK_SLICE_NETLIST) --stitch-log build/imola_evb/logs/global.log \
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

# Control outputs in four states
fourstate: sim-control-outputs
fourstate-refusal: sim-control-outputs-refusal

# Flat timing of the four slices and the top, one corner a session
FLAT_DIR = $(CHECKS)/flat_timing/$(CHECK_STAGE)

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%:
	@mkdir -p $(FLAT_DIR)/$*
	@start=$$(date +%s); \
	  FLAT_CORNER=$* FLAT_STAGE=$(CHECK_STAGE) FLAT_OUT=$(FLAT_DIR)/$* \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$*/flat_timing.log 2>&1; \
	  status=$$?; grep '^flat_timing:' $(FLAT_DIR)/$*/flat_timing.log; \
	  last=$$(grep '^flat_timing:' $(FLAT_DIR)/$*/flat_timing.log | tail -n 1); \
	  echo "flat_timing: $* corner took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || [ "$${last#flat_timing: PASS}" = "$$last" ]; then \
	    [ "$${last#flat_timing: FAIL}" != "$$last" ] || tail -n 5 $(FLAT_DIR)/$*/flat_timing.log; \
	    exit 1; fi

# Flat timing must fail with the core clock period cut to 4 ns in a copy of the constraints
FLAT_REFUSAL := $(CHECKS)/flat_timing_refusal

flat-timing-refusal:
	@mkdir -p $(FLAT_REFUSAL)
	@sed -E 's/^(create_clock -name core_clk -period) 8\.333 /\1 4.000 /' constraints/imola_evb.func.sdc \
	    > $(FLAT_REFUSAL)/imola_evb.func.sdc
	@if ! grep -q '^create_clock -name core_clk -period 4.000 ' $(FLAT_REFUSAL)/imola_evb.func.sdc; then \
	  echo "flat_timing: FAIL, the core clock period was not found to cut"; exit 1; fi
	@FLAT_CORNER=slow FLAT_STAGE=$(CHECK_STAGE) FLAT_SDC=$(FLAT_REFUSAL)/imola_evb.func.sdc FLAT_OUT=$(FLAT_REFUSAL) \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_REFUSAL)/flat_timing.log 2>&1; \
	  status=$$?; grep '^flat_timing:' $(FLAT_REFUSAL)/flat_timing.log; \
	  if [ $$status -eq 1 ] && grep -q '^flat_timing: FAIL slow setup' $(FLAT_REFUSAL)/flat_timing.log; then \
	    echo "flat_timing: PASS, the cut clock period was refused"; \
	  else echo "flat_timing: FAIL, exit $$status, expected 1 with negative setup slack"; exit 1; fi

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
