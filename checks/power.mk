# =============================================================================
# power.mk : power breakdown tables of the run records
# =============================================================================

.PHONY: power-breakdown-1.3 self-test-power-breakdown

# Each level is named with the sign-off run that measured it. A later
# release adds its own levels beside these, for example
# --lane plc_lane_lp=RUN --top plc_top_lp=RUN, and writes its own fragment.
POWER_LEVELS_1_3 := --lane plc_lane_spare=W6 --top plc_top_eco2=W11
POWER_GOALS      := --goal lane=signoff/plc_lane_lp.limits.toml --goal top=signoff/plc_top_lp.limits.toml
POWER_INPUTS_1_3 := $(foreach level,plc_lane_spare plc_top_eco2,$(BUILD)/signoff/$(level)/report.json \
                      $(BUILD)/signoff/$(level)/power/instances.tsv $(BUILD)/$(level)/6_final.v)

power_breakdown = python3 checks/power_breakdown.py --signoff $(BUILD)/signoff --build $(BUILD)

# The fragment is committed, since runs/power.rst includes its tables
power-breakdown-1.3:
	$(call require,$(POWER_INPUTS_1_3),power_breakdown)
	@$(power_breakdown) $(POWER_LEVELS_1_3) $(POWER_GOALS) --output runs/power_1_3.rst

# Bad copies of the lane's inputs: a register file's line and a filler's line
# removed, two columns swapped, a figure missing and an activity line garbled.
# Each must stop the script, and the inputs as they are must pass.
self-test-power-breakdown:
	$(call require,$(POWER_INPUTS_1_3),power_breakdown)
	@mkdir -p $(SELF_TEST_DIR)/power
	@$(power_breakdown) --lane plc_lane_spare=W6 --self-test $(SELF_TEST_DIR)/power

SELF_TESTS += self-test-power-breakdown

# Release 1.4 beside 1.3, from the sign-off runs of both releases
POWER_LEVELS_1_4 := --lane plc_lane_spare=W6 --top plc_top_eco2=W11 --lane plc_lane_lp=G2 --top plc_top_lp=G3
POWER_INPUTS_1_4 := $(POWER_INPUTS_1_3) $(foreach level,plc_lane_lp plc_top_lp,$(BUILD)/signoff/$(level)/report.json \
                      $(BUILD)/signoff/$(level)/power/instances.tsv $(BUILD)/$(level)/6_final.v)

power-breakdown-1.4:
	$(call require,$(POWER_INPUTS_1_4),power_breakdown)
	@$(power_breakdown) $(POWER_LEVELS_1_4) $(POWER_GOALS) --output runs/power_1_4.rst

.PHONY: power-breakdown-1.4
