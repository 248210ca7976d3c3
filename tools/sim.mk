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

.PHONY: sim sim-build sim-fourstate

# Build the bench in Verilator
$(SIM_BINARY): $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	@echo "sim: building $(SIM_TOP) in Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(SIM_TOP) -f $(SIM_FILES) -Mdir $(SIM_DIR)/verilator -o Vtb -j $(SIM_JOBS) \
	  > $(SIM_DIR)/verilator-build.log 2>&1 || { tail -n 40 $(SIM_DIR)/verilator-build.log; exit 1; }

sim-build: $(SIM_BINARY)

# Run every run; a run passes when its last bench line is BENCH PASS
sim: $(SIM_BINARY)
	@failed=0; for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$run.log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(SIM_DIR)/$$run.log; then \
	    printf 'sim: %-12s pass  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'sim: %-12s FAIL  %6.2f s  (%s)\n' $$run $$seconds $(SIM_DIR)/$$run.log; failed=1; \
	  fi; \
	done; exit $$failed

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

# Control outputs in four states, on a short bench of their own
FOURSTATE_DIR ?= build/checks/fourstate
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
	$(call fourstate_run,$(FOURSTATE_DIR),rtl/evb_slice.f rtl/imola_evb.f)
	@if [ "$$(cat $(FOURSTATE_DIR)/status)" = 0 ] && [ "$$(cat $(FOURSTATE_DIR)/last)" = "FOURSTATE PASS" ]; then \
	  echo "fourstate: PASS, no control output unknown after the resets"; \
	else echo "fourstate: FAIL ($(FOURSTATE_DIR)/sim.log)"; exit 1; fi

# The bench must refuse a copy of the RTL whose link_valid flop has lost its reset
FOURSTATE_REFUSAL_DIR ?= build/checks/fourstate_refusal

sim-control-outputs-refusal:
	@rm -rf $(FOURSTATE_REFUSAL_DIR) && mkdir -p $(FOURSTATE_REFUSAL_DIR)
	@cp -r rtl $(FOURSTATE_REFUSAL_DIR)/rtl
	@sed -i '/if (!link_rst_n) begin/{n;/^ *link_valid *<= *1.b0;/d}' $(FOURSTATE_REFUSAL_DIR)/rtl/evb_link_crossing.v
	@for list in evb_slice imola_evb; do \
	  sed 's@^rtl/@$(FOURSTATE_REFUSAL_DIR)/rtl/@' rtl/$$list.f > $(FOURSTATE_REFUSAL_DIR)/$$list.f; done
	@if diff -q rtl/evb_link_crossing.v $(FOURSTATE_REFUSAL_DIR)/rtl/evb_link_crossing.v > /dev/null; then \
	  echo "fourstate: FAIL, the reset of link_valid was not found to remove"; exit 1; fi
	@diff rtl/evb_link_crossing.v $(FOURSTATE_REFUSAL_DIR)/rtl/evb_link_crossing.v | sed -n 's/^< */fourstate: removed /p'
	$(call fourstate_run,$(FOURSTATE_REFUSAL_DIR),$(FOURSTATE_REFUSAL_DIR)/evb_slice.f $(FOURSTATE_REFUSAL_DIR)/imola_evb.f)
	@if [ "$$(cat $(FOURSTATE_REFUSAL_DIR)/status)" != 0 ] && [ "$$(cat $(FOURSTATE_REFUSAL_DIR)/last)" = "FOURSTATE FAIL" ] \
	    && grep -q 'fourstate: .* link_valid x' $(FOURSTATE_REFUSAL_DIR)/sim.log; then \
	  echo "fourstate: PASS, the RTL without the link_valid reset was refused"; \
	else echo "fourstate: FAIL, the RTL without the link_valid reset was not refused as expected"; exit 1; fi
