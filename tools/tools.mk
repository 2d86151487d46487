# =============================================================================
# tools.mk : team tool commands for synthesis, layout, simulation, equivalence
# =============================================================================

SYNTH_EXE     := gatesyn
ROUTER_EXE    := laypnr
SIMULATOR_EXE := poppy
EQUIV_EXE     := eqcheck

SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>/dev/null)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Recipe of build/LEVEL/1_synth.v. Settings reach tools/synth.tcl through the
# environment. A failed run leaves no netlist behind. A build whose module is
# another level's (the ECO top) names it in TOP_LEVEL and its SDC in
# SYNTH_SDC_LEVEL.
level_top = $(or $(TOP_$(1)),$(1))

define synthesize
	@mkdir -p $(BUILD)/$(1)
	@rm -f $(BUILD)/$(1)/1_synth.v
	@echo "synthesis of $(1): $(BUILD)/$(1)/1_synth.log"
	@SYNTH_TOP=$(call level_top,$(1)) \
	 SYNTH_OUT=$(BUILD)/$(1) \
	 SYNTH_SOURCES="$(SOURCES_$(1))" \
	 SYNTH_SDC=$(or $(SYNTH_SDC_$(1)),constraints/$(1)_func.sdc) \
	 SYNTH_THREADS=$(THREADS) \
	 SYNTH_LIBERTY="$(LIBS_SS)" \
	 SYNTH_MACRO_LIBERTY="$(MACRO_LIBS_$(1))" \
	 SYNTH_LEF="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))" \
	 SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	 SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	 SYNTH_PARAMETERS="$(PARAMETERS_$(1))" \
	 SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	 $(SYNTH_EXE) tools/synth.tcl > $(BUILD)/$(1)/1_synth.log 2>&1 \
	 || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$(1)/1_synth.log
	@cat $(BUILD)/$(1)/1_synth_counts.txt
endef

SYNTH_SETTINGS = $(SYNTH_VERSION) $(LIBS_SS) $(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# One run of the testbench: $(call simulate,NAME,PLUSARGS,LOG). The run
# passes when the simulator exits 0 and the last line is BENCH PASS.
define simulate
	$(SIMULATOR_EXE) sim $(BENCH_SOURCES) --top $(BENCH_TOP) --seed 1 \
	    $(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1 \
	 && ! grep -q 'BENCH FAIL' $(3) \
	 && [ "$$(grep -v '^\s*$$' $(3) | tail -1)" = "BENCH PASS" ] \
	 || { tail -20 $(3); echo "bench run $(1) failed: $(3)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. Scan
# outputs are taken off both sides and scan_en is held at 0, because the
# chains exist only in the netlist. The top's divided clocks need the
# control rule off, which leaves its clock crossings unchecked here. The
# synthesis stages guide the search; tools/guide_names.py points their
# register table at the netlist's instance names, which an ECO netlist takes
# from the 1.0 synthesis (without that the ECO top's run had no answer).
# EQUIV_GOLDEN_X_NAME (dont_care) and EQUIV_CONSTANTS_NAME (held inputs, none
# when set empty) change the claim for one unit, such as a memory wrapper
# whose model leaves read data unknown after an edge without a read, and
# EQUIV_BUDGET_S_NAME its time limit, and EQUIV_KEYS_NAME adds job keys
# (key=value).
define equivalence
	@rm -rf $(EQUIV_DIR_$(1))
	@mkdir -p $(EQUIV_DIR_$(1))/in
	@$(SYNTH_EXE) ref --top $(call level_top,$(1)) $(addprefix --lib ,$(LIBS_SS) $(MACRO_LIBS_$(1))) \
	    $(addprefix --blackbox ,$(BLACKBOXES_$(1))) $(addprefix -G ,$(PARAMETERS_$(1))) \
	    --remove-port scan_out --findings $(EQUIV_DIR_$(1))/in/ref.findings \
	    -o $(EQUIV_DIR_$(1))/in/ref.v $(SOURCES_$(1)) > $(EQUIV_DIR_$(1))/ref.log 2>&1 \
	 || { tail -20 $(EQUIV_DIR_$(1))/ref.log; exit 1; }
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r",\s*scan_out(?=[,)])", "", text, count=1); \
	    text = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out;", r"wire\1 scan_out;", text); \
	    open(sys.argv[2], "w").write(text)' $(LAST_NETLIST_$(1)) $(EQUIV_DIR_$(1))/in/net.v
	@cp -r $(BUILD)/$(1)/1_synth_stages $(EQUIV_DIR_$(1))/in/stages
	@python3 tools/guide_names.py $(EQUIV_DIR_$(1))/in/stages/ladder.txt $(EQUIV_DIR_$(1))/in/net.v \
	    > $(EQUIV_DIR_$(1))/guide_names.log 2>&1 || { cat $(EQUIV_DIR_$(1))/guide_names.log; exit 1; }
	@tail -1 $(EQUIV_DIR_$(1))/guide_names.log
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(call level_top,$(1))'"; \
	   echo "verilog_design2_top: '$(call level_top,$(1))'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(LIBS_SS) $(MACRO_LIBS_$(1))))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $(or $(EQUIV_GOLDEN_X_$(1)),free)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   $(if $(filter plc_top,$(call level_top,$(1))),echo "control_rule: off";) \
	   echo "constants: {$(if $(filter undefined,$(origin EQUIV_CONSTANTS_$(1))),scan_en: 0,$(EQUIV_CONSTANTS_$(1)))}"; \
	   $(foreach key,$(EQUIV_KEYS_$(1)),echo "$(subst =,: ,$(key))";) \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(or $(EQUIV_BUDGET_S_$(1)),3600)"; \
	   echo "report_json: 'report.json'"; } > $(EQUIV_DIR_$(1))/job.yaml
	@echo "equivalence of $(1): $(LAST_NETLIST_$(1)) against the RTL"
	@cd $(EQUIV_DIR_$(1)) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1 \
	 || { tail -5 equivalence.log; echo "$(1): not proved equivalent (see $(EQUIV_DIR_$(1)))"; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR_$(1))/equivalence.log
endef
