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

# The same bench on the release 1.4 RTL before its repair and on the
# revision 3 RTL, each in a folder of its own
LP_BENCH14_DIR := $(LP_BUILD)/bench_1_4

$(LP_BENCH14_DIR)/run%.log: BENCH_TOP     = $(LP_BENCH_TOP)
$(LP_BENCH14_DIR)/run%.log: BENCH_SOURCES = $(patsubst $(LP_RTL_DIR)/%,$(LP_RTL14_DIR)/%,$(LP_RTL_FILES)) \
                                            $(LP_MODELS) $(LP_BENCH_FILES)

$(LP_BENCH14_DIR)/run%.log: $(LP_RTL14_DONE) $(LP_GATE_MODELS) $(ECO2_TB_DONE) FORCE
	@mkdir -p $(dir $@)
	@echo "release 1.4 bench run $* before the repair: $(call lp_plusargs,$*)"
	@$(call simulate,$*,$(call lp_plusargs,$*),$@)

$(LP_REV3_DIR)/run%.log: BENCH_TOP     = $(LP_BENCH_TOP)
$(LP_REV3_DIR)/run%.log: BENCH_SOURCES = $(ECO2_RTL_FILES) $(MACRO_MODELS) $(BENCH_MODELS) $(LP_BENCH_FILES)

$(LP_REV3_DIR)/run%.log: $(ECO2_RTL_DONE) $(ECO2_TB_DONE) FORCE
	@mkdir -p $(dir $@)
	@echo "revision 3 bench run $*: $(call lp_plusargs,$*)"
	@$(call simulate,$*,$(call lp_plusargs,$*),$@)

# -----------------------------------------------------------------------------
# Comparison with revision 3
# -----------------------------------------------------------------------------

# The clock gates change no port, so each run of the release 1.4 RTL before
# its repair must print exactly what it prints on revision 3, cycle numbers
# included. The repair makes STATUS.BUSY wait out the drain filter, so the
# repaired RTL must pass every run with the figures of revision 3, while
# lines after a BUSY poll move by the filter's cycles. The simulator's own
# messages name the RTL folder and are left out of the comparison.
LP_FIGURES := workload:records_per_kcycle workload:words_per_kcycle latency:farthest_lane_latency

$(LP_BENCH_DIR)/compare.log: $(foreach run,$(LP_BENCH_RUNS),$(LP_BENCH_DIR)/run$(run).log \
                               $(LP_BENCH14_DIR)/run$(run).log $(LP_REV3_DIR)/run$(run).log)
	@rm -f $@ $@.new
	@status=0; \
	 for run in $(LP_BENCH_RUNS); do \
	   for side in $(LP_BENCH14_DIR) $(LP_REV3_DIR); do \
	     grep -v -E '^[^ ]+\.s?v:[0-9]+:' $$side/run$$run.log > $$side/run$$run.bench; \
	   done; \
	   name=$$(sed -n 's/^run \(.*\), clock period.*/\1/p' $(LP_BENCH14_DIR)/run$$run.log); \
	   if diff $(LP_REV3_DIR)/run$$run.bench $(LP_BENCH14_DIR)/run$$run.bench > $(LP_BENCH14_DIR)/run$$run.diff; then \
	     echo "run $$run ($$name): $$(wc -l < $(LP_BENCH14_DIR)/run$$run.bench) bench lines before the repair equal to revision 3" >> $@.new; \
	   else \
	     head -20 $(LP_BENCH14_DIR)/run$$run.diff; \
	     echo "run $$run ($$name): bench lines before the repair differ from revision 3" | tee -a $@.new; status=1; \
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
	     printf '%-26s revision 3 %-8s repaired 1.4 %-8s equal\n' $$key $$before $$after >> $@.new; \
	   else \
	     printf '%-26s revision 3 %-8s repaired 1.4 %-8s DIFFERENT\n' $$key $$before $$after | tee -a $@.new; status=1; \
	   fi; \
	 done; \
	 [ $$status = 0 ] || { echo "release 1.4 changes what the bench sees"; exit 1; }
	@mv $@.new $@
	@cat $@

test-lp: $(LP_BENCH_DIR)/compare.log
	@[ -n "$(LP_BENCH_RUNS)" ] || { echo "$(LP_DESIGN) names no bench runs"; exit 1; }
	@echo "$(words $(LP_BENCH_RUNS)) bench runs of the repaired release 1.4 passed with the figures of revision 3, and before the repair equal to revision 3"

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

# -----------------------------------------------------------------------------
# Equivalence with revision 3
# -----------------------------------------------------------------------------

# Each unit is synthesized from the patched RTL in UNIT/synth and proved
# against the revision 3 RTL in UNIT, with the project's equivalence
# settings. The units:
#   lane         register files as boxes compared at their pins
#   lane_models  register files as logic, from the proof models
#   top          the lane as a box, from the RTL before its repair, which
#                changes the top's function (STATUS.BUSY and the AXI4-Lite
#                reset's path into the core)
#   sram_128x64  one memory wrapper with its model, under the access rule
#   sram_64x64   of the gates (see the proof harness below)
LP_EQUIV       := lp/equiv
LP_EQUIV_UNITS := lane lane_models top sram_128x64 sram_64x64
LP_PROOF_MODELS := tb/proof_models/fakeregfile_128x64.v tb/proof_models/fakeregfile_64x64.v

