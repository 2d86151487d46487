# ============================================================================
# bench.mk : top-level testbench runs in Verilator and the simulator
# ============================================================================

# make -f tests/bench.mk [verilator | simulator] [RUNS="smoke frames"]

include tools/tools.mk

BUILD           ?= build
BENCH_DIR       := $(BUILD)/tb
BENCH_TOP       := plc_tb
BENCH_SOURCES   := $(shell cat tb/files.f)
BENCH_PERIOD_NS := 0.69
THREADS         ?= 4
RUNS            ?= smoke workload latency gaps chunks overflow frames random reset_core reset_axil registers

VERILATOR_BIN   := $(BENCH_DIR)/verilator/plc_tb

.PHONY: bench verilator simulator FORCE

bench: verilator simulator

# ----------------------------------------------------------------------------
# Verilator, built as sign-off builds it
# ----------------------------------------------------------------------------

$(VERILATOR_BIN): tb/files.f $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "Verilator build: $(BENCH_DIR)/verilator/build.log"
	@verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -f tb/files.f \
	    -Mdir $(BENCH_DIR)/verilator/obj -o ../plc_tb > $(BENCH_DIR)/verilator/build.log 2>&1 \
	 || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

verilator: $(foreach run,$(RUNS),$(BENCH_DIR)/verilator/$(run).log)
	@echo "$(words $(RUNS)) Verilator runs passed"

# Verilator ends with its own report lines, which start with a dash
$(BENCH_DIR)/verilator/%.log: $(VERILATOR_BIN) FORCE
	@start=$$(date +%s.%N); \
	 $(VERILATOR_BIN) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1; \
	 status=$$?; \
	 seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	 last=$$(grep -v '^- \|^\s*$$' $@ | tail -1); \
	 if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $@; then \
	   printf 'verilator %-11s BENCH PASS in %.2f s\n' $* $$seconds; \
	 else \
	   tail -20 $@; echo "verilator run $* failed: $@"; exit 1; \
	 fi

# ----------------------------------------------------------------------------
# The simulator, in four states
# ----------------------------------------------------------------------------

simulator: $(foreach run,$(RUNS),$(BENCH_DIR)/simulator/$(run).log)
	@echo "$(words $(RUNS)) simulator runs passed"

$(BENCH_DIR)/simulator/%.log: FORCE
	@mkdir -p $(BENCH_DIR)/simulator
	@start=$$(date +%s.%N); \
	 $(call simulate,$*,+test=$*,$@); \
	 printf 'simulator %-11s BENCH PASS in %.2f s\n' $* $$(echo "$$(date +%s.%N) - $$start" | bc)

FORCE:
