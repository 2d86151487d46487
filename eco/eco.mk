# =============================================================================
# eco.mk : ECO 1 of the top, the stall counter on the release 1.0 layout
# =============================================================================

ECO_LEVEL := plc_top_eco
ECO_BUILD := $(BUILD)/$(ECO_LEVEL)

# -----------------------------------------------------------------------------
# Patched RTL
# -----------------------------------------------------------------------------

# The release 1.0 RTL stays as it is, and the ECO's RTL is a patched copy.
ECO_RTL_DIR  := $(ECO_BUILD)/rtl
ECO_RTL_DONE := $(ECO_RTL_DIR)/patched.stamp

$(ECO_BUILD)/rtl.stamp: FORCE
	$(call update_stamp,$@,$(sort $(shell find rtl -type f)) eco/rtl.patch,)

$(ECO_RTL_DONE): $(ECO_BUILD)/rtl.stamp
	@rm -rf $(ECO_RTL_DIR)
	@cp -r rtl $(ECO_RTL_DIR)
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_RTL_DIR) < eco/rtl.patch > $(ECO_BUILD)/rtl_patch.log \
	  || { cat $(ECO_BUILD)/rtl_patch.log; rm -rf $(ECO_RTL_DIR); exit 1; }
	@touch $@

eco-rtl: $(ECO_RTL_DONE)

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The same script and settings as the 1.0 top. The netlist is the reference
# of the ECO's equivalence and the source of its new logic.
TOP_$(ECO_LEVEL)         := plc_top
SYNTH_SDC_$(ECO_LEVEL)   := constraints/plc_top_func.sdc
SOURCES_$(ECO_LEVEL)     := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(SOURCES_plc_top))
SDC_$(ECO_LEVEL)         := $(SDC_plc_top)
BLACKBOXES_$(ECO_LEVEL)  := $(BLACKBOXES_plc_top)
PARAMETERS_$(ECO_LEVEL)  := $(PARAMETERS_plc_top)
EQUIV_DIR_$(ECO_LEVEL)   := $(realpath $(BUILD))/$(ECO_LEVEL)/equivalence

$(ECO_BUILD)/1_synth.stamp: | $(ECO_RTL_DONE)

.PHONY: eco-rtl eco-synth
eco-synth: $(ECO_BUILD)/1_synth.v
