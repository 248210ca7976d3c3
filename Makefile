# imola-evb build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# An ECO, named on the command line, patches a released level with eco/NAME.patch (flow/eco.mk)
ECO ?=
ECO_LEVEL ?= imola_evb
ECO_NAME := $(ECO_LEVEL)_eco_$(ECO)
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include tools/sim.mk
include tools/mutants.mk
-include model/model.mk
include scripts/checks.mk
include scripts/power.mk
include flow/handoff.mk
include formal/release.mk
include formal/link_flush.mk

SIGNOFF ?= signoff
LEVELS := evb_slice imola_evb

.PHONY: all ci signoff release test bench early early-slice early-top ci-flow ci-checks own-checks \
    check-cells-final-slice check-cells-final-top check-floorplan-final-slice check-floorplan-final-top

# Both levels to GDS, the top with the routed slice's views
all: final-slice views-slice final-top

# Sign-off checks on the sources alone: lock, design, bench, coverage and mutants
bench:
	@for level in $(LEVELS); do \
	  echo "bench: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff_bench/$$level || exit 1; \
	done

# Constraints and taps before routing, on each level's placed design
early: early-slice early-top

early-slice: build/evb_slice/placed.def
	$(SIGNOFF) run signoff/evb_slice.toml --early build/evb_slice/placed.def --out build/signoff_early/evb_slice

early-top: build/imola_evb/placed.def
	$(SIGNOFF) run signoff/imola_evb.toml --early build/imola_evb/placed.def --out build/signoff_early/imola_evb

# The slice flow through placement, its equivalence and the floorplan checks
ci-flow: place-slice check-floorplan-slice check-floorplan-refusal
	$(MAKE) equiv-slice-layout evb_slice_LAYOUT_NETLIST=build/evb_slice/placed.v

ci-checks: check-cells-offlist check-cells-slice check-cells-top equiv-slice equiv-top

# What continuous integration runs on every landing, step by step, counted as they end
CI_STEPS := bench sim-flush-sweep-fourstate sim-latency-saturation-fourstate ci-flow ci-checks place-top check-floorplan-top early

ci:
	@echo "ci: sign-off bench, flush sweep, long-stall latency, slice flow, equivalence, cell, floorplan and early checks"
	@passed=0; for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step FAILED"; \
	    echo "ci: $$passed passed, 1 failed, $$(( $(words $(CI_STEPS)) - passed - 1 )) not run"; exit 1; fi; \
	  passed=$$(( passed + 1 )); \
	done; echo "ci: $$passed passed, 0 failed"

test: ci

# The project's own checks on the routed design: cells off the list, utilization, scan shift,
# control outputs in four states, reset edges, flat timing, the Liberty model, the channels between
# slices, the allocation age proof, the LEF abstract, the clock insertion report, the spare groups, the
# link flush proofs, the flush sweep on the RTL and the netlists and the long-stall latency run, on the top in TOP_DIR, TOP_SIGNOFF
# and TOP_RTL
own-checks:
	@echo "own-checks: top $(TOP_DIR), its sign-off $(TOP_SIGNOFF), its RTL $(TOP_RTL), results in $(CHECKS)"
	@failed=0; \
	for target in check-cells-final-slice check-cells-final-top check-floorplan-final-slice \
	    check-floorplan-final-top scan-shift-slice scan-shift-top fourstate reset-edges flat-timing check-liberty \
	    check-channels formal-alloc-age check-lef checks-refusal formal-alloc-age-refusal check-lef-refusal \
	    check-netlist-refusal clock-insertion clock-insertion-refusal check-spares check-spares-refusal \
	    proof-link-flush proof-link-flush-refusal sim-flush-sweep sim-flush-sweep-refusal sim-flush-sweep-synth \
	    sim-flush-sweep-final sim-latency-saturation; do \
	  echo "own-checks: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "own-checks: $$target FAILED"; failed=1; }; \
	done; exit $$failed

# Every level from the RTL to GDS, the sign-off command at each level, then the own checks
signoff:
	$(MAKE) all
	$(SIGNOFF) run signoff/evb_slice.toml $(SIGNOFF_FLAGS) --out build/signoff/evb_slice
	$(SIGNOFF) run signoff/imola_evb.toml $(SIGNOFF_FLAGS) --out build/signoff/imola_evb
	$(MAKE) own-checks

# A release: sign-off at the release bars, the own checks, then the hand-off views
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff

# Cells off the list in the routed layouts, fill, ties, tree and repair buffers included
CELL_CHECK = $(PYTHON) scripts/check_cells.py --approved $(CELLS)/approved.txt --clock-cells $(CELLS)/clock_cells.txt \
    --classes $(CELLS)/classes.tsv --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) \
    --lef $(STDCELL_LEF) $(addprefix --lef ,$(SRAM_LEFS))

check-cells-final-slice: build/evb_slice/final/final.def $(CELLS)/approved.txt
	$(CELL_CHECK) build/evb_slice/final/final.def

check-cells-final-top: $(TOP_DIR)/final/final.def build/evb_slice/views/evb_slice.lef $(CELLS)/approved.txt
	$(CELL_CHECK) --lef build/evb_slice/views/evb_slice.lef --block evb_slice $(TOP_DIR)/final/final.def

check-floorplan-final-slice: build/evb_slice/reports/check_floorplan_final.txt
check-floorplan-final-top: $(TOP_DIR)/reports/check_floorplan_final.txt