LP_LANE_SOURCES   := $(call json_files,designs/plc_lane_lp.json)
LP_TOP_SOURCES    := $(patsubst $(LP_RTL_DIR)/%,$(LP_RTL14_DIR)/%,$(LP_RTL_FILES))
REV3_LANE_SOURCES := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(SOURCES_plc_lane))
REV3_TOP_SOURCES  := $(ECO2_RTL_FILES)

lp_unit_dir = $(LP_EQUIV)/$(1)
lp_unit_net = $(BUILD)/$(LP_EQUIV)/$(1)/synth/1_synth.v

# Settings of a unit: $(call lp_unit,UNIT,TOP,PATCHED,REV3,MACRO_LIBS,BOXES,PARAMETERS,SDC)
define lp_unit
TOP_$(LP_EQUIV)/$(1)/synth        := $(2)
SOURCES_$(LP_EQUIV)/$(1)/synth    := $(3)
MACRO_LIBS_$(LP_EQUIV)/$(1)/synth := $(5)
MACRO_LEFS_$(LP_EQUIV)/$(1)/synth := $(MACRO_LEFS_plc_lane)
BLACKBOXES_$(LP_EQUIV)/$(1)/synth := $(6)
PARAMETERS_$(LP_EQUIV)/$(1)/synth := $(7)
SYNTH_SDC_$(LP_EQUIV)/$(1)/synth  := $(8)

TOP_$(LP_EQUIV)/$(1)          := $(2)
SOURCES_$(LP_EQUIV)/$(1)      := $(4)
MACRO_LIBS_$(LP_EQUIV)/$(1)   := $(5)
BLACKBOXES_$(LP_EQUIV)/$(1)   := $(6)
PARAMETERS_$(LP_EQUIV)/$(1)   := $(7)
LAST_NETLIST_$(LP_EQUIV)/$(1) := $(call lp_unit_net,$(1))
EQUIV_DIR_$(LP_EQUIV)/$(1)    := $(realpath $(BUILD))/$(LP_EQUIV)/$(1)/equivalence
endef

$(eval $(call lp_unit,lane,plc_lane,$(LP_LANE_SOURCES),$(REV3_LANE_SOURCES),$(MACRO_LIBS_plc_lane),,, \
  constraints/plc_lane_func.sdc))
$(eval $(call lp_unit,lane_models,plc_lane,$(LP_LANE_SOURCES) $(LP_PROOF_MODELS), \
  $(REV3_LANE_SOURCES) $(LP_PROOF_MODELS),,,,constraints/plc_lane_func.sdc))
$(eval $(call lp_unit,top,plc_top,$(LP_TOP_SOURCES),$(REV3_TOP_SOURCES),,$(BLACKBOXES_plc_top), \
  $(PARAMETERS_plc_top),constraints/plc_top_func.sdc))

# The proof models leave read data unknown after an edge without a read, as
# the register files' views do, and a gated edge keeps the last data
# instead, which no checker pairs with an unknown. Both sides therefore take
# a copy of the proof model that keeps its read data on such an edge, and
# the harness shows the read data only in the cycle after a read, where the
# two models agree. The harness raises each clock enable in every cycle of
# its access enable, and in any other cycle as the extra inputs choose,
# which is the rule that the Interface Specification sets on the gates.
# scan_en is left free, so shift is proved as well as func.
LP_SRAM_DIR := $(BUILD)/$(LP_EQUIV)/harness

