# =============================================================================
# handoff.mk : hand-off views of both levels
# =============================================================================

# Views are collected from the final files that the layout flow leaves in
# $(BUILD)/LEVEL and never name a flow stage as a prerequisite. A stage's
# stamp holds the build folder's path and the current scripts, so in a copied
# build folder, or after any script has changed, make would otherwise run the
# whole layout again. The final files are checked and summed instead, and a
# view is made again only when that sum changes.

.PHONY: handoff-levels

HANDOFF_DIR     ?= $(BUILD)/handoff_1_0
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_SDC_plc_lane ?= constraints/plc_lane_MODE.sdc
HANDOFF_SDC_plc_top  ?= constraints/plc_top_MODE.sdc

# Set for a release with spare cells, whose lists are handed off too
HANDOFF_SPARES  ?=

# The lane's LEF and Liberty are those that the top was built and signed off
# with. The top's are written here, since the flow writes them only on
# request and through its stage stamps.
HANDOFF_FLOW_VIEWS := plc_lane

handoff_run = $(call flow_env,$(1)) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
              $(ROUTER_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_views.tcl

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Copied files as SOURCE:NAME pairs
handoff_copies = $(BUILD)/$(1)/6_final.gds:$(1).gds \
                 $(BUILD)/$(1)/6_final.v:$(1).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/6_final_$(corner).spef:$(1)_$(corner).spef) \
                 $(if $(filter $(1),$(HANDOFF_FLOW_VIEWS)), \
                   $(BUILD)/$(1)/$(1).lef:$(1).lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib:$(1)_$(corner).lib)) \
                 $(if $(HANDOFF_SPARES),$(BUILD)/$(1)/spare_cells.tsv:$(1)_spares.tsv)

# Views written by flow/handoff_views.tcl
handoff_written = $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) \
                  $(if $(filter $(1),$(HANDOFF_FLOW_VIEWS)),, \
                    $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib))

# Everything a level's views are made from, the lane's views included for
# the top
handoff_inputs = $(BUILD)/$(1)/6_final.odb $(foreach pair,$(handoff_copies),$(firstword $(subst :, ,$(pair)))) \
                 $(SDC_$(1)) $(filter $(BUILD)/%,$(FLOW_LEFS_$(1)) $(call flow_libs_$(1),SS) \
                   $(call flow_libs_$(1),TT) $(call flow_libs_$(1),FF)) \
                 flow/setup.tcl flow/handoff_views.tcl

handoff_settings = $(FLOW_LEFS_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(call flow_libs_$(1),$(corner))) \
                   $(HANDOFF_FLOW_VIEWS)

# Manifest entries as NAME=MAKER=SOURCES, the sources separated by commas
handoff_join    = $(subst $(space),$(comma),$(strip $(1)))
handoff_spefs   = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/6_final_$(corner).spef)
handoff_entries = $(foreach pair,$(handoff_copies),$(lastword $(subst :, ,$(pair)))=copy=$(firstword $(subst :, ,$(pair)))) \
                  $(foreach name,$(handoff_written),$(name)=flow/handoff_views.tcl=$(call handoff_join, \
                    $(BUILD)/$(1)/6_final.odb \
                    $(if $(filter %.sdc,$(name)),$(handoff_spefs) $(subst MODE,$(patsubst $(1)_%.sdc,%,$(name)),$(HANDOFF_SDC_$(1)))) \
                    $(if $(filter %.lib,$(name)),$(BUILD)/$(1)/6_final_$(patsubst $(1)_%.lib,%,$(name)).spef \
                      $(HANDOFF_DIR)/$(1)/$(1)_func.sdc)))

