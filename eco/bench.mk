# =============================================================================
# bench.mk : testbench runs of ECO 1 on the patched RTL
# =============================================================================

ECO_DESIGN    := designs/plc_top_eco.json
ECO_TB_DIR    := $(ECO_BUILD)/tb
ECO_TB_DONE   := $(ECO_TB_DIR)/patched.stamp
ECO_BENCH_DIR := $(ECO_BUILD)/bench

eco_bench_key = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"] or {}; \
                  value = bench.get(sys.argv[2], ""); print(" ".join(value) if isinstance(value, list) else value)' \
                  $(ECO_DESIGN) $(1))

ECO_BENCH_TOP   := $(call eco_bench_key,top)
ECO_BENCH_FILES := $(call eco_bench_key,files)
ECO_RTL_FILES   := $(call json_files,$(ECO_DESIGN))
ECO_BENCH_RUNS  := $(shell python3 -c 'import json; bench = json.load(open("$(ECO_DESIGN)"))["bench"] or {}; \
                     print(" ".join(str(index) for index, _ in enumerate(bench.get("plusargs", []))))')
eco_plusargs     = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][int(sys.argv[2])])' \
                     $(ECO_DESIGN) $(1))

# -----------------------------------------------------------------------------
# Patched testbench
# -----------------------------------------------------------------------------

# The 1.0 testbench stays as it is, and the ECO's bench is a patched copy.
$(ECO_BUILD)/tb.stamp: FORCE
	$(call update_stamp,$@,$(sort $(shell find tb -type f)) eco/tb.patch,)

$(ECO_TB_DONE): $(ECO_BUILD)/tb.stamp
	@rm -rf $(ECO_TB_DIR)
	@cp -r tb $(ECO_TB_DIR)
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_TB_DIR) < eco/tb.patch > $(ECO_BUILD)/tb_patch.log \
	  || { cat $(ECO_BUILD)/tb_patch.log; rm -rf $(ECO_TB_DIR); exit 1; }
	@touch $@

eco-tb: $(ECO_TB_DONE)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Every run of the ECO's design file, in the simulator. The kit-cell models
# are those of the 1.0 bench, which the patch leaves alone.
$(ECO_BENCH_DIR)/run%.log: BENCH_TOP     = $(ECO_BENCH_TOP)
$(ECO_BENCH_DIR)/run%.log: BENCH_SOURCES = $(ECO_RTL_FILES) $(MACRO_MODELS) $(BENCH_MODELS) $(ECO_BENCH_FILES)

$(ECO_BENCH_DIR)/run%.log: $(ECO_RTL_DONE) $(ECO_TB_DONE) FORCE
	@mkdir -p $(dir $@)
	@echo "ECO bench run $*: $(call eco_plusargs,$*)"
	@$(call simulate,$*,$(call eco_plusargs,$*),$@)

# The same runs of release 1.0, on its own RTL and bench
ECO_FIGURE_RUNS := workload latency

$(ECO_BENCH_DIR)/release_1_0/%.log: FORCE
	@mkdir -p $(dir $@)
	@$(call simulate,$*,+test=$*,$@)

# The ECO must leave the throughput and latency figures as they were
$(ECO_BENCH_DIR)/figures.log: $(foreach run,$(ECO_BENCH_RUNS),$(ECO_BENCH_DIR)/run$(run).log) \
                              $(foreach name,$(ECO_FIGURE_RUNS),$(ECO_BENCH_DIR)/release_1_0/$(name).log)
	@rm -f $@ $@.new
	@for name in $(ECO_FIGURE_RUNS); do \
	   log=$$(grep -l "^run $$name," $(ECO_BENCH_DIR)/run*.log | head -1); \
	   [ -n "$$log" ] || { echo "no ECO run of $$name to compare with release 1.0"; exit 1; }; \
	   grep -h '^FIGURE' $(ECO_BENCH_DIR)/release_1_0/$$name.log > $(ECO_BENCH_DIR)/figures_1_0_$$name.txt; \
	   grep -h '^FIGURE' $$log > $(ECO_BENCH_DIR)/figures_eco_$$name.txt; \
	   [ -s $(ECO_BENCH_DIR)/figures_1_0_$$name.txt ] || { echo "release 1.0 run $$name printed no figure"; exit 1; }; \
	   diff $(ECO_BENCH_DIR)/figures_1_0_$$name.txt $(ECO_BENCH_DIR)/figures_eco_$$name.txt \
	     || { echo "the ECO changes the figures of $$name"; exit 1; }; \
	   sed "s/^/$$name: /" $(ECO_BENCH_DIR)/figures_eco_$$name.txt >> $@.new; \
	 done
	@mv $@.new $@
	@cat $@

test-eco: $(ECO_BENCH_DIR)/figures.log
	@[ -n "$(ECO_BENCH_RUNS)" ] || { echo "$(ECO_DESIGN) names no bench runs: the ECO testbench cannot run"; exit 1; }
	@echo "$(words $(ECO_BENCH_RUNS)) ECO bench runs passed, figures equal to release 1.0"

.PHONY: eco-tb test-eco