# $(call lp_harness,SIZE,ADDRESS_WIDTH,CONNECTIONS)
define lp_harness
module plc_sram_$(1)_proof (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_extra,
  input  logic        read_enable,
  input  logic [$(2)-1:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clock_extra,
  input  logic        write_enable,
  input  logic [$(2)-1:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;
  logic        read_valid;

  always_ff @(posedge clk) begin
    read_valid <= read_enable;
  end

  assign read_data = read_valid ? macro_data : 64'd0;

  plc_sram_$(1) u_sram (
    .clk           (clk),$(3)
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
endef

define lp_gated_connections

    .test_enable        (scan_en),
    .read_clock_enable  (read_enable || read_clock_extra),
    .write_clock_enable (write_enable || write_clock_extra),
endef

$(LP_SRAM_DIR)/%_rev3.sv: FORCE
	$(shell mkdir -p $(dir $@))$(file >$@.new,$(call lp_harness,$*,$(if $(filter 128x64,$*),7,6),))
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LP_SRAM_DIR)/%_gated.sv: FORCE
	$(shell mkdir -p $(dir $@))$(file >$@.new,$(call lp_harness,$*,$(if $(filter 128x64,$*),7,6),$(lp_gated_connections)))
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LP_SRAM_DIR)/fakeregfile_%_hold.v: tb/proof_models/fakeregfile_%.v
	@mkdir -p $(dir $@)
	@sed 's/read_data <= {64{1.bx}};/read_data <= read_data;/' $< > $@
	@! cmp -s $< $@ || { echo "$< has no unknown read data to replace"; rm $@; exit 1; }

$(LP_SRAM_DIR)/sram.sdc:
	@mkdir -p $(dir $@)
	@echo "create_clock -name clk -period 690 [get_ports clk]" > $@

define lp_sram_unit
$$(eval $$(call lp_unit,sram_$(1),plc_sram_$(1)_proof, \
  $(LP_RTL_DIR)/common/plc_rf_clock_gate.sv $(LP_RTL_DIR)/common/plc_sram_$(1).sv \
    $(LP_SRAM_DIR)/fakeregfile_$(1)_hold.v $(LP_SRAM_DIR)/$(1)_gated.sv, \
  $(ECO2_RTL_DIR)/common/plc_sram_$(1).sv $(LP_SRAM_DIR)/fakeregfile_$(1)_hold.v $(LP_SRAM_DIR)/$(1)_rev3.sv, \
  ,,,$(LP_SRAM_DIR)/sram.sdc))
EQUIV_CONSTANTS_$(LP_EQUIV)/sram_$(1) :=
EQUIV_KEYS_$(LP_EQUIV)/sram_$(1)      := clock_gates=as_enables
$(call lp_unit_net,sram_$(1)): $(LP_SRAM_DIR)/$(1)_gated.sv $(LP_SRAM_DIR)/$(1)_rev3.sv $(LP_SRAM_DIR)/sram.sdc \
  $(LP_SRAM_DIR)/fakeregfile_$(1)_hold.v
endef

$(eval $(call lp_sram_unit,128x64))
$(eval $(call lp_sram_unit,64x64))

# The lane's search with the register files as logic had no answer after
# 46 minutes on the 1.0 RTL, so it gets half an hour.
EQUIV_BUDGET_S_$(LP_EQUIV)/lane_models := 1800

# Synthesis of the patched unit, then the proof in a folder that holds a
# copy of the synthesis stages. The verdict is kept, passed or not, and is
# made again when the netlist, the revision 3 RTL or the recipe changes.
# The target fails on any unit that was not proved.
$(BUILD)/$(LP_EQUIV)/%/synth/1_synth.v: $(LP_RTL_DONE) $(LP_RTL14_DONE) $(ECO2_RTL_DONE)
	$(call synthesize,$(LP_EQUIV)/$*/synth)

$(BUILD)/$(LP_EQUIV)/%/verdict.txt: $(BUILD)/$(LP_EQUIV)/%/synth/1_synth.v $(ECO2_RTL_DONE) tools/tools.mk
	@rm -rf $(BUILD)/$(LP_EQUIV)/$*/1_synth_stages $(EQUIV_DIR_$(LP_EQUIV)/$*) $@
	@cp -r $(BUILD)/$(LP_EQUIV)/$*/synth/1_synth_stages $(BUILD)/$(LP_EQUIV)/$*/
	@echo "equivalence of $(LP_EQUIV)/$* with revision 3: $(BUILD)/$(LP_EQUIV)/$*/run.log"
	@$(MAKE) --no-print-directory lp-equiv-run-$* > $(BUILD)/$(LP_EQUIV)/$*/run.log 2>&1; \
	 code=$$(sed -n 's/.*Verdict: .*(exit \([0-9]*\)).*/\1/p' $(EQUIV_DIR_$(LP_EQUIV)/$*)/equivalence.log 2>/dev/null | tail -1); \
	 verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $(EQUIV_DIR_$(LP_EQUIV)/$*)/equivalence.log 2>/dev/null | tail -1); \
	 echo "$* $${verdict:-NO-VERDICT} $${code:-none}" > $@; \
	 cat $@

lp-equiv-run-%:
	$(call equivalence,$(LP_EQUIV)/$*)

lp-equiv-rtl: $(foreach unit,$(LP_EQUIV_UNITS),$(BUILD)/$(LP_EQUIV)/$(unit)/verdict.txt)
	@printf '%-14s %-18s %s\n' "Unit" "Verdict" "Exit"
	@status=0; \
	 for unit in $(LP_EQUIV_UNITS); do \
	   read name verdict code < $(BUILD)/$(LP_EQUIV)/$$unit/verdict.txt; \
	   printf '%-14s %-18s %s\n' $$name $$verdict $$code; \
	   [ "$$verdict" = EQUIVALENT ] && [ "$$code" = 0 ] || status=1; \
	 done; \
	 [ $$status = 0 ] || { echo "some units are not proved equal to revision 3"; exit 1; }
	@echo "every unit proved equal to revision 3"

lp-equiv-%: $(BUILD)/$(LP_EQUIV)/%/verdict.txt
	@read name verdict code < $<; [ "$$verdict" = EQUIVALENT ] && [ "$$code" = 0 ] \
	  || { echo "$$name is not proved equal to revision 3"; exit 1; }

.PHONY: lp-equiv-rtl
.SECONDARY: $(foreach unit,$(LP_EQUIV_UNITS),$(call lp_unit_net,$(unit)))
