# =============================================================================
# checks.mk : project checks beside sign-off
# =============================================================================

# Included by the root Makefile after tools/tools.mk and flow/flow.mk. The
# simulations go through the simulate recipe of tools.mk, with the sources
# and top of each run set as target variables.

.PHONY: checks checks-self-test check-flat-timing check-clock-report check-hold-cells \
        check-vt-mix check-reset check-scan check-scan-lane check-scan-top \
        self-test-flat-timing self-test-hold-cells self-test-vt-mix self-test-reset \
        self-test-scan self-test-scan-top self-test-scan-enable

CHECK_STAGE   ?= 6_final
CHECK_THREADS ?= 4
CHECK_DIR     := $(BUILD)/checks/$(CHECK_STAGE)
CHECK_LANES   := $(foreach lane,$(shell seq 0 $$(($(LANES) - 1))),u_lane_$(lane))
CHECK_MODES   := func shift
TOP_SDC       ?= constraints/plc_top_MODE.sdc
CHECK_CORNERS := SS FF
CHECK_LEFS     = $(CELL_LEFS) $(MACRO_LEFS_plc_lane) $(BUILD)/plc_lane/plc_lane.lef

check_run = $(ROUTER_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Every check runs, and the list fails if any of them did. The sub-make reads
# the same top makefile as this one.
CHECK_TARGETS := check-flat-timing check-clock-report check-hold-cells check-vt-mix \
                 check-reset check-scan
SELF_TESTS    := self-test-flat-timing self-test-hold-cells self-test-vt-mix self-test-flow-gate \
                 self-test-reset self-test-scan

checks:
	@status=0; \
	for target in $(CHECK_TARGETS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; done; \
	exit $$status

checks-self-test:
	@status=0; \
	for target in $(SELF_TESTS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; done; \
	exit $$status

SIGNOFF_SCRIPTS += checks

# -----------------------------------------------------------------------------
# Inputs by stage
# -----------------------------------------------------------------------------

# The final netlists come from the flow. Their parasitics are the flow's
# hand-off views, or else sign-off's own extraction. An earlier stage is
# exported from its database into the check folder, extracted once routed
# and estimated before.
ifeq ($(CHECK_STAGE),6_final)
check_netlist     = $(BUILD)/$(1)/6_final.v
check_spef        = $(firstword $(wildcard $(BUILD)/$(1)/6_final_$(2).spef \
                                           $(BUILD)/signoff/$(1)/parasitics/$(2).spef))
check_spef_places = $(BUILD)/$(1)/6_final_$(2).spef or $(BUILD)/signoff/$(1)/parasitics/$(2).spef
CHECK_PARASITICS  ?= extracted
CHECK_CLOCK_TREE  := 1
else
check_netlist     = $(CHECK_DIR)/$(1).v
check_spef        = $(CHECK_DIR)/$(1).spef
check_spef_places = $(CHECK_DIR)/$(1).spef
CHECK_PARASITICS  ?= $(if $(filter 5_route,$(CHECK_STAGE)),extracted,estimated)
CHECK_CLOCK_TREE  := $(if $(filter 3_place,$(CHECK_STAGE)),0,1)
CHECK_EXPORTS     := $(foreach level,$(LEVELS),$(CHECK_DIR)/$(level).v)

# The stage's database is read as it stands: naming it as a prerequisite
# would let this check start the flow.
$(CHECK_DIR)/%.v $(CHECK_DIR)/%.spef: FORCE
	$(call require,$(BUILD)/$*/$(CHECK_STAGE).odb,export)
	@mkdir -p $(CHECK_DIR)
	@echo "export of $* at $(CHECK_STAGE): $(CHECK_DIR)/$*_export.log"
	@$(call flow_env,$*) EXPORT_STAGE=$(CHECK_STAGE) EXPORT_DIR=$(CHECK_DIR) \
	  EXPORT_PARASITICS=$(CHECK_PARASITICS) \
	  $(check_run) checks/export_stage.tcl > $(CHECK_DIR)/$*_export.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/$*_export.log; rm -f $(CHECK_DIR)/$*.v $(CHECK_DIR)/$*.spef; exit 1; }
endif

check_def = $(BUILD)/$(1)/$(CHECK_STAGE).def

# A missing input stops the check with its name, never with a pass
define require
	@for file in $(1); do \
	  [ -s "$$file" ] || { echo "ERROR $(2): $$file is missing; the check cannot run"; exit 1; }; \
	done
endef

define require_spef
	@[ -n "$(call check_spef,$(1),$(2))" ] || { echo "ERROR $(3): no parasitics of $(1) at $(2) in $(call check_spef_places,$(1),$(2)); the check cannot run"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Flat timing and clock report
# -----------------------------------------------------------------------------

FLAT_TABLES = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/flat_$(mode)_$(corner).tsv))

# $(call flat_time,MODE,CORNER,LANE_SPEF,TABLE)
define flat_time
	@mkdir -p $(dir $(4))
	@rm -f $(4)
	@echo "flat timing, mode $(1) at $(2): $(4:.tsv=.log)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LANES="$(CHECK_LANES)" \
	  FLAT_CLOCK_TREE=$(CHECK_CLOCK_TREE) \
	  FLAT_CLOCK_REPORT=$(if $(filter func_SS,$(1)_$(2)),1,0) \
	  FLAT_LIBERTY="$(LIBS_$(2)) $(MACRO_LIBS_plc_lane)" \
	  FLAT_LANE_NETLIST=$(call check_netlist,plc_lane) \
	  FLAT_TOP_NETLIST=$(call check_netlist,plc_top) \
	  FLAT_LANE_SPEF=$(3) \
	  FLAT_TOP_SPEF=$(call check_spef,plc_top,$(2)) \
	  FLAT_SDC=$(subst MODE,$(1),$(TOP_SDC)) \
	  FLAT_OUT=$(4) \
	  $(check_run) checks/flat_timing.tcl > $(4:.tsv=.log) 2>&1 \
	  || { tail -20 $(4:.tsv=.log); echo "ERROR flat timing of mode $(1) at $(2) stopped"; exit 1; }
endef

$(CHECK_DIR)/flat_%.tsv: FORCE $(CHECK_EXPORTS)
	$(call require,$(call check_netlist,plc_lane) $(call check_netlist,plc_top),flat_timing)
	$(call require_spef,plc_lane,$(lastword $(subst _, ,$*)),flat_timing)
	$(call require_spef,plc_top,$(lastword $(subst _, ,$*)),flat_timing)
	$(call flat_time,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(call check_spef,plc_lane,$(lastword $(subst _, ,$*))),$@)

# The lane's budgets are read when the check runs, from its sign-off
# configuration, and held against its SDC of each mode
LANE_BUDGETS      := signoff/plc_lane.toml
LANE_BUDGET_SDC   := constraints/plc_lane_MODE.sdc
flat_budget_flags  = --budgets $(LANE_BUDGETS) --budget-sdc $(LANE_BUDGET_SDC)

check-flat-timing: $(FLAT_TABLES)
	@python3 checks/flat_timing.py --lanes $(CHECK_LANES) --parasitics $(CHECK_PARASITICS) \
	  $(flat_budget_flags) --budget-report $(CHECK_DIR)/lane_budgets.txt \
	  --table $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode):$(corner)=$(CHECK_DIR)/flat_$(mode)_$(corner).tsv))

