# =============================================================================
# bench.mk : testbench runs and mutants of ECO 2
# =============================================================================

ECO2_DESIGN     := designs/plc_top_eco2.json
ECO2_TB_DIR     := $(ECO2_BUILD)/tb
ECO2_TB_DONE    := $(ECO2_TB_DIR)/patched.stamp
ECO2_BENCH_DIR  := $(ECO2_BUILD)/bench
ECO2_MUTANT_DIR := $(ECO2_BUILD)/mutants

eco2_bench_key = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"] or {}; \
                   value = bench.get(sys.argv[2], ""); print(" ".join(value) if isinstance(value, list) else value)' \
                   $(ECO2_DESIGN) $(1))

ECO2_BENCH_TOP   := $(call eco2_bench_key,top)
ECO2_BENCH_FILES := $(call eco2_bench_key,files)
ECO2_RTL_FILES   := $(call json_files,$(ECO2_DESIGN))
ECO2_BENCH_RUNS  := $(shell python3 -c 'import json; bench = json.load(open("$(ECO2_DESIGN)"))["bench"] or {}; \
                      print(" ".join(str(index) for index, _ in enumerate(bench.get("plusargs", []))))')
eco2_plusargs     = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][int(sys.argv[2])])' \
                      $(ECO2_DESIGN) $(1))
eco2_run_name     = $(patsubst +test=%,%,$(call eco2_plusargs,$(1)))

# -----------------------------------------------------------------------------
# Patched testbench
# -----------------------------------------------------------------------------

# The revision 3 bench is a second patch on the revision 2 bench.
$(ECO2_BUILD)/tb.stamp: FORCE
	$(call update_stamp,$@,$(sort $(shell find tb -type f)) eco/tb.patch eco2/tb.patch,)

$(ECO2_TB_DONE): $(ECO2_BUILD)/tb.stamp $(ECO_TB_DONE)
	@rm -rf $(ECO2_TB_DIR)
	@cp -r $(ECO_TB_DIR) $(ECO2_TB_DIR)
	@rm -f $(ECO2_TB_DIR)/patched.stamp
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_TB_DIR) < eco2/tb.patch > $(ECO2_BUILD)/tb_patch.log \
	  || { cat $(ECO2_BUILD)/tb_patch.log; rm -rf $(ECO2_TB_DIR); exit 1; }
	@touch $@

eco2-tb: $(ECO2_TB_DONE)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Every run of the design file, in the simulator, on the revision 3 RTL
$(ECO2_BENCH_DIR)/run%.log: BENCH_TOP     = $(ECO2_BENCH_TOP)
$(ECO2_BENCH_DIR)/run%.log: BENCH_SOURCES = $(ECO2_RTL_FILES) $(MACRO_MODELS) $(BENCH_MODELS) $(ECO2_BENCH_FILES)

$(ECO2_BENCH_DIR)/run%.log: $(ECO2_RTL_DONE) $(ECO2_TB_DONE) FORCE
	@mkdir -p $(dir $@)
	@echo "ECO 2 bench run $*: $(call eco2_plusargs,$*)"
	@$(call simulate,$*,$(call eco2_plusargs,$*),$@)

# The same runs of release 1.0, on its own RTL and bench
ECO2_FIGURE_RUNS := workload latency

$(ECO2_BENCH_DIR)/release_1_0/%.log: FORCE
	@mkdir -p $(dir $@)
	@$(call simulate,$*,+test=$*,$@)

