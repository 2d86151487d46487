# ============================================================================
# bench.mk : top-level testbench runs in Verilator and the simulator
# ============================================================================

# make -f tests/bench.mk [verilator | simulator | checks] [RUNS="smoke frames"]

include tools/tools.mk

BUILD           ?= build
BENCH_DIR       := $(BUILD)/tb
BENCH_TOP       := plc_tb
BENCH_SOURCES   := $(shell cat tb/files.f)
BENCH_PERIOD_NS := 0.69
THREADS         ?= 4
RUNS            ?= smoke workload latency gaps chunks overflow frames random reset_core reset_axil registers

VERILATOR_BIN   := $(BENCH_DIR)/verilator/plc_tb

.PHONY: bench verilator simulator checks FORCE

bench: verilator simulator checks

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

# ----------------------------------------------------------------------------
# Checks of the bench itself, in the simulator
# ----------------------------------------------------------------------------

# The latency run inside a wrapper that watches every lane's input register,
# which sign-off's bench may not reach. It must agree with the bench.
PROBE_SOURCES := $(BENCH_SOURCES) tb/plc_tb_probe.sv

$(BENCH_DIR)/checks/probe.log: BENCH_TOP := plc_tb_probe
$(BENCH_DIR)/checks/probe.log: BENCH_SOURCES := $(PROBE_SOURCES)
$(BENCH_DIR)/checks/probe.log: FORCE
	@mkdir -p $(BENCH_DIR)/checks
	@$(call simulate,probe,+test=latency,$@)
	@grep -h '^probe: farthest' $@

# The lane alone, through its own ports, which sign-off can take as an extra
# bench of the lane level
$(BENCH_DIR)/checks/lane.log: BENCH_TOP := plc_lane_tb
$(BENCH_DIR)/checks/lane.log: BENCH_SOURCES := $(BENCH_SOURCES) tb/plc_lane_tb.sv
$(BENCH_DIR)/checks/lane.log: FORCE
	@mkdir -p $(BENCH_DIR)/checks
	@$(call simulate,lane,+test=status,$@)
	@grep -h 'frame checked' $@

# Planted faults, each of which must fail its run with its own message
PLANTS := shared_code_bit probe_skew

PLANT_ARGS_shared_code_bit    := +test=smoke +plant=shared_code_bit
PLANT_MESSAGE_shared_code_bit := does not decode to the records sent
PLANT_ARGS_probe_skew         := +test=latency +probe_skew=1
PLANT_MESSAGE_probe_skew      := but the bench derived

$(BENCH_DIR)/checks/plant_probe_skew.log: BENCH_TOP := plc_tb_probe
$(BENCH_DIR)/checks/plant_probe_skew.log: BENCH_SOURCES := $(PROBE_SOURCES)

# The shared code fault leaves the expected words equal to the written
# ones, so the word compare must not be what fails.
$(BENCH_DIR)/checks/plant_%.log: FORCE
	@mkdir -p $(BENCH_DIR)/checks
	@if ( $(call simulate,$*,$(PLANT_ARGS_$*),$@) ) > /dev/null 2>&1; then \
	   echo "planted fault $* passed the bench: $@"; exit 1; \
	 fi
	@grep -q '$(PLANT_MESSAGE_$*)' $@ \
	 || { tail -20 $@; echo "planted fault $* failed without '$(PLANT_MESSAGE_$*)': $@"; exit 1; }
	@! grep -q ' is [0-9a-fx]*, expected ' $@ \
	 || { grep -m 3 ' is [0-9a-fx]*, expected ' $@; echo "planted fault $* failed the word compare: $@"; exit 1; }
	@echo "planted fault $* caught: $$(grep -m 1 '$(PLANT_MESSAGE_$*)' $@ | cut -c1-160)"

checks: $(BENCH_DIR)/checks/probe.log $(BENCH_DIR)/checks/lane.log \
        $(foreach plant,$(PLANTS),$(BENCH_DIR)/checks/plant_$(plant).log)
	@echo "bench checks passed: probe, lane alone and $(words $(PLANTS)) planted faults"

FORCE:
