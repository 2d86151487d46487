# =============================================================================
# checks.mk : own checks and hand-off of release 1.4
# =============================================================================

# -----------------------------------------------------------------------------
# View folder
# -----------------------------------------------------------------------------

# As for the earlier releases, a view folder holds the gated-clock lane and
# top under the names that the checks and the hand-off read.
LP_VIEW := $(BUILD)/lp_view

lp-view:
	@mkdir -p $(LP_VIEW)/signoff
	@ln -sfn $(realpath $(BUILD))/$(LP_LANE) $(LP_VIEW)/plc_lane
	@ln -sfn $(realpath $(BUILD))/$(LP_TOP) $(LP_VIEW)/plc_top
	@mkdir -p $(BUILD)/signoff/$(LP_LANE) $(BUILD)/signoff/$(LP_TOP)
	@ln -sfn $(realpath $(BUILD))/signoff/$(LP_LANE) $(LP_VIEW)/signoff/plc_lane
	@ln -sfn $(realpath $(BUILD))/signoff/$(LP_TOP) $(LP_VIEW)/signoff/plc_top

# The register-file gates' cell is simulated with the bench's clock-gate
# model under its own name, as in the release 1.4 bench runs.
LP_VIEW_ARGS = BUILD=$(LP_VIEW) SOURCES_plc_lane="$(SOURCES_$(LP_LANE))" SOURCES_plc_top="$(SOURCES_$(LP_TOP))" \
               BENCH_MODELS="$(BENCH_MODELS) $(LP_GATE_MODELS)" \
               SCAN_OFF_CHAIN_plc_lane="spare_*" \
               SCAN_OFF_CHAIN_plc_top="u_axil_reset.g_async.u_stage? spare_* */spare_*" \
               LANE_VIEW_SOURCES="$(LP_LANE_BUILD)/6_final.odb $(SDC_plc_lane) $(FLOW_COMMON) \
                 flow/views.tcl $(LP_LANE_BUILD)/6_final_SS.spef" \
               LANE_VIEW_SETTINGS=6_final \
               TOP_SDC=constraints/lp_top_MODE.sdc HANDOFF_SDC_plc_top=constraints/lp_top_MODE.sdc

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# Every own check of release 1.3 on the gated-clock levels, and the static
# drop with the register files at the specification's power at both levels
LP_LEVEL_CHECKS := $(foreach level,$(LP_LANE) $(LP_TOP),check-spare-distance-$(level) \
                     self-test-spare-roles-$(level) check-ir-estimate-$(level) self-test-ir-estimate-$(level) \
                     equivalence-$(level)) \
                   check-gate-test-enable self-test-gate-test-enable check-reset-paths self-test-reset-paths