# Revision 3 must leave the throughput and latency figures as they were
$(ECO2_BENCH_DIR)/figures.log: $(foreach run,$(ECO2_BENCH_RUNS),$(ECO2_BENCH_DIR)/run$(run).log) \
                               $(foreach name,$(ECO2_FIGURE_RUNS),$(ECO2_BENCH_DIR)/release_1_0/$(name).log)
	@rm -f $@ $@.new
	@for name in $(ECO2_FIGURE_RUNS); do \
	   log=$$(grep -l "^run $$name," $(ECO2_BENCH_DIR)/run*.log | head -1); \
	   [ -n "$$log" ] || { echo "no ECO 2 run of $$name to compare with release 1.0"; exit 1; }; \
	   grep -h '^FIGURE' $(ECO2_BENCH_DIR)/release_1_0/$$name.log > $(ECO2_BENCH_DIR)/figures_1_0_$$name.txt; \
	   grep -h '^FIGURE' $$log > $(ECO2_BENCH_DIR)/figures_eco2_$$name.txt; \
	   [ -s $(ECO2_BENCH_DIR)/figures_1_0_$$name.txt ] || { echo "release 1.0 run $$name printed no figure"; exit 1; }; \
	   diff $(ECO2_BENCH_DIR)/figures_1_0_$$name.txt $(ECO2_BENCH_DIR)/figures_eco2_$$name.txt \
	     || { echo "revision 3 changes the figures of $$name"; exit 1; }; \
	   sed "s/^/$$name: /" $(ECO2_BENCH_DIR)/figures_eco2_$$name.txt >> $@.new; \
	 done
	@mv $@.new $@
	@cat $@

test-eco2: $(ECO2_BENCH_DIR)/figures.log
	@[ -n "$(ECO2_BENCH_RUNS)" ] || { echo "$(ECO2_DESIGN) names no bench runs: the ECO 2 testbench cannot run"; exit 1; }
	@grep -h '^STATUS.STALLED' $(foreach run,$(ECO2_BENCH_RUNS),$(ECO2_BENCH_DIR)/run$(run).log)
	@echo "$(words $(ECO2_BENCH_RUNS)) ECO 2 bench runs passed, figures equal to release 1.0"

# -----------------------------------------------------------------------------
# Revision 3 bench on the revision 2 RTL
# -----------------------------------------------------------------------------

# Every run goes on after a failure. The target passes only when some run
# fails and every failed run ended in the bench's own BENCH FAIL, so that a
# bench that does not build or crashes cannot pass for a caught revision. It
# lists the messages of the failed checks.
ECO2_REV2_DIR := $(ECO2_BENCH_DIR)/rev2

eco2-bench-rev2: BENCH_TOP     = $(ECO2_BENCH_TOP)
eco2-bench-rev2: BENCH_SOURCES = $(ECO_RTL_FILES) $(MACRO_MODELS) $(BENCH_MODELS) $(ECO2_BENCH_FILES)

eco2-bench-rev2: $(ECO_RTL_DONE) $(ECO2_TB_DONE) FORCE
	@rm -rf $(ECO2_REV2_DIR)
	@mkdir -p $(ECO2_REV2_DIR)
	@failed=""; \
	 $(foreach run,$(ECO2_BENCH_RUNS), \
	   if ( $(call simulate,$(run),$(call eco2_plusargs,$(run)),$(ECO2_REV2_DIR)/run$(run).log) ) > /dev/null 2>&1; then \
	     echo "revision 2 RTL, run $(call eco2_run_name,$(run)): BENCH PASS"; \
	   else \
	     echo "revision 2 RTL, run $(call eco2_run_name,$(run)): failed"; \
	     failed="$$failed $(run)"; \
	   fi;) \
	 [ -n "$$failed" ] || { echo "the revision 3 bench passes on the revision 2 RTL"; exit 1; }; \
	 for run in $$failed; do \
	   grep -q '^BENCH FAIL' $(ECO2_REV2_DIR)/run$$run.log \
	     || { tail -5 $(ECO2_REV2_DIR)/run$$run.log; echo "run $$run ended without a verdict of the bench"; exit 1; }; \
	 done; \
	 for run in $$failed; do \
	   echo "run $$run ($$(sed -n 's/^run \(.*\), clock period.*/\1/p' $(ECO2_REV2_DIR)/run$$run.log)), $$(grep -c '^ERROR' $(ECO2_REV2_DIR)/run$$run.log) failed checks, the first three:"; \
	   grep -h -m 3 '^ERROR' $(ECO2_REV2_DIR)/run$$run.log | sed 's/^ERROR: [^ ]* \([0-9.]* ns\)/  \1/'; \
	 done