check-clock-report: $(CHECK_DIR)/flat_func_SS.tsv
	@python3 checks/clock_report.py --lanes $(CHECK_LANES) --table $<

# Self-test: lane parasitics scaled by 20 slow the lanes' trees and paths.
# Some lane item that passes on the real parasitics must then miss, in flat
# timing, in the lane budgets and in the clock report's register file
# groups, and a missing table must be an error, as must lane budgets that
# disagree with the lane's SDC.
SELF_TEST_DIR := $(BUILD)/checks/self_test

# $(call newly_failed,CHECK,PATTERN,NORMAL,BAD): items that pass in one and miss in the other
newly_failed = comm -12 <(grep -E '^PASS +$(1) +$(2)' $(3) | awk '{print $$3}' | sort) \
                        <(grep -E '^FAIL +$(1) +$(2)' $(4) | awk '{print $$3}' | sort)

self-test-flat-timing: $(CHECK_DIR)/flat_func_SS.tsv
	$(call require_spef,plc_lane,SS,flat_timing)
	@mkdir -p $(SELF_TEST_DIR)
	@python3 checks/flat_timing.py --lanes $(CHECK_LANES) --parasitics $(CHECK_PARASITICS) $(flat_budget_flags) \
	  --table func:SS=$(CHECK_DIR)/flat_func_SS.tsv > $(SELF_TEST_DIR)/flat_timing_normal.out || true
	@python3 checks/clock_report.py --lanes $(CHECK_LANES) --table $(CHECK_DIR)/flat_func_SS.tsv \
	  > $(SELF_TEST_DIR)/clock_report_normal.out || true
	@python3 checks/scale_spef.py $(call check_spef,plc_lane,SS) $(SELF_TEST_DIR)/plc_lane_scaled.spef 20
	$(call flat_time,func,SS,$(SELF_TEST_DIR)/plc_lane_scaled.spef,$(SELF_TEST_DIR)/flat_func_SS.tsv)
	@! python3 checks/flat_timing.py --lanes $(CHECK_LANES) --parasitics $(CHECK_PARASITICS) $(flat_budget_flags) \
	  --table func:SS=$(SELF_TEST_DIR)/flat_func_SS.tsv > $(SELF_TEST_DIR)/flat_timing.out \
	  || { echo "self-test-flat-timing FAILED: flat timing passed with scaled lane parasitics"; exit 1; }
	@$(call newly_failed,flat_timing,func/SS/(setup|hold)/u_lane_,$(SELF_TEST_DIR)/flat_timing_normal.out,$(SELF_TEST_DIR)/flat_timing.out) \
	  > $(SELF_TEST_DIR)/flat_timing.new
	@[ -s $(SELF_TEST_DIR)/flat_timing.new ] \
	  || { echo "self-test-flat-timing FAILED: no lane boundary item went from a pass to a miss"; exit 1; }
	@echo "flat timing items that pass on the real parasitics and miss on the scaled ones:" \
	  "$$(wc -l < $(SELF_TEST_DIR)/flat_timing.new), such as $$(head -3 $(SELF_TEST_DIR)/flat_timing.new | tr '\n' ' ')"
	@$(call newly_failed,flat_timing,func/SS/budget/u_lane_,$(SELF_TEST_DIR)/flat_timing_normal.out,$(SELF_TEST_DIR)/flat_timing.out) \
	  > $(SELF_TEST_DIR)/lane_budgets.new
	@[ -s $(SELF_TEST_DIR)/lane_budgets.new ] \
	  || { echo "self-test-flat-timing FAILED: no lane budget item went from a pass to a miss"; exit 1; }
	@echo "lane budget items that pass on the real parasitics and miss on the scaled ones:" \
	  "$$(wc -l < $(SELF_TEST_DIR)/lane_budgets.new), such as $$(head -3 $(SELF_TEST_DIR)/lane_budgets.new | tr '\n' ' ')"
	@sed 's/^input_ns *= *\[\(.*\), *0\.300\]/input_ns  = [\1, 0.250]/' $(LANE_BUDGETS) > $(SELF_TEST_DIR)/plc_lane_budgets.toml
	@! cmp -s $(LANE_BUDGETS) $(SELF_TEST_DIR)/plc_lane_budgets.toml \
	  || { echo "self-test-flat-timing FAILED: the lane's input budget could not be altered"; exit 1; }
	@! python3 checks/flat_timing.py --lanes $(CHECK_LANES) --budgets $(SELF_TEST_DIR)/plc_lane_budgets.toml \
	  --budget-sdc $(LANE_BUDGET_SDC) --table func:SS=$(CHECK_DIR)/flat_func_SS.tsv \
	  > $(SELF_TEST_DIR)/flat_timing_budgets.out \
	  || { echo "self-test-flat-timing FAILED: budgets that disagree with the lane's SDC passed"; exit 1; }
	@grep '^ERROR.*input_max' $(SELF_TEST_DIR)/flat_timing_budgets.out
	@! python3 checks/flat_timing.py --lanes $(CHECK_LANES) \
	  --table func:SS=$(SELF_TEST_DIR)/absent.tsv > $(SELF_TEST_DIR)/flat_timing_absent.out \
	  || { echo "self-test-flat-timing FAILED: a missing table passed"; exit 1; }
	@grep '^ERROR' $(SELF_TEST_DIR)/flat_timing_absent.out
	@! python3 checks/clock_report.py --lanes $(CHECK_LANES) --table $(SELF_TEST_DIR)/flat_func_SS.tsv \
	  > $(SELF_TEST_DIR)/clock_report.out \
	  || { echo "self-test-flat-timing FAILED: the clock report passed with scaled lane parasitics"; exit 1; }
	@$(call newly_failed,clock_report,,$(SELF_TEST_DIR)/clock_report_normal.out,$(SELF_TEST_DIR)/clock_report.out) \
	  > $(SELF_TEST_DIR)/clock_report.new
	@[ -s $(SELF_TEST_DIR)/clock_report.new ] \
	  || { echo "self-test-flat-timing FAILED: no clock report item went from a pass to a miss"; exit 1; }
	@echo "clock report items that pass on the real parasitics and miss on the scaled ones:" \
	  "$$(wc -l < $(SELF_TEST_DIR)/clock_report.new), such as $$(head -3 $(SELF_TEST_DIR)/clock_report.new | tr '\n' ' ')"
	@grep -E '^insertion/u_lane_[0-9]+/(tile_state_bank_[01]|word_queue)$$' $(SELF_TEST_DIR)/clock_report.new \
	  > $(SELF_TEST_DIR)/clock_report_groups.new || true
	@[ -s $(SELF_TEST_DIR)/clock_report_groups.new ] \
	  || { echo "self-test-flat-timing FAILED: no register file group of a lane went from a pass to a miss"; exit 1; }
	@echo "register file groups that pass on the real parasitics and miss on the scaled ones:" \
	  "$$(wc -l < $(SELF_TEST_DIR)/clock_report_groups.new), such as $$(head -3 $(SELF_TEST_DIR)/clock_report_groups.new | tr '\n' ' ')"
	@echo "self-test-flat-timing passed: flat timing, the lane budgets and the clock report failed on the bad inputs"

