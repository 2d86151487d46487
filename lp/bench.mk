# =============================================================================
# bench.mk : bench runs, mutants and equivalence of release 1.4
# =============================================================================

LP_DESIGN     := designs/plc_top_lp.json
LP_BENCH_DIR  := $(LP_BUILD)/bench
LP_REV3_DIR   := $(LP_BENCH_DIR)/rev3
LP_MUTANT_DIR := $(LP_BUILD)/mutants

lp_bench_key = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"] or {}; \
                 value = bench.get(sys.argv[2], ""); print(" ".join(value) if isinstance(value, list) else value)' \
                 $(LP_DESIGN) $(1))

LP_BENCH_TOP   := $(call lp_bench_key,top)
LP_BENCH_FILES := $(call lp_bench_key,files)
LP_RTL_FILES   := $(call json_files,$(LP_DESIGN))
LP_BENCH_RUNS  := $(shell python3 -c 'import json; bench = json.load(open("$(LP_DESIGN)"))["bench"] or {}; \
                    print(" ".join(str(index) for index, _ in enumerate(bench.get("plusargs", []))))')
lp_plusargs     = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][int(sys.argv[2])])' \
                    $(LP_DESIGN) $(1))

# Every file that the design names must be in the patched copy, so that a
# file the patch failed to add stops the run instead of being left out.
define lp_require_files
	@for file in $(1); do \
	   [ -f $$file ] || { echo "$$file is named by $(LP_DESIGN) and missing"; exit 1; }; \
	 done
endef

# -----------------------------------------------------------------------------
# Kit-cell models
# -----------------------------------------------------------------------------

# The register-file gates are kit clock gates that the bench's own cell
# models lack. Every kit clock gate has the function of ICGx1 and differs
# only in drive, so each missing one is simulated with the bench's ICGx1
# model under its own name.
LP_GATE_MODELS := $(LP_BENCH_DIR)/models/gate_models.v

$(LP_GATE_MODELS): $(LP_RTL_DONE) tb/models/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(dir $@)
	$(call lp_require_files,$(LP_RTL_FILES))
	@cells=$$(grep -h -o -w 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $(LP_RTL_FILES) | sort -u); \
	 for cell in $$cells; do \
	   [ -f tb/models/$$cell.v ] || sed "s/ICGx1_ASAP7_75t_R/$$cell/g" tb/models/ICGx1_ASAP7_75t_R.v; \
	 done > $@.new; \
	 echo "clock-gate models taken from ICGx1: $$(sed -n 's/^module \([^ ]*\).*/\1/p' $@.new)"
	@mv $@.new $@

# -----------------------------------------------------------------------------
# Runs on the patched RTL and on revision 3
# -----------------------------------------------------------------------------

LP_MODELS  = $(MACRO_MODELS) $(BENCH_MODELS) $(LP_GATE_MODELS)

$(LP_BENCH_DIR)/run%.log: BENCH_TOP     = $(LP_BENCH_TOP)
$(LP_BENCH_DIR)/run%.log: BENCH_SOURCES = $(LP_RTL_FILES) $(LP_MODELS) $(LP_BENCH_FILES)

$(LP_BENCH_DIR)/run%.log: $(LP_RTL_DONE) $(LP_GATE_MODELS) $(ECO2_TB_DONE) FORCE
	@mkdir -p $(dir $@)
	$(call lp_require_files,$(LP_BENCH_FILES))
	@echo "release 1.4 bench run $*: $(call lp_plusargs,$*)"
	@$(call simulate,$*,$(call lp_plusargs,$*),$@)

# The same bench on the revision 3 RTL, in a folder of its own
$(LP_REV3_DIR)/run%.log: BENCH_TOP     = $(LP_BENCH_TOP)
$(LP_REV3_DIR)/run%.log: BENCH_SOURCES = $(ECO2_RTL_FILES) $(MACRO_MODELS) $(BENCH_MODELS) $(LP_BENCH_FILES)

$(LP_REV3_DIR)/run%.log: $(ECO2_RTL_DONE) $(ECO2_TB_DONE) FORCE
	@mkdir -p $(dir $@)
	@echo "revision 3 bench run $*: $(call lp_plusargs,$*)"
	@$(call simulate,$*,$(call lp_plusargs,$*),$@)

# -----------------------------------------------------------------------------
# Comparison with revision 3
# -----------------------------------------------------------------------------