# Lane views are current when the sum over their sources equals the one in
# the views' stamp and each view was written after that stamp. The final
# stage may write a database of the same content again, so its date alone
# says nothing.
handoff_check_views = $(if $(filter $(1),$(HANDOFF_FLOW_VIEWS)), \
                        [ "$(LANE_VIEW_STAGE)" = 6_final ] \
                        || { echo "hand-off of $(1): views are written from $(LANE_VIEW_STAGE) and not from the final database"; exit 1; }; \
                        [ -s $(BUILD)/$(1)/views.stamp ] \
                        || { echo "hand-off of $(1): $(BUILD)/$(1)/views.stamp is missing"; exit 1; }; \
                        { md5sum $(LANE_VIEW_SOURCES) && echo '$(LANE_VIEW_SETTINGS)'; } | md5sum \
                          | cmp -s - $(BUILD)/$(1)/views.stamp \
                        || { echo "hand-off of $(1): the views' stamp does not match 6_final.odb: build the top first"; exit 1; }; \
                        for view in $(BUILD)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib); do \
                          [ ! $(BUILD)/$(1)/views.stamp -nt $$$$view ] \
                          || { echo "hand-off of $(1): $$$$view is older than its stamp"; exit 1; }; \
                        done,true)

# -----------------------------------------------------------------------------
# Views of one level
# -----------------------------------------------------------------------------

define handoff_level

# Final files checked and summed
$(HANDOFF_WORK)/$(1)/inputs.stamp: FORCE
	@for file in $(call handoff_inputs,$(1)); do \
	  [ -s $$$$file ] || { echo "hand-off of $(1): $$$$file is missing, build the level first"; exit 1; }; \
	done
	@$(call handoff_check_views,$(1))
	$(call update_stamp,$(HANDOFF_WORK)/$(1)/inputs.stamp,$(call handoff_inputs,$(1)),$(call handoff_settings,$(1)))

# Copies
$(HANDOFF_WORK)/$(1)/copies.stamp: $(HANDOFF_WORK)/$(1)/inputs.stamp
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@for pair in $(call handoff_copies,$(1)); do \
	  cp $$$${pair%%:*} $(HANDOFF_DIR)/$(1)/$$$${pair#*:} || exit 1; \
	done
	@touch $$@

# SDC of each mode
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc): \
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/inputs.stamp
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/$(1)
	@echo "hand-off SDC of $(1), $$*: $(HANDOFF_WORK)/$(1)/$$*_sdc.log"
	@HANDOFF_VIEW=sdc HANDOFF_OUTPUT=$$@ HANDOFF_SDC=$(subst MODE,$$*,$(HANDOFF_SDC_$(1))) \
	  $(call handoff_run,$(1)) > $(HANDOFF_WORK)/$(1)/$$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$$*_sdc.log; rm -f $$@; exit 1; }

# Abstract
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/inputs.stamp
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/$(1)
	@echo "hand-off LEF of $(1): $(HANDOFF_WORK)/$(1)/lef.log"
	@HANDOFF_VIEW=lef HANDOFF_OUTPUT=$$@ \
	  $(call handoff_run,$(1)) > $(HANDOFF_WORK)/$(1)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/lef.log; rm -f $$@; exit 1; }

# Timing view of each corner, one session each
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib): \
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1)_func.sdc
	@echo "hand-off Liberty of $(1), $$*: $(HANDOFF_WORK)/$(1)/$$*_lib.log"
	@HANDOFF_VIEW=lib HANDOFF_OUTPUT=$$@ HANDOFF_SDC=$$< CORNER=$$* \
	  $(call handoff_run,$(1)) > $(HANDOFF_WORK)/$(1)/$$*_lib.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$$*_lib.log; rm -f $$@; exit 1; }

# Manifest: file, bytes, SHA-256, what made it and from what
$(HANDOFF_DIR)/$(1)/manifest.tsv: $(HANDOFF_WORK)/$(1)/copies.stamp \
                                  $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_written,$(1)))
	@{ printf 'file\tbytes\tsha256\tmade_by\tmade_from\n'; \
	   for entry in $(call handoff_entries,$(1)); do \
	     IFS== read -r name maker sources <<< "$$$$entry"; \
	     path=$(HANDOFF_DIR)/$(1)/$$$$name; \
	     [ -s $$$$path ] || { echo "hand-off of $(1): $$$$path is missing" >&2; exit 1; }; \
	     printf '%s\t%s\t%s\t%s\t%s\n' $$$$name $$$$(stat -c %s $$$$path) \
	       $$$$(sha256sum $$$$path | cut -d' ' -f1) $$$$maker $$$$sources || exit 1; \
	   done; } > $$@.new && mv $$@.new $$@
	@echo "hand-off of $(1): $$@"

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

handoff-levels: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/manifest.tsv)
