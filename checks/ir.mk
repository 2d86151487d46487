# =============================================================================
# ir.mk : static drop estimate at the specification's macro power
# =============================================================================

.PHONY: check-ir-estimate self-test-ir-estimate

# Sign-off takes each register file's power from Liberty, several times the
# specification's figure. This estimate solves the top's grid with the power
# of the last sign-off runs of both levels, each register file at the
# specification's figure, and the feed points of the top's configuration.
IR_MACRO_MW   := fakeregfile_128x64=2.0 fakeregfile_64x64=1.2
IR_VOLTS      := 0.70
IR_LIMIT      := 2.0
IR_DIR        := $(BUILD)/checks/ir
IR_TOP_POWER  ?= $(BUILD)/signoff/plc_top/power/instances.tsv
IR_LANE_POWER ?= $(BUILD)/signoff/plc_lane/power/instances.tsv
IR_INPUTS      = $(BUILD)/plc_top/6_final.def $(BUILD)/plc_lane/plc_lane.lef $(IR_TOP_POWER) $(IR_LANE_POWER)

ir_run = $(ROUTER_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# $(call ir_estimate,OUT,MACRO_MW)
define ir_estimate
	@mkdir -p $(1)
	@echo "static drop estimate: $(1)/ir_estimate.log"
	@IR_LEFS="$(TECH_LEF) $(CELL_LEFS) $(BUILD)/plc_lane/plc_lane.lef" \
	  IR_DEF=$(BUILD)/plc_top/6_final.def IR_POWER=$(IR_TOP_POWER) \
	  IR_BLOCKS="plc_lane=$(IR_LANE_POWER)" IR_MACRO_MW="$(2)" \
	  IR_SOURCES=signoff/plc_top.toml IR_VOLTS=$(IR_VOLTS) IR_LIMIT=$(IR_LIMIT) IR_OUT=$(1) \
	  $(ir_run) checks/ir_estimate.tcl > $(1)/ir_estimate.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR) ir_estimate|^ir_estimate: ' $(1)/ir_estimate.log; \
	  grep -q -E '^(PASS|FAIL) ir_estimate' $(1)/ir_estimate.log \
	    || echo "ERROR ir_estimate: no verdict, see $(1)/ir_estimate.log"; \
	  exit $$status
endef

check-ir-estimate:
	$(call require,$(IR_INPUTS),ir_estimate)
	$(call ir_estimate,$(IR_DIR),$(IR_MACRO_MW))

# Self-test: the register files at twenty times the specification's power must
# miss the limit
IR_RAISED_MW := fakeregfile_128x64=40.0 fakeregfile_64x64=24.0

self-test-ir-estimate:
	$(call require,$(IR_INPUTS),ir_estimate)
	@! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory IR_DIR=$(SELF_TEST_DIR)/ir \
	  IR_MACRO_MW="$(IR_RAISED_MW)" check-ir-estimate \
	  || { echo "self-test-ir-estimate FAILED: the estimate passed at twenty times the macro power"; exit 1; }
	@grep -q '^FAIL ir_estimate' $(SELF_TEST_DIR)/ir/ir_estimate.log \
	  || { echo "self-test-ir-estimate FAILED: the run ended without a drop verdict"; exit 1; }
	@echo "self-test-ir-estimate passed: the estimate failed at twenty times the macro power, as it must"

CHECK_TARGETS += check-ir-estimate
SELF_TESTS    += self-test-ir-estimate

# -----------------------------------------------------------------------------
# Gated-clock levels
# -----------------------------------------------------------------------------

# With gated clocks a register file's Liberty power can fall below the
# specification's figure, so sign-off's drop is no longer the conservative
# one. Each 1.4 level is estimated at the specification's figures, the lane
# on its own grid fed along its supply pins, the top with each lane at its
# own sign-off run.
IR_DEF_plc_lane_lp     = $(BUILD)/plc_lane_lp/6_final.def
IR_POWER_plc_lane_lp   = $(BUILD)/signoff/plc_lane_lp/power/instances.tsv
IR_LEFS_plc_lane_lp    = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_plc_lane)
IR_BLOCKS_plc_lane_lp  =
IR_SOURCES_plc_lane_lp =
IR_LIMIT_plc_lane_lp   = 1.0

