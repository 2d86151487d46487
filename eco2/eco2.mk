# =============================================================================
# eco2.mk : ECO 2 of the top, metal-only on the release 1.2 layout
# =============================================================================

ECO2_LEVEL := plc_top_eco2
ECO2_BUILD := $(BUILD)/$(ECO2_LEVEL)

# -----------------------------------------------------------------------------
# Revision 3 RTL
# -----------------------------------------------------------------------------

# A copy of the revision 2 RTL with the second patch
ECO2_RTL_DIR  := $(ECO2_BUILD)/rtl
ECO2_RTL_DONE := $(ECO2_RTL_DIR)/patched.stamp

$(ECO2_BUILD)/rtl.stamp: FORCE
	$(call update_stamp,$@,$(sort $(shell find rtl -type f)) eco/rtl.patch eco2/rtl.patch,)

$(ECO2_RTL_DONE): $(ECO2_BUILD)/rtl.stamp $(ECO_RTL_DONE)
	@rm -rf $(ECO2_RTL_DIR)
	@cp -r $(ECO_RTL_DIR) $(ECO2_RTL_DIR)
	@rm -f $(ECO2_RTL_DIR)/patched.stamp
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_RTL_DIR) < eco2/rtl.patch > $(ECO2_BUILD)/rtl_patch.log \
	  || { cat $(ECO2_BUILD)/rtl_patch.log; rm -rf $(ECO2_RTL_DIR); exit 1; }
	@touch $@

# -----------------------------------------------------------------------------
# Synthesis of the revision 3 RTL
# -----------------------------------------------------------------------------

# The same script and settings as the 1.0 top. The netlist is the reference
# of the ECO's equivalence; no cell of it enters the layout.
TOP_$(ECO2_LEVEL)        := plc_top
SYNTH_SDC_$(ECO2_LEVEL)  := constraints/plc_top_func.sdc
SOURCES_$(ECO2_LEVEL)    := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(SOURCES_plc_top))
SDC_$(ECO2_LEVEL)        := $(SDC_plc_top)
BLACKBOXES_$(ECO2_LEVEL) := $(BLACKBOXES_plc_top)
PARAMETERS_$(ECO2_LEVEL) := $(PARAMETERS_plc_top)
EQUIV_DIR_$(ECO2_LEVEL)  := $(realpath $(BUILD))/$(ECO2_LEVEL)/equivalence

$(ECO2_BUILD)/1_synth.stamp: | $(ECO2_RTL_DONE)

.PHONY: eco2-rtl eco2-synth
eco2-rtl: $(ECO2_RTL_DONE)
eco2-synth: $(ECO2_BUILD)/1_synth.v