# -----------------------------------------------------------------------------
# Hold cells and threshold mix
# -----------------------------------------------------------------------------

CENSUS_INPUTS = $(foreach level,$(LEVELS),$(call check_def,$(level)))

check-hold-cells:
	$(call require,$(CENSUS_INPUTS) $(CHECK_LEFS),hold_cells)
	@python3 checks/hold_cells.py --lef $(CHECK_LEFS) \
	  $(foreach level,$(LEVELS),--level $(level)=$(call check_def,$(level)))

check-vt-mix:
	$(call require,$(CENSUS_INPUTS) $(CHECK_LEFS),vt_mix)
	@python3 checks/vt_mix.py --lef $(CHECK_LEFS) \
	  $(foreach level,$(LEVELS),--level $(level)=$(call check_def,$(level)))

self-test-hold-cells:
	$(call require,$(call check_def,plc_lane) $(CHECK_LEFS),hold_cells)
	@python3 checks/hold_cells.py --lef $(CHECK_LEFS) --self-test $(SELF_TEST_DIR) \
	  --level plc_lane=$(call check_def,plc_lane)

self-test-vt-mix:
	$(call require,$(call check_def,plc_lane) $(CHECK_LEFS),vt_mix)
	@python3 checks/vt_mix.py --lef $(CHECK_LEFS) --self-test $(SELF_TEST_DIR) \
	  --level plc_lane=$(call check_def,plc_lane)

