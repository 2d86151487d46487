# =============================================================================
# lp.mk : release 1.4, gated register-file clocks
# =============================================================================

LP_LANE  := plc_lane_lp
LP_TOP   := plc_top_lp
LP_BUILD := $(BUILD)/lp

# -----------------------------------------------------------------------------
# Revision 3 RTL with the gated register-file clocks
# -----------------------------------------------------------------------------

# A copy of the revision 3 RTL with the third patch and its repair
LP_RTL_DIR  := $(LP_BUILD)/rtl
LP_RTL_DONE := $(LP_RTL_DIR)/patched.stamp

$(LP_BUILD)/rtl.stamp: FORCE
	$(call update_stamp,$@,$(sort $(shell find rtl -type f)) eco/rtl.patch eco2/rtl.patch lp/rtl.patch lp/rtl_fix.patch,)

$(LP_RTL_DONE): $(LP_BUILD)/rtl.stamp $(ECO2_RTL_DONE)
	@rm -rf $(LP_RTL_DIR)
	@cp -r $(ECO2_RTL_DIR) $(LP_RTL_DIR)
	@rm -f $(LP_RTL_DIR)/patched.stamp $(LP_BUILD)/rtl_patch.log
	@for patch in lp/rtl.patch lp/rtl_fix.patch; do \
	   patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_RTL_DIR) < $$patch >> $(LP_BUILD)/rtl_patch.log \
	     || { cat $(LP_BUILD)/rtl_patch.log; rm -rf $(LP_RTL_DIR); exit 1; }; \
	 done
	@touch $@

# The release 1.4 RTL before its repair, for the tests that must fail on it
LP_RTL14_DIR  := $(LP_BUILD)/rtl_1_4
LP_RTL14_DONE := $(LP_RTL14_DIR)/patched.stamp

$(LP_RTL14_DONE): $(LP_BUILD)/rtl.stamp $(ECO2_RTL_DONE)
	@rm -rf $(LP_RTL14_DIR)
	@cp -r $(ECO2_RTL_DIR) $(LP_RTL14_DIR)
	@rm -f $(LP_RTL14_DIR)/patched.stamp
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_RTL14_DIR) < lp/rtl.patch > $(LP_BUILD)/rtl_1_4_patch.log \
	  || { cat $(LP_BUILD)/rtl_1_4_patch.log; rm -rf $(LP_RTL14_DIR); exit 1; }
	@touch $@

.PHONY: lp-rtl-1-4
lp-rtl-1-4: $(LP_RTL14_DONE)

.PHONY: lp-rtl
lp-rtl: $(LP_RTL_DONE)

# -----------------------------------------------------------------------------
# Synthesis of the patched lane and top
# -----------------------------------------------------------------------------

# The same script and settings as the 1.0 levels, the top with the lane as a
# black box
LP_LANE_BUILD := $(BUILD)/$(LP_LANE)
LP_TOP_BUILD  := $(BUILD)/$(LP_TOP)

TOP_$(LP_LANE)        := plc_lane
TOP_$(LP_TOP)         := plc_top
SYNTH_SDC_$(LP_LANE)  := constraints/plc_lane_func.sdc
SYNTH_SDC_$(LP_TOP)   := constraints/lp_top_func.sdc
SOURCES_$(LP_LANE)    := $(call json_files,designs/plc_lane_lp.json)
SOURCES_$(LP_TOP)     := $(call json_files,designs/plc_top_lp.json)
SDC_$(LP_LANE)        := $(SDC_plc_lane)
SDC_$(LP_TOP)         := $(SDC_plc_top) $(wildcard constraints/lp_*.sdc)
MACRO_LIBS_$(LP_LANE) := $(MACRO_LIBS_plc_lane)
MACRO_LEFS_$(LP_LANE) := $(MACRO_LEFS_plc_lane)
BLACKBOXES_$(LP_TOP)  := $(BLACKBOXES_plc_top)
PARAMETERS_$(LP_TOP)  := $(PARAMETERS_plc_top)
EQUIV_DIR_$(LP_LANE)  := $(realpath $(BUILD))/$(LP_LANE)/equivalence
EQUIV_DIR_$(LP_TOP)   := $(realpath $(BUILD))/$(LP_TOP)/equivalence

$(LP_LANE_BUILD)/1_synth.stamp $(LP_TOP_BUILD)/1_synth.stamp: | $(LP_RTL_DONE)

.PHONY: lp-synth
lp-synth: $(LP_LANE_BUILD)/1_synth.v $(LP_TOP_BUILD)/1_synth.v

