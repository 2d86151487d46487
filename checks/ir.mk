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