# -----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# -----------------------------------------------------------------------------

RESET_DIR     := $(BUILD)/checks/reset
RESET_SOURCES  = $(SOURCES_plc_top) $(MACRO_MODELS) $(BENCH_MODELS) checks/reset_tb.sv

# The simulate recipe ends the shell on a failure, so it runs in a subshell
# and the result lines are printed from its log either way.
# $(call check_simulation,NAME,LOG,CHECK)
define check_simulation
	@mkdir -p $(dir $(2))
	@( $(call simulate,$(1),,$(2)) ) > $(2:.log=.out) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|note) ' $(2); \
	grep -E '^$(3): ' $(2) || echo "ERROR $(3): the simulation gave no verdict"; \
	if [ $$status -ne 0 ]; then \
	  grep -m4 -A1 '^ERROR:' $(2); \
	  echo "ERROR $(3): the simulation failed, with $$(grep -c '^ERROR:' $(2)) errors of the simulator: $(2)"; \
	fi; \
	exit $$status
endef

check-reset: BENCH_SOURCES = $(RESET_SOURCES)
check-reset: BENCH_TOP = reset_tb
check-reset:
	$(call check_simulation,reset,$(RESET_DIR)/reset.log,reset_xprop)

# Self-test: the AXI4-Lite write response keeps no reset
RESET_BROKEN_FILE     := rtl/top/plc_axil_regs.sv
RESET_BROKEN_REGISTER := bvalid
RESET_BROKEN_OUTPUT   := axil_bvalid