lp-checks: lp-view $(LP_LANE_BUILD)/scan_chains.txt $(LP_TOP_BUILD)/scan_chains.txt $(LP_GATE_MODELS)
	@status=0; \
	for target in $(LP_LEVEL_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	$(MAKE) --no-print-directory checks $(LP_VIEW_ARGS) || status=1; \
	$(MAKE) --no-print-directory flow-gate $(LP_VIEW_ARGS) || status=1; \
	exit $$status

# Each register-file clock pin behind its own gate, whose test enable is
# scan_en. The locked bench never drives shift, so a test enable tied low
# would be seen by no other check.
gate_test_enable = python3 checks/gate_test_enable.py $(LP_LANE_BUILD)/6_final.v

check-gate-test-enable: $(LP_LANE_BUILD)/6_final.v
	$(gate_test_enable)

self-test-gate-test-enable: $(LP_LANE_BUILD)/6_final.v
	@mkdir -p $(SELF_TEST_DIR)/gates
	$(gate_test_enable) --self-test $(SELF_TEST_DIR)/gates

.PHONY: check-gate-test-enable self-test-gate-test-enable

# -----------------------------------------------------------------------------
# Paths from the reset ports
# -----------------------------------------------------------------------------

# Preset and clear arcs timed, every path from rst_n or axil_rst_n must end
# at a pin that the top's reset exceptions name. The self-test runs the
# check with the same constraints on the 1.3 top, whose AXI4-Lite reset
# stages reach the core through logic, and passes only if it fails there on
# the intake and command registers.
LP_RESET_DIR := $(LP_BUILD)/reset_paths
LP_RESET_SDC := constraints/lp_top_func.sdc

reset_paths = @mkdir -p $(LP_RESET_DIR) && RESET_LIBERTY="$(LIBS_SS) $(2)" RESET_NETLISTS=$(1) \
                RESET_SDC=$(LP_RESET_SDC) RESET_OUT=$(LP_RESET_DIR)/$(3).txt \
                $(check_run) checks/reset_paths.tcl > $(LP_RESET_DIR)/$(3).log 2>&1 \
                || { tail -n 5 $(LP_RESET_DIR)/$(3).log; echo "reset paths: the timing run stopped"; exit 1; }

check-reset-paths: $(LP_TOP_BUILD)/6_final.v $(LP_LANE_BUILD)/plc_lane_SS.lib
	$(call reset_paths,$(LP_TOP_BUILD)/6_final.v,$(LP_LANE_BUILD)/plc_lane_SS.lib,$(LP_TOP))
	python3 checks/reset_paths.py $(LP_RESET_DIR)/$(LP_TOP).txt

self-test-reset-paths: $(BUILD)/$(ECO2_LEVEL)/6_final.v $(BUILD)/$(SPARE_LANE)/plc_lane_SS.lib
	$(call reset_paths,$(BUILD)/$(ECO2_LEVEL)/6_final.v,$(BUILD)/$(SPARE_LANE)/plc_lane_SS.lib,$(ECO2_LEVEL))
	python3 checks/reset_paths.py $(LP_RESET_DIR)/$(ECO2_LEVEL).txt \
	  --expect-unconstrained 'u_expander\..*bin_ready' --expect-unconstrained 'u_cmd\..*clear_pending' \
	  --expect-unconstrained 'u_cmd\..*flush_pending' --expect-unconstrained 'u_cmd\..*clear_first'

.PHONY: check-reset-paths self-test-reset-paths

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# Release 1.4 hands off the gated-clock lane and top with their spares, and
# the power breakdown of both levels from their sign-off runs
LP_POWER_INPUTS := $(foreach level,$(LP_LANE) $(LP_TOP),$(BUILD)/signoff/$(level)/report.json \
                     $(BUILD)/signoff/$(level)/power/instances.tsv $(BUILD)/$(level)/6_final.v)

handoff: lp-view $(LP_LANE_BUILD)/scan_chains.txt $(LP_TOP_BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory handoff-levels $(LP_VIEW_ARGS) HANDOFF_DIR=$(BUILD)/handoff HANDOFF_SPARES=1
	$(call require,$(LP_POWER_INPUTS),handoff)
	@$(power_breakdown) --lane $(LP_LANE)=handoff --top $(LP_TOP)=handoff $(POWER_GOALS) \
	  --output $(BUILD)/handoff/power_breakdown.rst
	@echo "hand-off 1.4: $(BUILD)/handoff, power breakdown in $(BUILD)/handoff/power_breakdown.rst"

.PHONY: lp-view lp-checks handoff

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# The lane with its 20 register-file clock gates in red and the early macro
# branch in yellow; the top as routed, whose lanes hold the same gates
doc/images/plc_lane_lp.png: $(LP_LANE_BUILD)/6_final.def eco/region_picture.py
	python3 eco/region_picture.py $< --lef $(CELL_LEFS) $(MACRO_LEFS_plc_lane) --region 0 0 116.64 102.87 \
	  --margin 0 --new '*u_read_gate*' '*u_write_gate*' --clock 'early_macro_*' --scale 8 -o $@

doc/images/plc_top_lp.png: $(LP_TOP_BUILD)/6_final.def flow/image.tcl
	@$(call lp_env,$(LP_TOP_FLOW)) BUILD_DIR=$(LP_TOP_BUILD) QT_QPA_PLATFORM=offscreen IMAGE=$@ IMAGE_STAGE=6_final \
	  openroad -no_init -no_splash -threads 1 -exit flow/image.tcl > $(LP_TOP_BUILD)/image.log 2>&1 \
	  || { tail -20 $(LP_TOP_BUILD)/image.log; exit 1; }

lp-images: doc/images/plc_lane_lp.png doc/images/plc_top_lp.png
.PHONY: lp-images