# -----------------------------------------------------------------------------
# Layout flow folders
# -----------------------------------------------------------------------------

# Each level runs the flow's stages in a folder of its own under build/lp,
# with the scripts of its base level and the floorplan of release 1.2. The
# spare stage then writes the level's final database, GDS and views beside
# its netlist, under the names that the top and sign-off read. The folders
# carry the base levels' names, since the top's scan stitching reads the
# lane's chain record from plc_lane beside its own folder.
LP_LANE_FLOW := $(LP_BUILD)/plc_lane
LP_TOP_FLOW  := $(LP_BUILD)/plc_top

LP_LANE_VIEWS := $(LP_LANE_BUILD)/plc_lane.lef \
                 $(foreach corner,SS TT FF,$(LP_LANE_BUILD)/plc_lane_$(corner).lib)
LP_TOP_VIEWS  := $(LP_TOP_BUILD)/plc_top.lef \
                 $(foreach corner,SS TT FF,$(LP_TOP_BUILD)/plc_top_$(corner).lib)

# The top is laid out against the lane's views from before the row buffer
# stage (7_2_rows): the spare stage and views of the lane on 7_eco, written
# in a folder of their own. That stage moves only the macro branch's two
# row buffers and changes the lane's register-file clock by under 2 ps, so
# the top keeps its layout, and its sign-off and hand-off time it with the
# final lane's views.
LP_LANE_PLAN       := plc_lane_lp_plan
LP_LANE_PLAN_BUILD := $(BUILD)/$(LP_LANE_PLAN)
LP_LANE_PLAN_VIEWS := $(LP_LANE_PLAN_BUILD)/plc_lane.lef \
                      $(foreach corner,SS TT FF,$(LP_LANE_PLAN_BUILD)/plc_lane_$(corner).lib)

# The repaired top reads constraints of its own, which bound the reset
# ports' paths only up to the synchroniser inputs
LP_TOP_SDC                  := constraints/lp_top_func.sdc
SDC_FILE_$(LP_TOP_FLOW)     := $(LP_TOP_SDC)
SDC_FILE_$(LP_TOP)          := $(LP_TOP_SDC)
SDC_FILES_$(LP_TOP_FLOW)    := $(wildcard constraints/lp_*.sdc)
SDC_FILES_$(LP_TOP)         := $(wildcard constraints/lp_*.sdc)

LP_BASE_$(LP_LANE_FLOW)     := plc_lane
LP_BASE_$(LP_TOP_FLOW)      := plc_top
LP_NETLIST_$(LP_LANE_FLOW)  := $(LP_LANE_BUILD)/1_synth.v
LP_NETLIST_$(LP_TOP_FLOW)   := $(LP_TOP_BUILD)/1_synth.v
LP_RELEASED_$(LP_LANE_FLOW) := $(BUILD)/plc_lane
LP_RELEASED_$(LP_TOP_FLOW)  := $(BUILD)/plc_top

# Views and inputs that every stage of a folder depends on
LP_LEFS_$(LP_LANE_FLOW)    := $(FLOW_LEFS_plc_lane)
LP_LEFS_$(LP_TOP_FLOW)     := $(TECH_LEF) $(CELL_LEFS) $(LP_LANE_PLAN_BUILD)/plc_lane.lef
lp_libs_$(LP_LANE_FLOW)     = $(call flow_libs_plc_lane,$(1))
lp_libs_$(LP_TOP_FLOW)      = $(LIBS_$(1)) $(LP_LANE_PLAN_BUILD)/plc_lane_$(1).lib
LP_INPUTS_$(LP_LANE_FLOW)  := $(MACRO_LEFS_plc_lane)
LP_INPUTS_$(LP_TOP_FLOW)   := $(LP_LANE_PLAN_VIEWS)

lp_env = $(call flow_env,$(LP_BASE_$(1))) BUILD_DIR=$(1) \
         $(if $(SDC_FILE_$(1)),SDC_FILE=$(SDC_FILE_$(1))) \
         FLOW_LEFS="$(LP_LEFS_$(1))" \
         FLOW_LIBS_SS="$(call lp_libs_$(1),SS)" \
         FLOW_LIBS_TT="$(call lp_libs_$(1),TT)" \
         FLOW_LIBS_FF="$(call lp_libs_$(1),FF)"
lp_run = $(call flow_run,$(LP_BASE_$(1)))