# -----------------------------------------------------------------------------
# Mutants of the revision 3 change
# -----------------------------------------------------------------------------

# Each patch goes on a fresh copy of the revision 3 RTL, and every run of
# the design file is made on it in the simulator, one after the other. A
# mutant is caught when some run fails. The copy without a patch must pass
# every run, so that a fault of the setup cannot pass for a caught mutant.
# A patch that does not apply stops the target.
ECO2_MUTANTS ?= $(sort $(wildcard eco2/mutants/*.patch))

eco2_mutant_name = $(basename $(notdir $(1)))

# $(call eco2_mutant_rules,NAME,PATCH)
define eco2_mutant_rules
$(ECO2_MUTANT_DIR)/$(1)/caught.txt: BENCH_TOP     = $$(ECO2_BENCH_TOP)
$(ECO2_MUTANT_DIR)/$(1)/caught.txt: BENCH_SOURCES = \
    $$(patsubst $$(ECO2_RTL_DIR)/%,$(ECO2_MUTANT_DIR)/$(1)/rtl/%,$$(ECO2_RTL_FILES)) \
    $$(MACRO_MODELS) $$(BENCH_MODELS) $$(ECO2_BENCH_FILES)

$(ECO2_MUTANT_DIR)/$(1)/caught.txt: $(2) $(ECO2_RTL_DONE) $(ECO2_TB_DONE) FORCE
	@rm -rf $$(dir $$@)
	@mkdir -p $$(dir $$@)
	@cp -r $(ECO2_RTL_DIR) $$(dir $$@)rtl
	$(if $(2),@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$(dir $$@)rtl < $(2) > $$(dir $$@)patch.log \
	  || { cat $$(dir $$@)patch.log; echo "mutant $(2) does not apply"; exit 1; })
	@echo "mutant $(1): $(words $(ECO2_BENCH_RUNS)) runs"
	@caught=""; \
	 $$(foreach run,$$(ECO2_BENCH_RUNS), \
	   ( $$(call simulate,$$(run),$$(call eco2_plusargs,$$(run)),$$(dir $$@)run$$(run).log) ) > /dev/null 2>&1 \
	     || caught="$$$$caught $$(call eco2_run_name,$$(run))";) \
	 echo "$$$$caught" > $$@
endef

$(eval $(call eco2_mutant_rules,unchanged,))
$(foreach mutant,$(ECO2_MUTANTS),$(eval $(call eco2_mutant_rules,$(call eco2_mutant_name,$(mutant)),$(mutant))))

eco2-mutants: $(ECO2_MUTANT_DIR)/unchanged/caught.txt \
              $(foreach mutant,$(ECO2_MUTANTS),$(ECO2_MUTANT_DIR)/$(call eco2_mutant_name,$(mutant))/caught.txt)
	@[ -n "$(ECO2_MUTANTS)" ] || { echo "no mutant patch in eco2/mutants/"; exit 1; }
	@[ -z "$$(echo $$(cat $(ECO2_MUTANT_DIR)/unchanged/caught.txt))" ] \
	  || { echo "runs fail on the unchanged RTL:$$(cat $(ECO2_MUTANT_DIR)/unchanged/caught.txt)"; exit 1; }
	@printf '%-28s %s\n' "Mutant" "Caught by runs"
	@status=0; \
	 for mutant in $(foreach mutant,$(ECO2_MUTANTS),$(call eco2_mutant_name,$(mutant))); do \
	   runs=$$(cat $(ECO2_MUTANT_DIR)/$$mutant/caught.txt); \
	   if [ -n "$$(echo $$runs)" ]; then \
	     printf '%-28s %s\n' $$mutant "$$(echo $$runs)"; \
	   else \
	     printf '%-28s %s\n' $$mutant "SURVIVED"; status=1; \
	   fi; \
	 done; \
	 [ $$status = 0 ] && echo "$(words $(ECO2_MUTANTS)) mutants, every one caught" \
	   || { echo "a mutant survived: its change needs a better test"; exit 1; }

.PHONY: eco2-tb test-eco2 eco2-bench-rev2 eco2-mutants