# The clock gates change no port, so each run must print exactly what it
# prints on revision 3, cycle numbers included. The simulator's own messages
# name the RTL folder and are left out of the comparison.
LP_FIGURES := workload:records_per_kcycle workload:words_per_kcycle latency:farthest_lane_latency

$(LP_BENCH_DIR)/compare.log: $(foreach run,$(LP_BENCH_RUNS),$(LP_BENCH_DIR)/run$(run).log $(LP_REV3_DIR)/run$(run).log)
	@rm -f $@ $@.new
	@status=0; \
	 for run in $(LP_BENCH_RUNS); do \
	   for side in $(LP_BENCH_DIR) $(LP_REV3_DIR); do \
	     grep -v -E '^[^ ]+\.s?v:[0-9]+:' $$side/run$$run.log > $$side/run$$run.bench; \
	   done; \
	   name=$$(sed -n 's/^run \(.*\), clock period.*/\1/p' $(LP_BENCH_DIR)/run$$run.log); \
	   if diff $(LP_REV3_DIR)/run$$run.bench $(LP_BENCH_DIR)/run$$run.bench > $(LP_BENCH_DIR)/run$$run.diff; then \
	     echo "run $$run ($$name): $$(wc -l < $(LP_BENCH_DIR)/run$$run.bench) bench lines equal to revision 3" >> $@.new; \
	   else \
	     head -20 $(LP_BENCH_DIR)/run$$run.diff; \
	     echo "run $$run ($$name): bench lines differ from revision 3" | tee -a $@.new; status=1; \
	   fi; \
	 done; \
	 for figure in $(LP_FIGURES); do \
	   name=$${figure%%:*}; key=$${figure#*:}; \
	   log=$$(grep -l "^run $$name," $(foreach run,$(LP_BENCH_RUNS),$(LP_BENCH_DIR)/run$(run).log) | head -1); \
	   [ -n "$$log" ] || { echo "no release 1.4 run of $$name"; exit 1; }; \
	   before=$$(sed -n "s/^FIGURE $$key //p" $(LP_REV3_DIR)/$$(basename $$log)); \
	   after=$$(sed -n "s/^FIGURE $$key //p" $$log); \
	   [ -n "$$before" ] && [ -n "$$after" ] || { echo "run $$name printed no FIGURE $$key"; exit 1; }; \
	   if [ "$$before" = "$$after" ]; then \
	     printf '%-26s revision 3 %-8s release 1.4 %-8s equal\n' $$key $$before $$after >> $@.new; \
	   else \
	     printf '%-26s revision 3 %-8s release 1.4 %-8s DIFFERENT\n' $$key $$before $$after | tee -a $@.new; status=1; \
	   fi; \
	 done; \
	 [ $$status = 0 ] || { echo "release 1.4 changes what the bench sees"; exit 1; }
	@mv $@.new $@
	@cat $@

test-lp: $(LP_BENCH_DIR)/compare.log
	@[ -n "$(LP_BENCH_RUNS)" ] || { echo "$(LP_DESIGN) names no bench runs"; exit 1; }
	@echo "$(words $(LP_BENCH_RUNS)) release 1.4 bench runs passed, equal to revision 3"

.PHONY: test-lp

# -----------------------------------------------------------------------------
# Mutants of the clock gates
# -----------------------------------------------------------------------------

# Each patch goes on its own copy of the patched RTL. The short set runs
# first: smoke reads and writes both banks with every code kind, workload
# keeps the pipeline and the word queue busy on every cycle, and random
# stalls the pipeline and the queue with random write-port readiness. A
# mutant that survives it gets every other run as well. A run kills the
# mutant only when it failed after the bench started, so a copy that does
# not build stops the target instead. Patches in lp/mutants/ must be
# killed, those in lp/survivors/ must survive, and the copy without a
# patch must pass every run.
LP_MUTANTS   ?= $(sort $(wildcard lp/mutants/*.patch))
LP_SURVIVORS ?= $(sort $(wildcard lp/survivors/*.patch))
LP_SHORT_SET := smoke workload random

lp_run_index  = $(shell python3 -c 'import json, sys; plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
                  print(plusargs.index("+test=" + sys.argv[2]))' $(LP_DESIGN) $(1))
LP_SHORT_RUNS := $(foreach name,$(LP_SHORT_SET),$(call lp_run_index,$(name)))
LP_OTHER_RUNS := $(filter-out $(LP_SHORT_RUNS),$(LP_BENCH_RUNS))

lp_mutant_name = $(basename $(notdir $(1)))

# Runs a list of runs on a mutant's copy and adds the names of those that
# killed it to its result: $(call lp_mutant_runs,FOLDER,RUNS)
define lp_mutant_runs
	$(foreach run,$(2), \
	  if ( $(call simulate,$(run),$(call lp_plusargs,$(run)),$(1)/run$(run).log) ) > /dev/null 2>&1; then :; \
	  elif grep -q '^run .*, clock period' $(1)/run$(run).log; then \
	    echo "$(patsubst +test=%,%,$(call lp_plusargs,$(run)))" >> $(1)/killed.new; \
	  else \
	    tail -5 $(1)/run$(run).log; echo "run $(run) did not start on $(1)"; exit 1; \
	  fi;)
endef

# $(call lp_mutant_rules,NAME,PATCH)
define lp_mutant_rules
$(LP_MUTANT_DIR)/$(1)/killed.txt: BENCH_TOP     = $$(LP_BENCH_TOP)
$(LP_MUTANT_DIR)/$(1)/killed.txt: BENCH_SOURCES = \
    $$(patsubst $$(LP_RTL_DIR)/%,$(LP_MUTANT_DIR)/$(1)/rtl/%,$$(LP_RTL_FILES)) \
    $$(LP_MODELS) $$(LP_BENCH_FILES)

$(LP_MUTANT_DIR)/$(1)/killed.txt: $(2) $(LP_RTL_DONE) $(LP_GATE_MODELS) $(ECO2_TB_DONE) FORCE
	@rm -rf $$(dir $$@)
	@mkdir -p $$(dir $$@)
	@cp -r $(LP_RTL_DIR) $$(dir $$@)rtl
	$(if $(2),@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$(dir $$@)rtl < $(2) > $$(dir $$@)patch.log \
	  || { cat $$(dir $$@)patch.log; echo "mutant $(2) does not apply"; exit 1; })
	@touch $$(dir $$@)killed.new
	@$$(call lp_mutant_runs,$$(dir $$@),$$(LP_SHORT_RUNS))
	@[ -s $$(dir $$@)killed.new ] || { $$(call lp_mutant_runs,$$(dir $$@),$$(LP_OTHER_RUNS)) }
	@mv $$(dir $$@)killed.new $$@
	@echo "mutant $(1): killed by [$$$$(echo $$$$(cat $$@))]"
endef

$(eval $(call lp_mutant_rules,unchanged,))
$(foreach mutant,$(LP_MUTANTS) $(LP_SURVIVORS),$(eval $(call lp_mutant_rules,$(call lp_mutant_name,$(mutant)),$(mutant))))

lp-mutants: $(foreach mutant,unchanged $(LP_MUTANTS) $(LP_SURVIVORS),$(LP_MUTANT_DIR)/$(call lp_mutant_name,$(mutant))/killed.txt)
	@[ -n "$(LP_MUTANTS)" ] || { echo "no mutant patch in lp/mutants/"; exit 1; }
	@[ ! -s $(LP_MUTANT_DIR)/unchanged/killed.txt ] \
	  || { echo "runs fail on the patched RTL without a mutant: $$(echo $$(cat $(LP_MUTANT_DIR)/unchanged/killed.txt))"; exit 1; }
	@printf '%-30s %-10s %s\n' "Mutant" "Expected" "Killed by runs"
	@missed=0; unexpected=0; \
	 for patch in $(LP_MUTANTS) $(LP_SURVIVORS); do \
	   name=$$(basename $$patch .patch); runs=$$(echo $$(cat $(LP_MUTANT_DIR)/$$name/killed.txt)); \
	   case " $(LP_SURVIVORS) " in *" $$patch "*) expected=survive;; *) expected=kill;; esac; \
	   printf '%-30s %-10s %s\n' $$name $$expected "$${runs:-SURVIVED}"; \
	   [ $$expected = survive ] || [ -n "$$runs" ] || missed=1; \
	   [ $$expected = kill ] || [ -z "$$runs" ] || unexpected=1; \
	 done; \
	 [ $$missed = 0 ] || echo "a mutant expected to be killed survived: its change needs a better test"; \
	 [ $$unexpected = 0 ] || echo "a listed survivor was killed: move it to lp/mutants/"; \
	 [ $$missed$$unexpected = 00 ] || exit 1; \
	 echo "$(words $(LP_MUTANTS)) mutants killed, $(words $(LP_SURVIVORS)) listed survivors survived"

.PHONY: lp-mutants
