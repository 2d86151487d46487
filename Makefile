# =============================================================================
# Makefile : build, test and sign-off of NOUAKCHOTT-PLC
# =============================================================================

SHELL   := /bin/bash
LEVELS  := plc_lane plc_top
BUILD   := build
THREADS ?= 4
LANES   ?= 8

comma := ,
empty :=
space := $(empty) $(empty)

.DEFAULT_GOAL := synth
.PHONY: all synth lane top test test-model test-bench early signoff signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0 \
        equivalence ci \
        clean FORCE
.SECONDEXPANSION:

all: top

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VT_FLAVOURS  := RVT LVT SLVT

# Standard cells of one corner (SS, TT or FF) in every flavour. Flops and
# clock gates come from the RVT sequential library alone.
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

LIBS_SS := $(strip $(call corner_libs,SS))
LIBS_TT := $(strip $(call corner_libs,TT))
LIBS_FF := $(strip $(call corner_libs,FF))

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

REGISTER_FILES := fakeregfile_128x64 fakeregfile_64x64
MACRO_MODELS   := $(sort $(wildcard macros/*.sv macros/*.v))

# -----------------------------------------------------------------------------
# Cell policy
# -----------------------------------------------------------------------------

# Every flop must have a scan twin, since the flow swaps DFFHQN for SDFH after
# the floorplan. Delay cells (x1p*, xp*) are kept for hold repair. Scan flops,
# clock gates and the asynchronously cleared flops of the AXI4-Lite reset
# synchroniser are placed only by hand or by the flow.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASR* DFFHQx4* DFFL* DHL* DLL*

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SOURCES_plc_lane := $(call json_files,designs/plc_lane.json)
SOURCES_plc_top  := $(call json_files,design.json)

MACRO_LIBS_plc_lane := $(foreach macro,$(REGISTER_FILES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS_plc_lane := $(foreach macro,$(REGISTER_FILES),$(LEF_DIR)/$(macro).lef)

# The top is built with the lane as a black box, and LANES sets its size.
BLACKBOXES_plc_top := plc_lane
PARAMETERS_plc_top := LANES=$(LANES)

SDC_plc_lane := $(wildcard constraints/plc_lane*.sdc)
SDC_plc_top  := $(wildcard constraints/plc_top*.sdc)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# $(call update_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the sum
# over the files and the settings differs from the one it holds.
define update_stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2) && echo '$(3)'; } | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

.SECONDARY: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.stamp)

# -----------------------------------------------------------------------------
# Tools and layout flow
# -----------------------------------------------------------------------------

include tools/tools.mk
-include flow/flow.mk
-include checks/checks.mk
-include checks/ir.mk
-include checks/power.mk
-include eco/eco.mk
-include eco/bench.mk
-include spare/spare.mk
-include eco2/eco2.mk
-include eco2/bench.mk
-include lp/lp.mk
-include lp/bench.mk
-include lp/checks.mk

# Netlist that equivalence and sign-off take last; the layout flow may set it.
LAST_NETLIST_plc_lane ?= $(BUILD)/plc_lane/1_synth.v
LAST_NETLIST_plc_top  ?= $(BUILD)/plc_top/1_synth.v
EQUIV_DIR_plc_lane    := $(realpath $(BUILD))/plc_lane/equivalence
EQUIV_DIR_plc_top     := $(realpath $(BUILD))/plc_top/equivalence

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

$(BUILD)/%/1_synth.stamp: FORCE
	$(call update_stamp,$@,$(SOURCES_$*) $(SDC_$*) tools/synth.tcl,$(SYNTH_SETTINGS) $(PARAMETERS_$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	$(call synthesize,$*)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

ifneq ($(wildcard flow/flow.mk),)
lane: $(BUILD)/plc_lane/6_final.gds
top: $(BUILD)/plc_top/6_final.gds
EARLY_INPUT_plc_lane := $(BUILD)/plc_lane/3_place.def
EARLY_INPUT_plc_top  := $(BUILD)/plc_top/3_place.def
else
lane top:
	@echo "the layout flow (flow/flow.mk) is not in this checkout"; exit 1
EARLY_INPUT_plc_lane := $(BUILD)/plc_lane/1_synth.v
EARLY_INPUT_plc_top  := $(BUILD)/plc_top/1_synth.v
endif

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

# The simulator needs models of the kit cells that the RTL places by hand,
# which sign-off supplies itself, so they stay out of design.json.

BENCH_TOP       := $(shell python3 -c 'import json; print((json.load(open("design.json"))["bench"] or {}).get("top", ""))')
BENCH_FILES     := $(shell python3 -c 'import json; print(" ".join((json.load(open("design.json"))["bench"] or {}).get("files", [])))')
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_MODELS    := $(filter-out $(BENCH_FILES),$(sort $(wildcard tb/models/*.v)))
BENCH_SOURCES   := $(SOURCES_plc_top) $(MACRO_MODELS) $(BENCH_MODELS) $(BENCH_FILES)
BENCH_RUNS      := $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"] or {}; \
                     print(" ".join(str(index) for index, _ in enumerate(bench.get("plusargs", []))))')
bench_plusargs   = $(shell python3 -c 'import json, sys; print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1])])' $(1))

test: test-model test-bench

test-model:
	@[ -d model ] && [ -d tests ] || { echo "model/ or tests/ is missing: the model tests cannot run"; exit 1; }
	python3 -m pytest -q tests

test-bench: $(foreach run,$(BENCH_RUNS),$(BUILD)/bench/run$(run).log)
	@[ -n "$(BENCH_RUNS)" ] || { echo "design.json names no bench runs: the testbench cannot run"; exit 1; }
	@echo "$(words $(BENCH_RUNS)) bench runs passed"

$(BUILD)/bench/run%.log: FORCE
	@mkdir -p $(dir $@)
	@echo "bench run $*: $(call bench_plusargs,$*)"
	@$(call simulate,$*,$(call bench_plusargs,$*),$@)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Runs of the sign-off command use most of the machine's memory, so they go
# one at a time, the lane before the top. A top's run with four workers
# peaked near 23 GB (run K9), and two at once were stopped for memory on a
# machine of 47 GB, so every release target runs its levels in turn with
# SIGNOFF_JOBS workers; a -j in SIGNOFF_FLAGS comes later and overrides it.
SIGNOFF_JOBS ?= 4
.NOTPARALLEL: early signoff signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0

early: $(EARLY_INPUT_plc_lane) $(EARLY_INPUT_plc_top)
	signoff run signoff/plc_lane.toml --early $(EARLY_INPUT_plc_lane)
	signoff run signoff/plc_top.toml --early $(EARLY_INPUT_plc_top)

# Project checks that a release also needs; the layout flow and the checks
# add their own. They run after sign-off, since the static drop estimate
# reads the power that sign-off wrote for both levels, and each runs even if
# another failed.
SIGNOFF_SCRIPTS ?=
SIGNOFF_SCRIPTS += equivalence

# Release 1.4: every level of releases 1.0 to 1.3, then the gated-clock lane
# and top, a new implementation of revision 3 on the 1.3 floorplans.
# Sign-off judges the gated-clock levels, and the own checks run on them;
# the earlier releases have targets of their own. SIGNOFF_FLAGS=--release
# applies the release bars in the same runs, and every release target passes
# SIGNOFF_FLAGS on (a core count, -j N, as well).
SIGNOFF_FLAGS ?=
SIGNOFF_BUILDS := $(foreach level,$(LEVELS) $(ECO_LEVEL) $(ECO_LOGIC) $(SPARE_LANE) $(SPARE_TOP) $(ECO2_LEVEL) \
                    $(LP_LANE) $(LP_LANE_PLAN) $(LP_TOP),$(BUILD)/$(level)) $(BUILD)/eco_view $(BUILD)/spare_view \
                    $(BUILD)/eco2_view $(BUILD)/eco2_rewired_view $(LP_BUILD)

signoff:
	rm -rf $(SIGNOFF_BUILDS)
	$(MAKE) lane top
	$(MAKE) eco eco-tb
	$(MAKE) spare
	$(MAKE) eco2 eco2-tb
	$(MAKE) lp
	status=0; \
	for level in $(LP_LANE) $(LP_TOP); do signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) -k lp-checks || status=1; \
	exit $$status

# Release 1.3: the lane with spares and the ECO 2 top, with their own checks
signoff-1.3:
	rm -rf $(SIGNOFF_BUILDS)
	$(MAKE) lane top
	$(MAKE) eco eco-tb
	$(MAKE) spare
	$(MAKE) eco2 eco2-tb
	status=0; \
	$(MAKE) eco2-equiv-rewired || status=1; \
	for level in $(SPARE_LANE) $(ECO2_LEVEL); do signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) -k eco2-checks || status=1; \
	$(MAKE) self-test-spare-distance || status=1; \
	$(MAKE) self-test-spare-roles || status=1; \
	$(MAKE) self-test-spare-roles-$(ECO2_LEVEL) || status=1; \
	$(MAKE) self-test-metal-only || status=1; \
	exit $$status

# Release 1.2: the lane and the top with spares, with their own checks
signoff-1.2:
	rm -rf $(SIGNOFF_BUILDS)
	$(MAKE) lane top
	$(MAKE) eco eco-tb
	$(MAKE) spare
	status=0; \
	for level in $(SPARE_LANE) $(SPARE_TOP); do signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) -k spare-checks || status=1; \
	$(MAKE) self-test-spare-distance || status=1; \
	exit $$status

# Release 1.1: the lane and the ECO top, with the own checks on the ECO top
signoff-1.1:
	rm -rf $(SIGNOFF_BUILDS)
	$(MAKE) lane top
	$(MAKE) eco eco-tb
	status=0; \
	for level in plc_lane $(ECO_LEVEL); do signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

# Release 1.0: both levels and their own checks
signoff-1.0:
	rm -rf $(SIGNOFF_BUILDS)
	$(MAKE) lane top
	status=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1; \
	exit $$status

equivalence: $(foreach level,$(LEVELS),equivalence-$(level))

equivalence-%: $$(LAST_NETLIST_$$*) $(BUILD)/%/1_synth.v FORCE
	$(call equivalence,$*)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Each partial sign-off run gets its own folder, since a run empties it. The
# ECO top's netlist is proved against the patched RTL's netlist by sign-off's
# equiv check, in about two minutes, and against the patched RTL by the own
# equivalence run, in under a minute.
CI_DIR := $(BUILD)/ci

# The function checks of the lane, the ECO 2 top and both gated-clock levels
# start first and run beside every later step, each with its own log; their
# exit codes are awaited and judged at the end. The layout of both 1.0
# levels and the ECO top goes first, then the ECO top's early run and
# equivalence beside the 1.0 checks, each run's exit status kept and judged
# when its step ends. The levels with
# spares are then built through routing, and their design and early runs go
# beside the spare distance check and equivalence. Next, the ECO 2 stage runs
# on the top with spares, and its design and early runs go beside the spare
# check by role, the metal-only check, equivalence before routing and after,
# the revision 3 bench on the revision 2 RTL and the revision 3 mutants.
# Last, the gated-clock lane and top are built through routing, and their
# early runs go beside the locked bench on the repaired RTL against revision
# 3, the repair's own bench and its self-test on the RTL before the repair,
# the reset path check of the top with its self-test, the gate test enable
# check and the spare distance check of both levels. The flow gate judges every
# routed level beside that level's early run, each later level through the
# view folder of its own checks. The function checks of the 1.0 top and the
# ECO 1 top (RTL revisions 1 and 2, locked and unchanged since their
# releases) are left to their release targets because of CI's time aim.
CI_FUNCTION = lock,design,bench,coverage,mutants
CI_SPARE    = lock,design

ci_background = ( signoff run signoff/$(1).toml $(2) -j 4 --out $(CI_DIR)/$(3) > $(CI_DIR)/$(3).log 2>&1; \
                  echo $$? > $(CI_DIR)/$(3).rc ) &
ci_judge      = for run in $(1); do \
                  echo "== $$run"; grep -v 'note: survivor' $(CI_DIR)/$$run.log; \
                  [ "$$(cat $(CI_DIR)/$$run.rc 2>/dev/null)" = 0 ] || { echo "CI run $$run failed"; status=1; }; \
                done
# Runs started in an earlier recipe line are not children of a later one:
# wait for each one's exit code file, for at most CI_WAIT_S seconds
CI_WAIT_S    ?= 7200
ci_await      = waited=0; \
                for run in $(1); do \
                  while [ ! -f $(CI_DIR)/$$run.rc ] && [ $$waited -lt $(CI_WAIT_S) ]; do sleep 10; waited=$$((waited + 10)); done; \
                  [ -f $(CI_DIR)/$$run.rc ] || { echo "CI run $$run wrote no exit code in $(CI_WAIT_S) s"; status=1; }; \
                done
CI_FUNCTION_RUNS = plc_lane_function $(ECO2_LEVEL)_function $(LP_LANE)_function $(LP_TOP)_function

ci:
	$(MAKE) test
	$(MAKE) eco-rtl eco-tb eco2-rtl eco2-tb lp-rtl
	rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	status=0; \
	$(call ci_background,plc_lane,--only $(CI_FUNCTION),plc_lane_function) \
	$(call ci_background,$(ECO2_LEVEL),--only $(CI_FUNCTION),$(ECO2_LEVEL)_function) \
	$(call ci_background,$(LP_LANE),--only $(CI_FUNCTION),$(LP_LANE)_function) \
	$(call ci_background,$(LP_TOP),--only $(CI_FUNCTION),$(LP_TOP)_function) \
	$(MAKE) lane top eco || status=1; \
	exit $$status
	status=0; \
	$(call ci_background,$(ECO_LEVEL),--early $(BUILD)/$(ECO_LEVEL)/eco1_final.def,$(ECO_LEVEL)_early) \
	$(call ci_background,$(ECO_LEVEL),--only equiv,$(ECO_LEVEL)_equiv) \
	$(MAKE) early || status=1; \
	$(MAKE) flow-check || status=1; \
	$(MAKE) flow-gate || status=1; \
	$(MAKE) flow-gate-eco || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) equivalence-$(ECO_LEVEL) || status=1; \
	wait; \
	$(call ci_judge,$(ECO_LEVEL)_early $(ECO_LEVEL)_equiv); \
	exit $$status
	$(MAKE) spare
	status=0; \
	$(foreach level,$(SPARE_LANE) $(SPARE_TOP), \
	  $(call ci_background,$(level),--only $(CI_SPARE),$(level)_design) \
	  $(call ci_background,$(level),--early $(BUILD)/$(level)/6_final.def,$(level)_early)) \
	$(MAKE) flow-gate-spare || status=1; \
	$(MAKE) check-spare-distance || status=1; \
	$(MAKE) self-test-spare-distance || status=1; \
	$(MAKE) equivalence-$(SPARE_LANE) equivalence-$(SPARE_TOP) || status=1; \
	wait; \
	$(call ci_judge,$(foreach level,$(SPARE_LANE) $(SPARE_TOP),$(level)_design $(level)_early)); \
	exit $$status
	$(MAKE) eco2 eco2-synth
	status=0; \
	$(call ci_background,$(ECO2_LEVEL),--only $(CI_SPARE),$(ECO2_LEVEL)_design) \
	$(call ci_background,$(ECO2_LEVEL),--early $(BUILD)/$(ECO2_LEVEL)/6_final.def,$(ECO2_LEVEL)_early) \
	$(MAKE) flow-gate-eco2 || status=1; \
	$(MAKE) check-spare-distance-$(ECO2_LEVEL) || status=1; \
	$(MAKE) self-test-spare-roles || status=1; \
	$(MAKE) check-metal-only-$(ECO2_LEVEL) self-test-metal-only || status=1; \
	$(MAKE) eco2-equiv-rewired || status=1; \
	$(MAKE) equivalence-$(ECO2_LEVEL) || status=1; \
	$(MAKE) test-eco2 || status=1; \
	$(MAKE) eco2-bench-rev2 || status=1; \
	$(MAKE) eco2-mutants || status=1; \
	wait; \
	$(call ci_judge,$(ECO2_LEVEL)_design $(ECO2_LEVEL)_early); \
	exit $$status
	$(MAKE) lp
	status=0; \
	$(foreach level,$(LP_LANE) $(LP_TOP), \
	  $(call ci_background,$(level),--early $(BUILD)/$(level)/6_final.def,$(level)_early)) \
	$(MAKE) flow-gate-lp || status=1; \
	$(MAKE) check-spare-distance-$(LP_LANE) check-spare-distance-$(LP_TOP) || status=1; \
	$(MAKE) check-gate-test-enable self-test-gate-test-enable || status=1; \
	$(MAKE) check-reset-paths self-test-reset-paths || status=1; \
	$(MAKE) test-lp-repair self-test-lp-repair || status=1; \
	$(MAKE) test-lp || status=1; \
	wait; \
	$(call ci_judge,$(foreach level,$(LP_LANE) $(LP_TOP),$(level)_early)); \
	exit $$status
	status=0; \
	$(call ci_await,$(CI_FUNCTION_RUNS)); \
	$(call ci_judge,$(CI_FUNCTION_RUNS)); \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

-include flow/handoff.mk

# -----------------------------------------------------------------------------
# Cleaning
# -----------------------------------------------------------------------------

clean:
	rm -rf $(SIGNOFF_BUILDS) $(BUILD)/bench $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/handoff_1_0 \
	  $(BUILD)/handoff_1_1 $(BUILD)/handoff_1_2 $(BUILD)/handoff_1_3 $(BUILD)/lp_view