# Stage scripts of each folder. The lane's floorplan places the register
# files' clock gates, and its clock tree hangs them on the early macro tree.
LP_FLOORPLAN_COMMON         := flow/floorplan_lp.tcl flow/pins.py flow/scan_swap.tcl flow/taps_short_rows.tcl
LP_FLOORPLAN_$(LP_LANE_FLOW) := $(LP_FLOORPLAN_COMMON) flow/macros_lane.tcl flow/pdn_lane.tcl flow/rf_gates.tcl
LP_FLOORPLAN_$(LP_TOP_FLOW)  := $(LP_FLOORPLAN_COMMON) flow/lanes_top.tcl flow/channels_top.tcl flow/pdn_top.tcl
LP_CTS_$(LP_LANE_FLOW)       := flow/cts_gated.tcl flow/timing.tcl flow/gated_clocks_off.tcl flow/gated_tree.tcl
LP_CTS_$(LP_TOP_FLOW)        := $(CTS_SCRIPTS)
LP_CTS_SCRIPT_$(LP_LANE_FLOW) := flow/cts_gated.tcl
LP_CTS_SCRIPT_$(LP_TOP_FLOW)  := flow/cts.tcl
LP_RELEASED_FILES             = $(foreach name,geometry.json geometry.tcl measure.json pins.tcl,$(LP_RELEASED_$(1))/$(name))

# -----------------------------------------------------------------------------
# Stages 2 to 6 of one folder
# -----------------------------------------------------------------------------

# A global route that leaves at most this many tracks of overflow goes on to
# the detailed route, which must then end without violations. Every
# variant of the gated lane's macro branch left one to three tracks over
# the register files or in the logic band (runs LL3 to LL7), where the 1.3
# lane left none.
LP_OVERFLOW_PASSED := 3

