# =============================================================================
# lp.mk : release 1.4, gated register-file clocks
# =============================================================================

LP_LANE  := plc_lane_lp
LP_TOP   := plc_top_lp
LP_BUILD := $(BUILD)/lp

# -----------------------------------------------------------------------------
# Revision 3 RTL with the gated register-file clocks
# -----------------------------------------------------------------------------

# A copy of the revision 3 RTL with the third patch
LP_RTL_DIR  := $(LP_BUILD)/rtl
LP_RTL_DONE := $(LP_RTL_DIR)/patched.stamp

$(LP_BUILD)/rtl.stamp: FORCE
	$(call update_stamp,$@,$(sort $(shell find rtl -type f)) eco/rtl.patch eco2/rtl.patch lp/rtl.patch,)

$(LP_RTL_DONE): $(LP_BUILD)/rtl.stamp $(ECO2_RTL_DONE)
	@rm -rf $(LP_RTL_DIR)
	@cp -r $(ECO2_RTL_DIR) $(LP_RTL_DIR)
	@rm -f $(LP_RTL_DIR)/patched.stamp
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_RTL_DIR) < lp/rtl.patch > $(LP_BUILD)/rtl_patch.log \
	  || { cat $(LP_BUILD)/rtl_patch.log; rm -rf $(LP_RTL_DIR); exit 1; }
	@touch $@

.PHONY: lp-rtl
lp-rtl: $(LP_RTL_DONE)