IR_DEF_plc_top_lp      = $(BUILD)/plc_top_lp/6_final.def
IR_POWER_plc_top_lp    = $(BUILD)/signoff/plc_top_lp/power/instances.tsv
IR_LEFS_plc_top_lp     = $(TECH_LEF) $(CELL_LEFS) $(BUILD)/plc_lane_lp/plc_lane.lef
IR_BLOCKS_plc_top_lp   = plc_lane=$(BUILD)/signoff/plc_lane_lp/power/instances.tsv
IR_SOURCES_plc_top_lp  = signoff/plc_top_lp.toml
IR_LIMIT_plc_top_lp    = 2.0

# The lane's grid passes at twenty times the stated power, so its self-test
# raises the register files fifty times
IR_RAISED_MW_plc_lane_lp := fakeregfile_128x64=100.0 fakeregfile_64x64=60.0
IR_RAISED_MW_plc_top_lp  := $(IR_RAISED_MW)

ir_level_inputs = $(IR_DEF_$(1)) $(IR_POWER_$(1)) $(filter-out $(TECH_LEF) $(CELL_LEFS),$(IR_LEFS_$(1))) \
                  $(patsubst plc_lane=%,%,$(IR_BLOCKS_$(1)))

# $(call ir_estimate_level,LEVEL,OUT,MACRO_MW)
define ir_estimate_level
	@mkdir -p $(2)
	@echo "static drop estimate of $(1): $(2)/ir_estimate.log"
	@IR_LEFS="$(IR_LEFS_$(1))" IR_DEF=$(IR_DEF_$(1)) IR_POWER=$(IR_POWER_$(1)) \
	  IR_BLOCKS="$(IR_BLOCKS_$(1))" IR_MACRO_MW="$(3)" \
	  IR_SOURCES="$(IR_SOURCES_$(1))" IR_VOLTS=$(IR_VOLTS) IR_LIMIT=$(IR_LIMIT_$(1)) IR_OUT=$(2) \
	  $(ir_run) checks/ir_estimate.tcl > $(2)/ir_estimate.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR) ir_estimate|^ir_estimate: ' $(2)/ir_estimate.log; \
	  grep -q -E '^(PASS|FAIL) ir_estimate' $(2)/ir_estimate.log \
	    || { echo "ERROR ir_estimate: no verdict, see $(2)/ir_estimate.log"; status=1; }; \
	  exit $$status
endef

.PHONY: check-ir-estimate-plc_lane_lp check-ir-estimate-plc_top_lp \
        self-test-ir-estimate-plc_lane_lp self-test-ir-estimate-plc_top_lp

define ir_level_targets
check-ir-estimate-$(1):
	$$(call require,$$(call ir_level_inputs,$(1)),ir_estimate)
	$$(call ir_estimate_level,$(1),$$(IR_DIR)/$(1),$$(IR_MACRO_MW))

self-test-ir-estimate-$(1):
	$$(call require,$$(call ir_level_inputs,$(1)),ir_estimate)
	@! $$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory IR_DIR=$$(SELF_TEST_DIR)/ir \
	  IR_MACRO_MW="$$(IR_RAISED_MW_$(1))" check-ir-estimate-$(1) \
	  || { echo "self-test-ir-estimate-$(1) FAILED: the estimate passed with raised macro power"; exit 1; }
	@grep -q '^FAIL ir_estimate' $$(SELF_TEST_DIR)/ir/$(1)/ir_estimate.log \
	  || { echo "self-test-ir-estimate-$(1) FAILED: the run ended without a drop verdict"; exit 1; }
	@echo "self-test-ir-estimate-$(1) passed: the estimate failed with raised macro power, as it must"
endef

$(foreach level,plc_lane_lp plc_top_lp,$(eval $(call ir_level_targets,$(level))))