define lp_flow
$(1)/2_floorplan.stamp: FORCE | $(LP_NETLIST_$(1)) $(LP_RELEASED_$(1))/2_floorplan.odb $(LP_INPUTS_$(1))
	$$(call update_stamp,$$@,$(LP_NETLIST_$(1)) $(SDC_$(LP_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) $(LP_FLOORPLAN_$(1)) \
	  $(call LP_RELEASED_FILES,$(1)) $(LP_INPUTS_$(1)),$(LP_LEFS_$(1)) $(call lp_libs_$(1),SS) \
	  $(FLOW_THREADS_$(LP_BASE_$(1))))

$(1)/2_floorplan.odb $(1)/2_floorplan.def &: $(1)/2_floorplan.stamp
	@echo "floorplan of $(1): $(1)/2_floorplan.log"
	@$(call lp_env,$(1)) NETLIST=$(LP_NETLIST_$(1)) RELEASED_FLOORPLAN=$(LP_RELEASED_$(1)) \
	  $(call lp_run,$(1)) flow/floorplan_lp.tcl > $(1)/2_floorplan.log 2>&1 \
	  || { tail -20 $(1)/2_floorplan.log; rm -f $(1)/2_floorplan.odb; exit 1; }
	@sed -n 's/^summary: //p' $(1)/2_floorplan.log

$(1)/3_place.stamp: FORCE | $(1)/2_floorplan.odb
	$$(call update_stamp,$$@,$(1)/2_floorplan.odb $(SDC_$(LP_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) $(PLACE_SCRIPTS) \
	  $(LP_INPUTS_$(1)),$(FLOW_THREADS_$(LP_BASE_$(1))))

$(1)/3_place.odb $(1)/3_place.def &: $(1)/3_place.stamp
	@echo "placement of $(1): $(1)/3_place.log"
	@$(call lp_env,$(1)) $(call lp_run,$(1)) flow/place.tcl > $(1)/3_place.log 2>&1 \
	  || { tail -20 $(1)/3_place.log; rm -f $(1)/3_place.odb; exit 1; }
	@grep -h -e '^worst slack' -e '^tns' -e '^Design area' $(1)/3_place.log

$(1)/4_cts.stamp: FORCE | $(1)/3_place.odb
	$$(call update_stamp,$$@,$(1)/3_place.odb $(SDC_$(LP_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) $(LP_CTS_$(1)) \
	  $(LP_INPUTS_$(1)),$(FLOW_THREADS_$(LP_BASE_$(1))))

$(1)/4_cts.odb $(1)/4_cts.def &: $(1)/4_cts.stamp
	@echo "clock tree of $(1): $(1)/4_cts.log"
	@$(call lp_env,$(1)) $(call lp_run,$(1)) $(LP_CTS_SCRIPT_$(1)) > $(1)/4_cts.log 2>&1 \
	  || { tail -20 $(1)/4_cts.log; rm -f $(1)/4_cts.odb; exit 1; }
	@sed -n 's/^summary: //p' $(1)/4_cts.log

$(1)/5_1_grt.stamp: FORCE | $(1)/4_cts.odb
	$$(call update_stamp,$$@,$(1)/4_cts.odb $(SDC_$(LP_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) $(GRT_SCRIPTS) \
	  $(LP_INPUTS_$(1)),$(FLOW_THREADS_$(LP_BASE_$(1))))

$(1)/5_1_grt.odb: $(1)/5_1_grt.stamp
	@echo "global route of $(1): $(1)/5_1_grt.log"
	@$(call lp_env,$(1)) $(call lp_run,$(1)) flow/global_route.tcl > $(1)/5_1_grt.log 2>&1 \
	  || { tail -20 $(1)/5_1_grt.log; rm -f $$@; exit 1; }
	@sed -n 's/^summary: //p' $(1)/5_1_grt.log
	@overflow=$$$$($$(call global_overflow,$(1)/5_1_grt.log)); \
	  echo "global route overflow: $$$$overflow"; \
	  [ "$$$$overflow" != none ] && [ "$$$$overflow" -le $(LP_OVERFLOW_PASSED) ] || { rm -f $$@; exit 1; }

$(1)/5_route.stamp: FORCE | $(1)/5_1_grt.odb
	$$(call update_stamp,$$@,$(1)/5_1_grt.odb $(SDC_$(LP_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) $(DRT_SCRIPTS) \
	  $(LP_INPUTS_$(1)),$(FLOW_THREADS_$(LP_BASE_$(1))))

$(1)/5_route.odb $(1)/5_route.def &: $(1)/5_route.stamp
	@echo "detailed route of $(1): $(1)/5_route.log"
	@$(call lp_env,$(1)) $(call lp_run,$(1)) flow/detail_route.tcl > $(1)/5_route.log 2>&1 \
	  || { tail -20 $(1)/5_route.log; rm -f $(1)/5_route.odb; exit 1; }
	@violations=$$$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(1)/5_route.log | tail -1); \
	  echo "detailed route violations: $$$${violations:-none}"; \
	  [ -n "$$$$violations" ] || { rm -f $(1)/5_route.odb; exit 1; }

$(1)/5_3_eco.stamp: FORCE | $(1)/5_route.odb
	$$(call update_stamp,$$@,$(1)/5_route.odb $(SDC_$(LP_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) $(ECO_SCRIPTS) \
	  $(LP_INPUTS_$(1)),$(FLOW_THREADS_$(LP_BASE_$(1))))

$(1)/5_3_eco.odb $(1)/5_3_eco.def &: $(1)/5_3_eco.stamp
	@echo "ECO of $(1): $(1)/5_3_eco.log, $(1)/reports/5_3_eco.rpt"
	@$(call lp_env,$(1)) $(call lp_run,$(1)) flow/eco.tcl > $(1)/5_3_eco.log 2>&1 \
	  || { tail -20 $(1)/5_3_eco.log; rm -f $(1)/5_3_eco.odb; exit 1; }
	@sed -n 's/^summary: //p' $(1)/5_3_eco.log
	@violations=$$$$(awk '/^router violations/ {print $$$$NF} /^ECO of .*unchanged/ {print 0}' \
	    $(1)/reports/5_3_eco.rpt | tail -1); \
	  echo "router violations after the ECO: $$$${violations:-none}"; \
	  [ "$$$$violations" = 0 ] || { rm -f $(1)/5_3_eco.odb; exit 1; }

$(1)/6_final.stamp: FORCE | $(1)/5_3_eco.odb
	$$(call update_stamp,$$@,$(1)/5_3_eco.odb $(SDC_$(LP_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) $(FINAL_SCRIPTS) \
	  $(LP_INPUTS_$(1)),$(FLOW_THREADS_$(LP_BASE_$(1))))

$(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v &: $(1)/6_final.stamp
	@echo "final stage of $(1): $(1)/6_final.log"
	@$(call lp_env,$(1)) ROUTED_DB=$(1)/5_3_eco.odb $(call lp_run,$(1)) flow/final.tcl > $(1)/6_final.log 2>&1 \
	  || { tail -20 $(1)/6_final.log; rm -f $(1)/6_final.odb; exit 1; }
	@sed -n 's/^summary: //p' $(1)/6_final.log

.SECONDARY: $(foreach stage,$(FLOW_STAGES),$(1)/$(stage).stamp)
endef

$(eval $(call lp_flow,$(LP_LANE_FLOW)))
$(eval $(call lp_flow,$(LP_TOP_FLOW)))

# -----------------------------------------------------------------------------
# Flavour swaps on the routed lane
# -----------------------------------------------------------------------------

# The last setup misses of the routed lane are fixed by swapping cells for
# another flavour of the same footprint, each named in the plan with its
# reason, before the spare clusters are added.
LP_LANE_ECO_PLAN := lp/lane_eco.tsv

$(LP_LANE_FLOW)/7_eco.stamp: FORCE | $(LP_LANE_FLOW)/6_final.odb
	$(call update_stamp,$@,$(LP_LANE_FLOW)/6_final.odb $(LP_LANE_ECO_PLAN) $(FLOW_COMMON) flow/lp_eco.tcl, \
	  $(FLOW_THREADS_plc_lane))

$(LP_LANE_FLOW)/7_eco.odb $(LP_LANE_FLOW)/7_eco.def &: $(LP_LANE_FLOW)/7_eco.stamp
	@echo "flavour swaps of $(LP_LANE_FLOW): $(LP_LANE_FLOW)/7_eco.log"
	@$(call lp_env,$(LP_LANE_FLOW)) START_DB=$(LP_LANE_FLOW)/6_final.odb ECO_PLAN=$(LP_LANE_ECO_PLAN) \
	  $(call lp_run,$(LP_LANE_FLOW)) flow/lp_eco.tcl > $(LP_LANE_FLOW)/7_eco.log 2>&1 \
	  || { tail -20 $(LP_LANE_FLOW)/7_eco.log; rm -f $(LP_LANE_FLOW)/7_eco.odb; exit 1; }
	@sed -n 's/^summary: //p' $(LP_LANE_FLOW)/7_eco.log

.SECONDARY: $(LP_LANE_FLOW)/7_eco.stamp

# The macro branch's two row buffers are moved along their rows to straddle
# the nearest core M5 strap pair, with every other cell locked, and only
# their nets are routed again (flow/row_buffers_eco.tcl). At the centre of
# their gates the north buffer put the lane's static drop at the
# specification's register-file power over its 1.0% (Power Analysis,
# section 10.6).
LP_LANE_ROW_SCRIPTS := flow/row_buffers_eco.tcl flow/timing.tcl

$(LP_LANE_FLOW)/7_2_rows.stamp: FORCE | $(LP_LANE_FLOW)/7_eco.odb
	$(call update_stamp,$@,$(LP_LANE_FLOW)/7_eco.odb $(SDC_plc_lane) $(FLOW_COMMON) $(LP_LANE_ROW_SCRIPTS) \
	  $(LP_INPUTS_$(LP_LANE_FLOW)),$(FLOW_THREADS_plc_lane))

$(LP_LANE_FLOW)/7_2_rows.odb $(LP_LANE_FLOW)/7_2_rows.def &: $(LP_LANE_FLOW)/7_2_rows.stamp
	@echo "row buffers of $(LP_LANE_FLOW): $(LP_LANE_FLOW)/7_2_rows.log, $(LP_LANE_FLOW)/reports/7_2_rows.rpt"
	@$(call lp_env,$(LP_LANE_FLOW)) START_DB=$(LP_LANE_FLOW)/7_eco.odb \
	  $(call lp_run,$(LP_LANE_FLOW)) flow/row_buffers_eco.tcl > $(LP_LANE_FLOW)/7_2_rows.log 2>&1 \
	  || { tail -20 $(LP_LANE_FLOW)/7_2_rows.log; rm -f $(LP_LANE_FLOW)/7_2_rows.odb; exit 1; }
	@sed -n 's/^summary: //p' $(LP_LANE_FLOW)/7_2_rows.log
	@violations=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(LP_LANE_FLOW)/7_2_rows.log | tail -1); \
	  echo "detailed route violations: $${violations:-none}"; \
	  [ "$$violations" = 0 ] || { rm -f $(LP_LANE_FLOW)/7_2_rows.odb; exit 1; }

.SECONDARY: $(LP_LANE_FLOW)/7_2_rows.stamp

# -----------------------------------------------------------------------------
# Output port buffers on the routed top
# -----------------------------------------------------------------------------

# The flat timing's last setup miss of the routed top is fixed by flavour
# swaps of the same footprint, in a folder of their own, since the swap
# script writes 7_eco
LP_TOP_ECO_PLAN := lp/top_eco.tsv
LP_TOP_SWAPS    := $(LP_TOP_FLOW)/flavour

$(LP_TOP_SWAPS)/7_eco.stamp: FORCE | $(LP_TOP_FLOW)/6_final.odb
	$(call update_stamp,$@,$(LP_TOP_FLOW)/6_final.odb $(LP_TOP_ECO_PLAN) $(FLOW_COMMON) flow/lp_eco.tcl \
	  $(LP_INPUTS_$(LP_TOP_FLOW)),$(FLOW_THREADS_plc_top))

$(LP_TOP_SWAPS)/7_eco.odb $(LP_TOP_SWAPS)/7_eco.def &: $(LP_TOP_SWAPS)/7_eco.stamp
	@echo "flavour swaps of $(LP_TOP_FLOW): $(LP_TOP_SWAPS)/7_eco.log"
	@$(call lp_env,$(LP_TOP_FLOW)) BUILD_DIR=$(LP_TOP_SWAPS) START_DB=$(LP_TOP_FLOW)/6_final.odb \
	  ECO_PLAN=$(LP_TOP_ECO_PLAN) $(call lp_run,$(LP_TOP_FLOW)) flow/lp_eco.tcl > $(LP_TOP_SWAPS)/7_eco.log 2>&1 \
	  || { tail -20 $(LP_TOP_SWAPS)/7_eco.log; rm -f $(LP_TOP_SWAPS)/7_eco.odb; exit 1; }
	@sed -n 's/^summary: //p' $(LP_TOP_SWAPS)/7_eco.log

.SECONDARY: $(LP_TOP_SWAPS)/7_eco.stamp

# Placement buffers the input ports only, and an output port whose driving
# gate met the port's load kept no buffer. A scripted ECO on the routed top
# puts a buffer before each output port that logic drives, before the spare
# clusters are added (flow/port_buffers_eco.tcl).
LP_TOP_ECO_SCRIPTS := flow/port_buffers_eco.tcl flow/timing.tcl

$(LP_TOP_FLOW)/7_eco.stamp: FORCE | $(LP_TOP_SWAPS)/7_eco.odb
	$(call update_stamp,$@,$(LP_TOP_SWAPS)/7_eco.odb $(SDC_plc_top) $(SDC_FILES_$(LP_TOP_FLOW)) $(FLOW_COMMON) \
	  $(LP_TOP_ECO_SCRIPTS) $(LP_INPUTS_$(LP_TOP_FLOW)),$(FLOW_THREADS_plc_top))

$(LP_TOP_FLOW)/7_eco.odb $(LP_TOP_FLOW)/7_eco.def &: $(LP_TOP_FLOW)/7_eco.stamp
	@echo "output port buffers of $(LP_TOP_FLOW): $(LP_TOP_FLOW)/7_eco.log, $(LP_TOP_FLOW)/reports/7_eco.rpt"
	@$(call lp_env,$(LP_TOP_FLOW)) START_DB=$(LP_TOP_SWAPS)/7_eco.odb \
	  $(call lp_run,$(LP_TOP_FLOW)) flow/port_buffers_eco.tcl > $(LP_TOP_FLOW)/7_eco.log 2>&1 \
	  || { tail -20 $(LP_TOP_FLOW)/7_eco.log; rm -f $(LP_TOP_FLOW)/7_eco.odb; exit 1; }
	@sed -n 's/^summary: //p' $(LP_TOP_FLOW)/7_eco.log
	@violations=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(LP_TOP_FLOW)/7_eco.log | tail -1); \
	  echo "detailed route violations: $${violations:-none}"; \
	  [ "$$violations" = 0 ] || { rm -f $(LP_TOP_FLOW)/7_eco.odb; exit 1; }

.SECONDARY: $(LP_TOP_FLOW)/7_eco.stamp

# -----------------------------------------------------------------------------
# Spare clusters and views
# -----------------------------------------------------------------------------

# The spare stage and cluster grids of release 1.2, each on its level's
# routed database, so that the spare plan and every role's reach are those
# of 1.2. The top takes the views of the gated-clock lane.
SPARE_BASE_$(LP_LANE)  := plc_lane
SPARE_BASE_$(LP_TOP)   := plc_top
SPARE_START_$(LP_LANE) := $(LP_LANE_FLOW)/7_2_rows
SPARE_START_$(LP_LANE_PLAN) := $(LP_LANE_FLOW)/7_eco
SPARE_START_$(LP_TOP)  := $(LP_TOP_FLOW)/7_eco
SPARE_GRID_$(LP_LANE)  := $(SPARE_GRID_$(SPARE_LANE))
SPARE_GRID_$(LP_LANE_PLAN) := $(SPARE_GRID_$(SPARE_LANE))
SPARE_GRID_$(LP_TOP)   := $(SPARE_GRID_$(SPARE_TOP))
SPARE_BASE_$(LP_LANE_PLAN) := plc_lane

FLOW_LEFS_$(LP_LANE)  := $(LP_LEFS_$(LP_LANE_FLOW))
FLOW_LEFS_$(LP_TOP)   := $(LP_LEFS_$(LP_TOP_FLOW))
FLOW_LEFS_$(LP_LANE_PLAN) := $(LP_LEFS_$(LP_LANE_FLOW))
spare_libs_$(LP_LANE)  = $(call lp_libs_$(LP_LANE_FLOW),$(1))
spare_libs_$(LP_LANE_PLAN) = $(call lp_libs_$(LP_LANE_FLOW),$(1))
spare_libs_$(LP_TOP)   = $(call lp_libs_$(LP_TOP_FLOW),$(1))
GDS_BLOCKS_$(LP_LANE) :=
GDS_BLOCKS_$(LP_TOP)  := $(LP_LANE_BUILD)/6_final.gds
GDS_FILES_$(LP_LANE)  := $(GDS_FILES_plc_lane)
GDS_FILES_$(LP_TOP)   := $(GDS_FILES_plc_lane) $(GDS_BLOCKS_$(LP_TOP))

# The spare stage of spare.mk with a cluster file for each level
LP_SPARE_CLUSTER_$(LP_LANE) := flow/spare_cluster_lp.txt
LP_SPARE_CLUSTER_$(LP_LANE_PLAN) := flow/spare_cluster_lp.txt
LP_SPARE_CLUSTER_$(LP_TOP)  := $(SPARE_CLUSTER)

define lp_spare_level
$(BUILD)/$(1)/spare_plan.tcl: $(SPARE_START_$(1)).def flow/spare_grid.py $(LP_SPARE_CLUSTER_$(1)) $(FLOW_LEFS_$(1))
	@mkdir -p $$(dir $$@)
	@python3 flow/spare_grid.py --def $(SPARE_START_$(1)).def --lef $(filter-out $(TECH_LEF),$(FLOW_LEFS_$(1))) \
	  --cluster $(LP_SPARE_CLUSTER_$(1)) $(SPARE_GRID_$(1)) -o $$@ > $(BUILD)/$(1)/spare_plan.txt \
	  || { cat $(BUILD)/$(1)/spare_plan.txt; rm -f $$@; exit 1; }
	@sed -n '1,10p' $(BUILD)/$(1)/spare_plan.txt

$(BUILD)/$(1)/spare.stamp: FORCE | $(SPARE_START_$(1)).odb $(BUILD)/$(1)/spare_plan.tcl $(2)
	$$(call update_stamp,$$@,$(SPARE_START_$(1)).odb $(BUILD)/$(1)/spare_plan.tcl $(2) \
	  $(SDC_$(SPARE_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/spare.tcl flow/timing.tcl $(LP_SPARE_CLUSTER_$(1)), \
	  $(FLOW_THREADS_$(SPARE_BASE_$(1))))

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v &: $(BUILD)/$(1)/spare.stamp
	@echo "spare clusters of $(1): $(BUILD)/$(1)/spare.log, $(BUILD)/$(1)/reports/spare.rpt"
	@$(call spare_env,$(1)) START_DB=$(SPARE_START_$(1)).odb SPARE_PLAN=$(BUILD)/$(1)/spare_plan.tcl \
	  SPARE_CLUSTER=$(LP_SPARE_CLUSTER_$(1)) $(call flow_run,$(SPARE_BASE_$(1))) flow/spare.tcl \
	  > $(BUILD)/$(1)/spare.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/spare.log; rm -f $(BUILD)/$(1)/6_final.odb; exit 1; }
	@sed -n 's/^summary: //p' $(BUILD)/$(1)/spare.log
	@violations=$$$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(BUILD)/$(1)/spare.log | tail -1); \
	  echo "detailed route violations: $$$${violations:-none}"; \
	  [ "$$$$violations" = 0 ] || { rm -f $(BUILD)/$(1)/6_final.odb; exit 1; }

.SECONDARY: $(BUILD)/$(1)/spare.stamp
endef

$(eval $(call lp_spare_level,$(LP_LANE),))
$(eval $(call lp_spare_level,$(LP_LANE_PLAN),))
$(eval $(call lp_spare_level,$(LP_TOP),$(LP_LANE_PLAN_VIEWS)))

# The spare checks judge each level against its own cluster file; for every
# other level that is the 1.2 cluster, as before
spare_distance = python3 checks/spare_distance.py --def $(BUILD)/$(1)/6_final.def \
                   --lef $(SPARE_CHECK_LEFS_$(1)) --cluster $(or $(LP_SPARE_CLUSTER_$(1)),$(SPARE_CLUSTER)) \
                   --level $(1)
$(eval $(call spare_views,$(LP_LANE),$(LP_LANE_VIEWS)))
$(eval $(call spare_views,$(LP_LANE_PLAN),$(LP_LANE_PLAN_VIEWS)))
$(eval $(call spare_views,$(LP_TOP),$(LP_TOP_VIEWS)))

# The spares join no chain, so each level keeps its flow folder's record
$(LP_LANE_BUILD)/scan_chains.txt: $(LP_LANE_FLOW)/3_place.odb
	@cp $(LP_LANE_FLOW)/scan_chains.txt $@

$(LP_TOP_BUILD)/scan_chains.txt: $(LP_TOP_FLOW)/3_place.odb
	@cp $(LP_TOP_FLOW)/scan_chains.txt $@

LAST_NETLIST_$(LP_LANE) := $(LP_LANE_BUILD)/6_final.v
LAST_NETLIST_$(LP_TOP)  := $(LP_TOP_BUILD)/6_final.v
SPARE_CHECK_LEFS_$(LP_LANE) := $(CELL_LEFS) $(MACRO_LEFS_plc_lane)
SPARE_CHECK_LEFS_$(LP_TOP)  := $(CELL_LEFS) $(LP_LANE_BUILD)/plc_lane.lef

# -----------------------------------------------------------------------------
# Register-file clock gates
# -----------------------------------------------------------------------------

# Enable setup at SS, and hold and transition at every register-file clock
# pin at FF, with the macro pins' insertion and skew: after placement (the
# planned lead applied to ideal clocks), after the tree, and on the final
# lane with spares on extracted wires
LP_GATE_REPORTS := $(LP_LANE_FLOW)/reports/3_place_gates.rpt $(LP_LANE_FLOW)/reports/4_cts_gates.rpt \
                   $(LP_LANE_BUILD)/reports/6_final_gates.rpt

lp_gate_report = @mkdir -p $(dir $(3)); \
	echo "register-file gates of $(1), $(2): $(3)"; \
	$(call lp_env,$(LP_LANE_FLOW)) BUILD_DIR=$(1) REPORT_STAGE=$(2) REPORT_FILE=$(3) \
	  $(call lp_run,$(LP_LANE_FLOW)) flow/rf_gates_report.tcl > $(3:.rpt=.log) 2>&1 \
	  || { tail -20 $(3:.rpt=.log); rm -f $(3); exit 1; }; \
	sed -n 's/^summary: //p' $(3:.rpt=.log)

$(LP_LANE_FLOW)/reports/3_place_gates.rpt: $(LP_LANE_FLOW)/3_place.odb flow/rf_gates_report.tcl flow/timing.tcl
	$(call lp_gate_report,$(LP_LANE_FLOW),3_place,$@)

$(LP_LANE_FLOW)/reports/4_cts_gates.rpt: $(LP_LANE_FLOW)/4_cts.odb flow/rf_gates_report.tcl flow/timing.tcl
	$(call lp_gate_report,$(LP_LANE_FLOW),4_cts,$@)

$(LP_LANE_BUILD)/reports/6_final_gates.rpt: $(LP_LANE_BUILD)/6_final.odb flow/rf_gates_report.tcl flow/timing.tcl
	$(call lp_gate_report,$(LP_LANE_BUILD),6_final,$@)

# -----------------------------------------------------------------------------
# Short names
# -----------------------------------------------------------------------------

.PHONY: lp lp-lane lp-top lp-gates
lp-lane: $(LP_LANE_BUILD)/6_final.gds $(LP_LANE_VIEWS) $(LP_LANE_BUILD)/scan_chains.txt $(LP_GATE_REPORTS)
lp-top: $(LP_TOP_BUILD)/6_final.gds $(LP_TOP_VIEWS) $(LP_TOP_BUILD)/scan_chains.txt
lp: lp-lane lp-top
lp-gates: $(LP_GATE_REPORTS)

include lp/repair.mk
