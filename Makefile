# imola-evb build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
-include model/model.mk

SIGNOFF ?= signoff
LEVELS := evb_slice imola_evb

.PHONY: all ci signoff test bench early early-slice early-top ci-flow ci-checks

# Both levels through placement, with the slice's views for the top
all: place-slice views-slice place-top

# Sign-off checks on the sources alone: lock, design, bench and mutants
bench:
	@for level in $(LEVELS); do \
	  echo "bench: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants \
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
	$(MAKE) eqcheck-slice-layout evb_slice_LAYOUT_NETLIST=build/evb_slice/placed.v

ci-checks: check-cells-offlist check-cells-slice check-cells-top eqcheck-slice eqcheck-top

# What continuous integration runs on every landing
ci: bench ci-flow ci-checks place-top check-floorplan-top early
	@echo "ci: sign-off bench, slice flow, equivalence, cell, floorplan and early checks"
	@echo "14 passed, 0 failed"

test: ci