self-test-reset: BENCH_SOURCES = $(patsubst $(RESET_BROKEN_FILE),$(SELF_TEST_DIR)/reset/$(notdir $(RESET_BROKEN_FILE)),$(RESET_SOURCES))
self-test-reset: BENCH_TOP = reset_tb
self-test-reset:
	@python3 checks/break_reset.py --file $(RESET_BROKEN_FILE) --register $(RESET_BROKEN_REGISTER) \
	  --out $(SELF_TEST_DIR)/reset
	@mkdir -p $(SELF_TEST_DIR)
	@! ( $(call simulate,reset_self_test,,$(SELF_TEST_DIR)/reset.log) ) > /dev/null 2>&1 \
	  || { echo "self-test-reset FAILED: the run passed without the reset of $(RESET_BROKEN_REGISTER)"; exit 1; }
	@grep -E '^FAIL +reset_xprop +plc_top/$(RESET_BROKEN_OUTPUT) ' $(SELF_TEST_DIR)/reset.log \
	  || { echo "self-test-reset FAILED: $(RESET_BROKEN_OUTPUT) was not seen unknown"; exit 1; }
	@echo "self-test-reset passed: the check failed on the missing reset, as it must"

# -----------------------------------------------------------------------------
# Scan shift simulation of the netlists
# -----------------------------------------------------------------------------

SCAN_DIR      := $(CHECK_DIR)/scan
SCAN_NETLISTS  = $(call check_netlist,plc_lane) $(call check_netlist,plc_top)
SCAN_MODELS   := $(SCAN_DIR)/cell_models.v

$(SCAN_MODELS): FORCE $(CHECK_EXPORTS)
	$(call require,$(SCAN_NETLISTS),scan_shift)
	@mkdir -p $(SCAN_DIR)
	@python3 checks/cell_models.py --liberty $(LIBS_SS) --netlist $(SCAN_NETLISTS) \
	  --defined $(MACRO_MODELS) --out $@

# Flops that may stay off the chains: the top's AXI4-Lite reset
# synchronizer, which has an asynchronous clear and no scan twin. A level
# with spare cells adds its spare flops.
SCAN_OFF_CHAIN_plc_lane ?=
SCAN_OFF_CHAIN_plc_top  ?= u_axil_reset.g_async.u_stage?

# The lane alone, then the top with every lane in it
$(SCAN_DIR)/plc_lane_expect.sv: FORCE $(CHECK_EXPORTS)
	$(call require,$(call check_netlist,plc_lane),scan_chains)
	@mkdir -p $(SCAN_DIR)
	@python3 checks/scan_chains.py expect --top plc_lane --netlist $(call check_netlist,plc_lane) \
	  $(addprefix --record ,$(wildcard $(BUILD)/plc_lane/scan_chains.txt)) \
	  $(foreach pattern,$(SCAN_OFF_CHAIN_plc_lane),--off-chain '$(pattern)') --out $@

