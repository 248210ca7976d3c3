# Surviving mutants: mutated copies of the RTL, the bench on them, and their equivalence jobs

MUTANT_TABLE := tests/mutants/survivors.tsv
MUTANT ?= cfg28
MUTANT_RUNS ?= $(SIM_RUNS)
MUTANT_BENCH ?= tb
MUTANT_SIM_DIR = build/sim/mutants/$(MUTANT)/$(MUTANT_BENCH)

.PHONY: mutant-copies sim-mutant

# Write every mutated copy again from the table
mutant-copies:
	$(PYTHON) scripts/mutant_copy.py --table $(MUTANT_TABLE)

# The bench on one mutated copy. The target passes when some run fails, so
# that the mutant is caught. MUTANT_BENCH=tb_ports leaves out the bound checks,
# as the sign-off's mutant runs do.
sim-mutant:
	$(PYTHON) scripts/mutant_copy.py --table $(MUTANT_TABLE) $(MUTANT)
	$(call verilator_build,$(MUTANT_SIM_DIR),tests/mutants/$(MUTANT)/$(MUTANT_BENCH).f)
	@if $(MAKE) --no-print-directory sim-mutant-runs; then \
	  echo "sim-mutant: $(MUTANT) survived every run"; exit 1; \
	else \
	  echo "sim-mutant: $(MUTANT) caught"; \
	fi

.PHONY: sim-mutant-runs
sim-mutant-runs:
	$(call sim_runs,$(MUTANT_SIM_DIR)/verilator/Vtb,$(MUTANT_SIM_DIR),$(MUTANT_RUNS),$(SIM_SEED),$(MUTANT))

# Equivalence of one mutated copy and the RTL from reset, at the top's ports
# or, with MUTANT_LEVEL=slice, at the ports of the slice that holds the
# mutant, which implies the top's. Registers are free, so a mutant that
# changes a register's next state can still be proved invisible at the ports.
# The SRAMs are boxes, compared at their pins. MUTANT_EQ_KEYS sets job keys
# from key=value words.
MUTANT_LEVEL ?= top
MUTANT_EQ_DIR = build/mutants/$(MUTANT)/eqcheck_$(MUTANT_LEVEL)
MUTANT_EQ_WALL ?= 1800
MUTANT_EQ_KEYS ?=
MUTANT_LIBS := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
MUTANT_REF_top := build/mutants/ref_top
MUTANT_REF_slice := build/mutants/ref_slice
MUTANT_REF_DIR = $(MUTANT_REF_$(MUTANT_LEVEL))
MUTANT_LISTS_top := -f rtl/evb_slice.f -f rtl/imola_evb.f
MUTANT_LISTS_slice := -f rtl/evb_slice.f
MUTANT_TOP_top := imola_evb
MUTANT_TOP_slice := evb_slice
MUTANT_CANDIDATE_top = imola_evb
MUTANT_CANDIDATE_slice = evb_slice_$(MUTANT)
MUTANT_JOB_top := tools/eqcheck/mutants/job.yaml.in
MUTANT_JOB_slice := tools/eqcheck/mutants/job_slice.yaml.in

.PHONY: equiv-mutant

# Reference of the unmutated RTL, flat, with the SRAMs as boxes
build/mutants/ref_%/ref.v: rtl/imola_evb.f rtl/evb_slice.f $(call list_sources,rtl/imola_evb.f) $(call list_sources,rtl/evb_slice.f)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(MUTANT_TOP_$*) $(addprefix --lib ,$(MUTANT_LIBS)) $(MUTANT_LISTS_$*) \
	    --findings $(@D)/ref.findings -o $@ > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

equiv-mutant: $(MUTANT_REF_DIR)/ref.v
	$(PYTHON) scripts/mutant_copy.py --table $(MUTANT_TABLE) $(MUTANT)
	rm -rf $(MUTANT_EQ_DIR)/in
	mkdir -p $(MUTANT_EQ_DIR)/in
	cp $(MUTANT_REF_DIR)/ref.v $(MUTANT_REF_DIR)/ref.v.boxes $(MUTANT_EQ_DIR)/in/
	sed -e 's|{STDCELL_LIB}|$(STDCELL_SLOW_LIB)|' -e 's|{SLICE_SRAM_LIB}|$(word 1,$(SRAM_SLOW_LIBS))|' \
	    -e 's|{TOP_SRAM_LIB}|$(word 2,$(SRAM_SLOW_LIBS))|' -e 's|{TOP}|$(MUTANT_CANDIDATE_$(MUTANT_LEVEL))|' \
	    -e 's|{SOURCES}|$(shell cat tests/mutants/$(MUTANT)/files.f | tr '\n' ' ')|' \
	    -e 's|{OUT}|$(MUTANT_EQ_DIR)/in/candidate.v|' tools/eqcheck/mutants/candidate.ys > $(MUTANT_EQ_DIR)/candidate.ys
	yosys -q -l $(MUTANT_EQ_DIR)/candidate.log -s $(MUTANT_EQ_DIR)/candidate.ys > /dev/null
	sed -e "s|@LIBS@|$(foreach lib,$(MUTANT_LIBS),'$(lib)',)|" -e 's|,]|]|' -e 's|@WALL@|$(MUTANT_EQ_WALL)|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@CANDIDATE_TOP@|$(MUTANT_CANDIDATE_$(MUTANT_LEVEL))|' \
	    -e "s|@GOLDEN_X@|$$(grep -Eq '^(x|undriven|full_case|parallel_case) ' \
	    $(MUTANT_REF_DIR)/ref.findings && echo dont_care || echo free)|" $(MUTANT_JOB_$(MUTANT_LEVEL)) > $(MUTANT_EQ_DIR)/job.yaml
	for word in $(MUTANT_EQ_KEYS); do \
	  key=$${word%%=*}; value=$${word#*=}; \
	  if grep -q "^$$key:" $(MUTANT_EQ_DIR)/job.yaml; then sed -i "s|^$$key:.*|$$key: $$value|" $(MUTANT_EQ_DIR)/job.yaml; \
	  else echo "$$key: $$value" >> $(MUTANT_EQ_DIR)/job.yaml; fi; \
	done
	$(call run_eqcheck,$(MUTANT_EQ_DIR),mutant $(MUTANT) at the $(MUTANT_LEVEL) ports)
