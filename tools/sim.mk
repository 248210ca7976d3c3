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