$(SCAN_DIR)/plc_top_expect.sv: FORCE $(CHECK_EXPORTS)
	$(call require,$(SCAN_NETLISTS),scan_chains)
	@mkdir -p $(SCAN_DIR)
	@python3 checks/scan_chains.py expect --top plc_top --netlist $(SCAN_NETLISTS) \
	  $(addprefix --record ,$(wildcard $(BUILD)/plc_top/scan_chains.txt)) \
	  $(foreach pattern,$(SCAN_OFF_CHAIN_plc_top),--off-chain '$(pattern)') --out $@

check-scan: check-scan-lane check-scan-top

check-scan-lane: BENCH_SOURCES = $(SCAN_MODELS) $(MACRO_MODELS) $(call check_netlist,plc_lane) \
                                 $(SCAN_DIR)/plc_lane_expect.sv checks/scan_tb.sv
check-scan-lane: BENCH_TOP = scan_tb
check-scan-lane: $(SCAN_MODELS) $(SCAN_DIR)/plc_lane_expect.sv
	$(call check_simulation,scan_lane,$(SCAN_DIR)/plc_lane.log,scan_shift)

check-scan-top: BENCH_SOURCES = $(SCAN_MODELS) $(MACRO_MODELS) $(SCAN_NETLISTS) \
                                $(SCAN_DIR)/plc_top_expect.sv checks/scan_tb.sv
check-scan-top: BENCH_TOP = scan_tb
check-scan-top: $(SCAN_MODELS) $(SCAN_DIR)/plc_top_expect.sv
	$(call check_simulation,scan_top,$(SCAN_DIR)/plc_top.log,scan_shift)

# Self-test: one lane flop takes its scan input from two flops back, which
# shortens chain 2 by one flop and inverts it
SCAN_BROKEN_CHAIN := 2

self-test-scan: BENCH_SOURCES = $(SCAN_MODELS) $(MACRO_MODELS) $(SELF_TEST_DIR)/plc_lane_broken.v \
                                $(SCAN_DIR)/plc_lane_expect.sv checks/scan_tb.sv
self-test-scan: BENCH_TOP = scan_tb
self-test-scan: $(SCAN_MODELS) $(SCAN_DIR)/plc_lane_expect.sv
	@mkdir -p $(SELF_TEST_DIR)
	@python3 checks/scan_chains.py break --top plc_lane --netlist $(call check_netlist,plc_lane) \
	  --chain $(SCAN_BROKEN_CHAIN) --out $(SELF_TEST_DIR)/plc_lane_broken.v
	@! ( $(call simulate,scan_self_test,,$(SELF_TEST_DIR)/scan.log) ) > /dev/null 2>&1 \
	  || { echo "self-test-scan FAILED: the broken chain shifted as expected"; exit 1; }
	@grep -E '^FAIL +scan_shift +plc_lane/chain_$(SCAN_BROKEN_CHAIN) ' $(SELF_TEST_DIR)/scan.log \
	  || { echo "self-test-scan FAILED: chain $(SCAN_BROKEN_CHAIN) did not miss"; exit 1; }
	@echo "self-test-scan passed: the check failed on the broken chain, as it must"
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory self-test-scan-top
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory self-test-scan-enable

# Self-test: the same break among the top flops that follow lane 1's chain 1
SCAN_BROKEN_TOP_CHAIN := 5

self-test-scan-top: BENCH_SOURCES = $(SCAN_MODELS) $(MACRO_MODELS) $(call check_netlist,plc_lane) \
                                    $(SELF_TEST_DIR)/plc_top_broken.v $(SCAN_DIR)/plc_top_expect.sv \
                                    checks/scan_tb.sv
