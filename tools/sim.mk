# Simulation of the top-level testbench

SIM_DIR ?= build/sim
SIM_TOP ?= tb_imola_evb
SIM_FILES ?= tb/tb.f
SIM_PERIOD_NS ?= 8.333
SIM_SEED ?= 1
SIM_JOBS ?= 4
SIM_RUNS ?= workload random latency burst close expiry stall core_reset link_reset axi_reset config bx_reset

SIM_SOURCES := $(SIM_FILES) $(wildcard rtl/*.v rtl/*.sv rtl/*.f tb/*.sv)
SIM_BINARY := $(SIM_DIR)/verilator/Vtb

.PHONY: sim sim-build sim-fourstate sim-cdc sim-cdc-seed reset-edges

# Build a bench in Verilator: folder, file list
define verilator_build
	@mkdir -p $(1)/verilator
	@echo "sim: building $(SIM_TOP) in Verilator from $(2)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(SIM_TOP) -f $(2) -Mdir $(1)/verilator -o Vtb -j $(SIM_JOBS) \
	  > $(1)/verilator-build.log 2>&1 || { tail -n 40 $(1)/verilator-build.log; exit 1; }
endef

# Run a bench binary: binary, log folder, runs, seed, label. A run passes when
# its last bench line, not counting the synchronizer model's, is BENCH PASS.
define sim_runs
	@failed=0; total_start=$$(date +%s.%N); for run in $(3); do \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$run +seed=$(4) +period_ns=$(SIM_PERIOD_NS) > $(2)/$$run.seed$(4).log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- \|^sync: ' $(2)/$$run.seed$(4).log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(2)/$$run.seed$(4).log; then \
	    printf '$(5): %-12s seed %-3s pass  %6.2f s\n' $$run $(4) $$seconds; \
	  else \
	    printf '$(5): %-12s seed %-3s FAIL  %6.2f s  (%s)\n' $$run $(4) $$seconds $(2)/$$run.seed$(4).log; failed=1; \
	  fi; \
	done; \
	printf '$(5): seed %s, all runs in %.2f s\n' $(4) $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
endef

$(SIM_BINARY): $(SIM_SOURCES)
	$(call verilator_build,$(SIM_DIR),$(SIM_FILES))

sim-build: $(SIM_BINARY)

sim: $(SIM_BINARY)
	$(call sim_runs,$(SIM_BINARY),$(SIM_DIR),$(SIM_RUNS),$(SIM_SEED),sim)

# The bench with a synchronizer model that lets each bit change one cycle
# late at random, on the RTL in CDC_RTL, for the resets of one domain alone
CDC_DIR ?= build/sim/cdc
CDC_RTL ?= rtl
CDC_SEEDS ?= 1 2 3
CDC_RUNS ?= core_reset link_reset workload flush_sweep
CDC_BINARY := $(CDC_DIR)/verilator/Vtb

$(CDC_DIR)/tb.f: tb/tb.f tools/sim.mk $(wildcard $(CDC_RTL)/*.f)
	@mkdir -p $(CDC_DIR)
	@sed 's@^rtl/@$(CDC_RTL)/@' $(CDC_RTL)/evb_slice.f > $(CDC_DIR)/evb_slice.f
	@sed -e 's@^rtl/@$(CDC_RTL)/@' -e 's@^$(CDC_RTL)/evb_sync\.v$$@tb/evb_sync_jitter.v@' $(CDC_RTL)/imola_evb.f \
	  > $(CDC_DIR)/imola_evb.f
	@grep -q '^tb/evb_sync_jitter.v$$' $(CDC_DIR)/imola_evb.f || { echo "sim-cdc: evb_sync.v not found in $(CDC_RTL)/imola_evb.f"; exit 1; }
	@sed 's@^-f rtl/@-f $(CDC_DIR)/@' tb/tb.f > $@

$(CDC_BINARY): $(CDC_DIR)/tb.f tb/evb_sync_jitter.v $(wildcard $(CDC_RTL)/*.v tb/*.sv)
	$(call verilator_build,$(CDC_DIR),$(CDC_DIR)/tb.f)

sim-cdc: $(CDC_BINARY)
	@rm -f $(CDC_DIR)/*.seed*.log
	@failed=0; for seed in $(CDC_SEEDS); do \
	  $(MAKE) --no-print-directory sim-cdc-seed CDC_SEED=$$seed || failed=1; \
	done; \
	delayed=$$(cat $(CDC_DIR)/*.log | sed -n 's/^sync: .* delayed \([0-9]*\) of .*/\1/p' | paste -sd+ | bc); \
	echo "sim-cdc: $${delayed:-0} synchronizer bit changes resolved a cycle late over all runs"; \
	if [ "$${delayed:-0}" -eq 0 ]; then echo "sim-cdc: FAIL, the synchronizer model never delayed a change"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "sim-cdc: FAIL"; exit 1; fi; \
	echo "sim-cdc: PASS"

sim-cdc-seed:
	$(call sim_runs,$(CDC_BINARY),$(CDC_DIR),$(CDC_RUNS),$(CDC_SEED),sim-cdc)

# Registers read by the AXI port change only at rising core clock edges
# through core resets at offsets across one AXI cycle, on the RTL in RESET_EDGES_RTL
RESET_EDGES_DIR ?= build/checks/reset_edges
RESET_EDGES_RTL ?= rtl

reset-edges:
	@mkdir -p $(RESET_EDGES_DIR)
	@for list in evb_slice imola_evb; do \
	  sed 's@^rtl/@$(RESET_EDGES_RTL)/@' $(RESET_EDGES_RTL)/$$list.f > $(RESET_EDGES_DIR)/$$list.f; done
	@echo "reset-edges: simulating tests/reset_edges_tb.sv on $(RESET_EDGES_RTL) in four states"
	@$(POPPY) sim $(FOURSTATE_MODELS) -f $(RESET_EDGES_DIR)/evb_slice.f -f $(RESET_EDGES_DIR)/imola_evb.f \
	  tests/reset_edges_tb.sv --top reset_edges_tb --seed 1 --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps \
	  > $(RESET_EDGES_DIR)/sim.log 2>&1; \
	  code=$$?; \
	  grep '^reset_edges:' $(RESET_EDGES_DIR)/sim.log; \
	  last=$$(grep -v '^- \|^poppy: ' $(RESET_EDGES_DIR)/sim.log | grep -v '^\s*$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "RESET EDGES PASS" ]; then echo "reset-edges: PASS"; \
	  else echo "reset-edges: FAIL, exit $$code, last line: $$last ($(RESET_EDGES_DIR)/sim.log)"; exit 1; fi

# Run every run in four states in Poppy
sim-fourstate:
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; for run in $(SIM_RUNS); do \
	  poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1 --timescale 1ns/1ps \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/$$run.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- \|^poppy: ' $(SIM_DIR)/poppy/$$run.log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/poppy/$$run.log; then \
	    printf 'sim-fourstate: %-12s pass\n' $$run; \
	  else \
	    printf 'sim-fourstate: %-12s FAIL  (%s)\n' $$run $(SIM_DIR)/poppy/$$run.log; failed=1; \
	  fi; \
	done; exit $$failed

# Control outputs in four states, on a short bench of their own, on the RTL in FOURSTATE_RTL
FOURSTATE_DIR ?= build/checks/fourstate
FOURSTATE_RTL ?= rtl
FOURSTATE_SEED ?= 1
FOURSTATE_BENCH := tests/fourstate_tb.sv
FOURSTATE_MODELS := +define+FUNCTIONAL $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Run the bench on RTL lists: folder, lists; leaves the exit status and the last bench line in the folder
define fourstate_run
	@mkdir -p $(1)
	@echo "fourstate: simulating $(2) in four states, seed $(FOURSTATE_SEED)"
	@start=$$(date +%s); \
	  $(POPPY) sim $(FOURSTATE_MODELS) $(addprefix -f ,$(2)) $(FOURSTATE_BENCH) --top fourstate_tb \
	    --seed $(FOURSTATE_SEED) --threads 1 --timescale 1ns/1ps > $(1)/sim.log 2>&1; \
	  echo $$? > $(1)/status; \
	  grep '^fourstate:' $(1)/sim.log; \
	  grep -v '^- \|^poppy: ' $(1)/sim.log | grep -v '^\s*$$' | tail -n 1 > $(1)/last; \
	  echo "fourstate: exit $$(cat $(1)/status) after $$(( $$(date +%s) - start )) s, last line: $$(cat $(1)/last)"
endef

.PHONY: sim-control-outputs sim-control-outputs-refusal

sim-control-outputs:
	@mkdir -p $(FOURSTATE_DIR)
	@for list in evb_slice imola_evb; do \
	  sed 's@^rtl/@$(FOURSTATE_RTL)/@' $(FOURSTATE_RTL)/$$list.f > $(FOURSTATE_DIR)/$$list.f || exit 1; done
	$(call fourstate_run,$(FOURSTATE_DIR),$(FOURSTATE_DIR)/evb_slice.f $(FOURSTATE_DIR)/imola_evb.f)
	@if [ "$$(cat $(FOURSTATE_DIR)/status)" = 0 ] && [ "$$(cat $(FOURSTATE_DIR)/last)" = "FOURSTATE PASS" ]; then \
	  echo "fourstate: PASS, no control output unknown after the resets"; \
	else echo "fourstate: FAIL ($(FOURSTATE_DIR)/sim.log)"; exit 1; fi

# The bench must refuse a copy of the RTL whose link_valid flop has lost its reset
FOURSTATE_REFUSAL_DIR ?= build/checks/fourstate_refusal

sim-control-outputs-refusal:
	@rm -rf $(FOURSTATE_REFUSAL_DIR) && mkdir -p $(FOURSTATE_REFUSAL_DIR)
	@cp -r $(FOURSTATE_RTL) $(FOURSTATE_REFUSAL_DIR)/rtl
	@sed -i '/if (!link_rst_n) begin/{n;/^ *link_valid *<= *1.b0;/d}' $(FOURSTATE_REFUSAL_DIR)/rtl/evb_link_crossing.v
	@for list in evb_slice imola_evb; do \
	  sed -e 's@^rtl/@$(FOURSTATE_REFUSAL_DIR)/rtl/@' -e 's@^$(FOURSTATE_RTL)/@$(FOURSTATE_REFUSAL_DIR)/rtl/@' \
	    $(FOURSTATE_RTL)/$$list.f > $(FOURSTATE_REFUSAL_DIR)/$$list.f; done
	@if diff -q $(FOURSTATE_RTL)/evb_link_crossing.v $(FOURSTATE_REFUSAL_DIR)/rtl/evb_link_crossing.v > /dev/null; then \
	  echo "fourstate: FAIL, the reset of link_valid was not found to remove"; exit 1; fi
	@diff $(FOURSTATE_RTL)/evb_link_crossing.v $(FOURSTATE_REFUSAL_DIR)/rtl/evb_link_crossing.v | sed -n 's/^< */fourstate: removed /p'
	$(call fourstate_run,$(FOURSTATE_REFUSAL_DIR),$(FOURSTATE_REFUSAL_DIR)/evb_slice.f $(FOURSTATE_REFUSAL_DIR)/imola_evb.f)
	@if [ "$$(cat $(FOURSTATE_REFUSAL_DIR)/status)" != 0 ] && [ "$$(cat $(FOURSTATE_REFUSAL_DIR)/last)" = "FOURSTATE FAIL" ] \
	    && grep -q 'fourstate: .* link_valid x' $(FOURSTATE_REFUSAL_DIR)/sim.log; then \
	  echo "fourstate: PASS, the RTL without the link_valid reset was refused"; \
	else echo "fourstate: FAIL, the RTL without the link_valid reset was not refused as expected"; exit 1; fi

# The workload run in four states with every signal and memory dumped, for the power estimate
POWER_VCD := $(SIM_DIR)/workload/workload.vcd

$(POWER_VCD): $(SIM_SOURCES)
	@mkdir -p $(@D)
	@echo "sim: workload run, seed $(SIM_SEED), every signal dumped to $@"
	@$(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1 --build-threads $(THREADS) \
	    --timescale 1ns/1ps -vcd $@.new +vcd_arrays +test=workload +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	    > $(@D)/workload.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- \|^poppy: ' $(@D)/workload.log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(@D)/workload.log; then \
	    mv $@.new $@; echo "sim: workload pass, $$(du -m $@ | cut -f1) MB of VCD"; \
	  else echo "sim: workload FAIL, exit $$code, last line: $$last ($(@D)/workload.log)"; rm -f $@.new; exit 1; fi

# Flush sweep: the bench's flush_sweep run with the flush probe and its window check on the RTL, the same
# run on release 2.0's link crossing, where it must fail, and on the synthesized and routed netlists of
# both levels in Poppy, from X
SWEEP_LOG := $(SIM_DIR)/flush_sweep.seed$(SIM_SEED).log
SWEEP_REFUSAL_DIR ?= build/sim/sweep_refusal
SWEEP_REFUSAL_BINARY := $(SWEEP_REFUSAL_DIR)/verilator/Vtb
SWEEP_OLD_CROSSING := tests/cases/link_crossing_release_2_0.v
SWEEP_NETLIST_DIR ?= build/sim/sweep_netlist
SWEEP_BENCH := tb/evb_model.sv tb/tb_imola_evb.sv

.PHONY: sim-flush-sweep sim-flush-sweep-refusal sim-flush-sweep-synth sim-flush-sweep-final sim-flush-sweep-fourstate

sim-flush-sweep: $(SIM_BINARY)
	$(call sim_runs,$(SIM_BINARY),$(SIM_DIR),flush_sweep,$(SIM_SEED),sim-flush-sweep)
	@grep -h '^\[.*\] sweep: [0-9]* cases' $(SWEEP_LOG)
	@$(PYTHON) scripts/sweep_window.py $(SWEEP_LOG)

$(SWEEP_REFUSAL_DIR)/tb.f: tb/tb.f rtl/imola_evb.f tools/sim.mk
	@mkdir -p $(SWEEP_REFUSAL_DIR)
	@sed 's@^rtl/evb_link_crossing\.v$$@$(SWEEP_OLD_CROSSING)@' rtl/imola_evb.f > $(SWEEP_REFUSAL_DIR)/imola_evb.f
	@grep -q '^$(SWEEP_OLD_CROSSING)$$' $(SWEEP_REFUSAL_DIR)/imola_evb.f \
	    || { echo "sim-flush-sweep-refusal: rtl/evb_link_crossing.v not found in rtl/imola_evb.f"; exit 1; }
	@sed -e 's@^-f rtl/imola_evb\.f$$@-f $(SWEEP_REFUSAL_DIR)/imola_evb.f@' -e '/evb_flush_probe/d' tb/tb.f > $@

$(SWEEP_REFUSAL_BINARY): $(SWEEP_REFUSAL_DIR)/tb.f $(SWEEP_OLD_CROSSING) $(SIM_SOURCES)
	$(call verilator_build,$(SWEEP_REFUSAL_DIR),$(SWEEP_REFUSAL_DIR)/tb.f)

# The run must fail on release 2.0's link crossing; the first failing case is printed
sim-flush-sweep-refusal: $(SWEEP_REFUSAL_BINARY)
	@$(SWEEP_REFUSAL_BINARY) +test=flush_sweep +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	    > $(SWEEP_REFUSAL_DIR)/flush_sweep.log 2>&1; \
	  code=$$?; \
	  first=$$(awk '/sweep case:/{case=$$0} /BENCH FAIL/{print case; print; exit}' $(SWEEP_REFUSAL_DIR)/flush_sweep.log); \
	  if [ $$code -ne 0 ] || grep -q 'BENCH FAIL' $(SWEEP_REFUSAL_DIR)/flush_sweep.log; then \
	    echo "sim-flush-sweep-refusal: first failing case on release 2.0's link crossing:"; echo "$$first"; \
	    echo "sim-flush-sweep-refusal: PASS, the sweep refuses release 2.0's link crossing"; \
	  else echo "sim-flush-sweep-refusal: FAIL, the sweep passed on release 2.0's link crossing"; exit 1; fi

# The run on netlists: name, netlists of the slice and the top
define sweep_netlist
	@mkdir -p $(SWEEP_NETLIST_DIR)
	@for file in $(2) $(3); do test -f $$file || { echo "sim-flush-sweep-$(1): $$file is missing"; exit 1; }; done
	@echo "sim-flush-sweep-$(1): $(2) and $(3) in Poppy, from X"
	@start=$$(date +%s); \
	  $(POPPY) sim $(FOURSTATE_MODELS) $(2) $(3) $(SWEEP_BENCH) --top $(SIM_TOP) --seed $(SIM_SEED) \
	    --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
	    +test=flush_sweep +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SWEEP_NETLIST_DIR)/$(1).log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- \|^poppy: \|^flush probe: ' $(SWEEP_NETLIST_DIR)/$(1).log | grep -v '^\s*$$' | tail -n 1); \
	  grep -h '^\[.*\] sweep: [0-9]* cases' $(SWEEP_NETLIST_DIR)/$(1).log; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SWEEP_NETLIST_DIR)/$(1).log; then \
	    echo "sim-flush-sweep-$(1): PASS after $$(( $$(date +%s) - start )) s"; \
	  else echo "sim-flush-sweep-$(1): FAIL, exit $$code, last line: $$last ($(SWEEP_NETLIST_DIR)/$(1).log)"; exit 1; fi
endef

sim-flush-sweep-synth:
	$(call sweep_netlist,synth,build/evb_slice/synth/synth.v,build/imola_evb/synth/synth.v)

sim-flush-sweep-final:
	$(call sweep_netlist,final,build/evb_slice/final/final.v,build/imola_evb/final/final.v)

# The sweep on the RTL in Poppy, in four states with the probe and the window check, which CI runs because
# it builds in seconds where the Verilator build takes minutes
sim-flush-sweep-fourstate:
	@mkdir -p $(SWEEP_NETLIST_DIR)
	@start=$$(date +%s); \
	  $(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(THREADS) --build-threads $(THREADS) \
	    --timescale 1ns/1ps +test=flush_sweep +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SWEEP_NETLIST_DIR)/rtl.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- \|^poppy: \|^flush probe: ' $(SWEEP_NETLIST_DIR)/rtl.log | grep -v '^\s*$$' | tail -n 1); \
	  grep -h '^\[.*\] sweep: [0-9]* cases' $(SWEEP_NETLIST_DIR)/rtl.log; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SWEEP_NETLIST_DIR)/rtl.log; then \
	    echo "sim-flush-sweep-fourstate: PASS after $$(( $$(date +%s) - start )) s"; \
	  else echo "sim-flush-sweep-fourstate: FAIL, exit $$code, last line: $$last ($(SWEEP_NETLIST_DIR)/rtl.log)"; exit 1; fi
	@$(PYTHON) scripts/sweep_window.py $(SWEEP_NETLIST_DIR)/rtl.log > $(SWEEP_NETLIST_DIR)/window.txt \
	    || { cat $(SWEEP_NETLIST_DIR)/window.txt; exit 1; }
	@tail -n 1 $(SWEEP_NETLIST_DIR)/window.txt

# Long link stalls past two and three wraps of the latency's cycle count, a run outside the sign-off's
# twelve: in Verilator, and on the RTL in Poppy in four states, which CI runs
LATENCY_DIR := $(SIM_DIR)/latency_saturation

.PHONY: sim-latency-saturation sim-latency-saturation-fourstate

sim-latency-saturation: $(SIM_BINARY)
	$(call sim_runs,$(SIM_BINARY),$(SIM_DIR),latency_saturation,$(SIM_SEED),sim-latency-saturation)
	@grep -h 'LATENCY_MAX reads' $(SIM_DIR)/latency_saturation.seed$(SIM_SEED).log

sim-latency-saturation-fourstate:
	@mkdir -p $(LATENCY_DIR)
	@start=$$(date +%s); \
	  $(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(THREADS) --build-threads $(THREADS) \
	    --timescale 1ns/1ps +test=latency_saturation +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	    > $(LATENCY_DIR)/rtl.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- \|^poppy: \|^flush probe: ' $(LATENCY_DIR)/rtl.log | grep -v '^\s*$$' | tail -n 1); \
	  grep -h 'LATENCY_MAX reads' $(LATENCY_DIR)/rtl.log; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(LATENCY_DIR)/rtl.log; then \
	    echo "sim-latency-saturation-fourstate: PASS after $$(( $$(date +%s) - start )) s"; \
	  else echo "sim-latency-saturation-fourstate: FAIL, exit $$code, last line: $$last ($(LATENCY_DIR)/rtl.log)"; exit 1; fi