self-test-scan-top: BENCH_TOP = scan_tb
self-test-scan-top: $(SCAN_MODELS) $(SCAN_DIR)/plc_top_expect.sv
	@mkdir -p $(SELF_TEST_DIR)
	@python3 checks/scan_chains.py break --top plc_top --netlist $(call check_netlist,plc_top) \
	  --blocks $(call check_netlist,plc_lane) --chain $(SCAN_BROKEN_TOP_CHAIN) \
	  --out $(SELF_TEST_DIR)/plc_top_broken.v
	@! ( $(call simulate,scan_top_self_test,,$(SELF_TEST_DIR)/scan_top.log) ) > /dev/null 2>&1 \
	  || { echo "self-test-scan FAILED: the broken top chain shifted as expected"; exit 1; }
	@grep -E '^FAIL +scan_shift +plc_top/chain_$(SCAN_BROKEN_TOP_CHAIN) ' $(SELF_TEST_DIR)/scan_top.log \
	  || { echo "self-test-scan FAILED: chain $(SCAN_BROKEN_TOP_CHAIN) did not miss"; exit 1; }
	@echo "self-test-scan passed: the check failed on the broken top chain, as it must"

# Self-test: scan_en changes at a falling edge and the clock restarts one
# core period later, which breaks both of its limits
self-test-scan-enable: BENCH_SOURCES = $(SCAN_MODELS) $(MACRO_MODELS) $(call check_netlist,plc_lane) \
                                       $(SCAN_DIR)/plc_lane_expect.sv checks/scan_tb.sv
self-test-scan-enable: BENCH_TOP = scan_tb
self-test-scan-enable: $(SCAN_MODELS) $(SCAN_DIR)/plc_lane_expect.sv
	@mkdir -p $(SELF_TEST_DIR)
	@! ( $(call simulate,scan_enable_self_test,+scan_en_early,$(SELF_TEST_DIR)/scan_enable.log) ) > /dev/null 2>&1 \
	  || { echo "self-test-scan FAILED: the early scan_en changes passed"; exit 1; }
	@grep -E '^FAIL +scan_shift +plc_lane/scan_en_timing ' $(SELF_TEST_DIR)/scan_enable.log \
	  || { echo "self-test-scan FAILED: the scan_en timing did not miss"; exit 1; }
	@grep -m1 'scan_en changed .* after a clock edge' $(SELF_TEST_DIR)/scan_enable.log \
	  || { echo "self-test-scan FAILED: the change too soon after an edge was not seen"; exit 1; }
	@grep -m1 'scan_en changed .* before this clock edge' $(SELF_TEST_DIR)/scan_enable.log \
	  || { echo "self-test-scan FAILED: the edge too soon after a change was not seen"; exit 1; }
	@echo "self-test-scan passed: the check failed on the early scan_en change, as it must"

# -----------------------------------------------------------------------------
# CI gate on the flow's final reports
# -----------------------------------------------------------------------------

.PHONY: flow-gate flow-gate-eco flow-gate-spare flow-gate-eco2 flow-gate-lp self-test-flow-gate

flow-gate:
	python3 checks/flow_gate.py --build $(BUILD) --pending signoff/pending

SIGNOFF_SCRIPTS += flow-gate

# Later levels through the view folders and arguments of their own checks
flow-gate-eco: eco-view
	@$(MAKE) --no-print-directory flow-gate $(ECO_VIEW_ARGS)

flow-gate-spare: spare-view
	@$(MAKE) --no-print-directory flow-gate $(SPARE_VIEW_ARGS)

flow-gate-eco2: eco2-view
	@$(MAKE) --no-print-directory flow-gate $(ECO2_VIEW_ARGS)

flow-gate-lp: lp-view
	@$(MAKE) --no-print-directory flow-gate $(LP_VIEW_ARGS)

# Self-test: written summaries and reports with one fault each, then the
# final stage run again on copies of the lane's routed DEF, one without a
# net's wiring and one with a macro cut off its supply. The copies and
# their databases are made afresh in the self-test folder on each run.
FLOW_GATE_DEF = $(BUILD)/plc_lane/5_route.def

self-test-flow-gate:
	$(call require,$(FLOW_GATE_DEF),flow_gate)
	@$(call flow_env,plc_lane) python3 checks/flow_gate.py --build $(BUILD) --self-test \
	  --routed-def $(FLOW_GATE_DEF) --level plc_lane \
	  --lef $(FLOW_LEFS_plc_lane) --router "$(check_run)" --final flow/final.tcl
