# =============================================================================
# flow.mk : layout stages of the lane and the top
# =============================================================================

# Included by the root Makefile after tools/tools.mk, whose ROUTER_EXE runs
# the stages, and after update_stamp, which renews a stage's stamp only when
# the content of its inputs changes. Inputs are order-only prerequisites of
# the stamps, so that they are made first but their dates trigger nothing.
# Secondary expansion, which the root Makefile turns on, gives each level
# its own inputs.

.PHONY: floorplan place lane-place top-place lane-views route-trial flow-check \
        flow-check-self-test flow-images

FLOW_THREADS_plc_lane := 4
FLOW_THREADS_plc_top  := 8

flow_run = $(ROUTER_EXE) -no_init -no_splash -threads $(FLOW_THREADS_$(1)) -exit

# -----------------------------------------------------------------------------
# Views of each level
# -----------------------------------------------------------------------------

LANE_VIEWS := $(BUILD)/plc_lane/plc_lane.lef \
              $(foreach corner,SS TT FF,$(BUILD)/plc_lane/plc_lane_$(corner).lib)

FLOW_LEFS_plc_lane     := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_plc_lane)
FLOW_LEFS_plc_top      := $(TECH_LEF) $(CELL_LEFS) $(BUILD)/plc_lane/plc_lane.lef
flow_libs_plc_lane      = $(LIBS_$(1)) $(MACRO_LIBS_plc_lane)
flow_libs_plc_top       = $(LIBS_$(1)) $(BUILD)/plc_lane/plc_lane_$(1).lib

# Stage that the lane's views are written from, until the lane is routed
LANE_VIEW_STAGE ?= 3_place

flow_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
           SDC_FILE=constraints/$(1)_func.sdc \
           FLOW_LEFS="$(FLOW_LEFS_$(1))" \
           FLOW_LIBS_SS="$(call flow_libs_$(1),SS)" \
           FLOW_LIBS_TT="$(call flow_libs_$(1),TT)" \
           FLOW_LIBS_FF="$(call flow_libs_$(1),FF)"

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

FLOW_COMMON       := flow/flow.mk flow/setup.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/scan_swap.tcl \
                     flow/taps_short_rows.tcl
FLOORPLAN_plc_lane := flow/macros_lane.tcl flow/pdn_lane.tcl $(MACRO_LEFS_plc_lane)
FLOORPLAN_plc_top  := flow/lanes_top.tcl flow/pdn_top.tcl $(LANE_VIEWS)
PLACE_SCRIPTS     := flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl flow/stations_top.tcl

.SECONDARY: $(foreach level,$(LEVELS),$(foreach stage,2_floorplan 3_place,$(BUILD)/$(level)/$(stage).stamp))

# -----------------------------------------------------------------------------
# Stage 2: floorplan, macros, pins, scan flops and power grid
# -----------------------------------------------------------------------------

$(BUILD)/%/2_floorplan.stamp: FORCE | $(BUILD)/%/1_synth.v $$(FLOORPLAN_$$*)
	$(call update_stamp,$@,$(BUILD)/$*/1_synth.v $(SDC_$*) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) \
	  $(FLOORPLAN_$*),$(FLOW_LEFS_$*) $(call flow_libs_$*,SS))

$(BUILD)/%/2_floorplan.odb $(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.stamp
	@echo "floorplan of $*: $(BUILD)/$*/2_floorplan.log"
	@$(call flow_env,$*) NETLIST=$(BUILD)/$*/1_synth.v \
	  $(call flow_run,$*) flow/floorplan.tcl > $(BUILD)/$*/2_floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/2_floorplan.log; rm -f $(BUILD)/$*/2_floorplan.odb; exit 1; }

# -----------------------------------------------------------------------------
# Stage 3: placement, scan stitching and electrical repair
# -----------------------------------------------------------------------------

$(BUILD)/%/3_place.stamp: FORCE | $(BUILD)/%/2_floorplan.odb
	$(call update_stamp,$@,$(BUILD)/$*/2_floorplan.odb $(SDC_$*) $(FLOW_COMMON) $(PLACE_SCRIPTS),)

$(BUILD)/%/3_place.odb $(BUILD)/%/3_place.def: $(BUILD)/%/3_place.stamp
	@echo "placement of $*: $(BUILD)/$*/3_place.log"
	@$(call flow_env,$*) $(call flow_run,$*) flow/place.tcl > $(BUILD)/$*/3_place.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/3_place.log; rm -f $(BUILD)/$*/3_place.odb; exit 1; }
	@grep -h -e '^worst slack' -e '^tns' -e '^Design area' $(BUILD)/$*/3_place.log

# -----------------------------------------------------------------------------
# Lane views for the top, one corner per session
# -----------------------------------------------------------------------------

$(BUILD)/plc_lane/views.stamp: FORCE | $(BUILD)/plc_lane/$(LANE_VIEW_STAGE).odb
	$(call update_stamp,$@,$(BUILD)/plc_lane/$(LANE_VIEW_STAGE).odb $(SDC_plc_lane) \
	  $(FLOW_COMMON) flow/views.tcl,$(LANE_VIEW_STAGE))

$(LANE_VIEWS) &: $(BUILD)/plc_lane/views.stamp
	@for corner in SS TT FF; do \
	  echo "lane view $$corner: $(BUILD)/plc_lane/views_$$corner.log"; \
	  $(call flow_env,plc_lane) CORNER=$$corner VIEW_STAGE=$(LANE_VIEW_STAGE) \
	    $(call flow_run,plc_lane) flow/views.tcl > $(BUILD)/plc_lane/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/plc_lane/views_$$corner.log; rm -f $(LANE_VIEWS); exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Trial global route, floorplan check and pictures
# -----------------------------------------------------------------------------

$(BUILD)/%/reports/route_trial.log: $(BUILD)/%/3_place.odb flow/route_trial.tcl
	@mkdir -p $(dir $@)
	@echo "trial global route of $*: $@"
	@rm -f $(dir $@)route_trial_congestion.rpt
	@$(call flow_env,$*) $(call flow_run,$*) flow/route_trial.tcl > $@ 2>&1 \
	  || { tail -20 $@; exit 1; }
	@grep -h -A14 'Final congestion report' $@ | grep -e '^Layer' -e '^Total'

FLOW_CHECK_INPUTS := $(BUILD)/plc_lane/2_floorplan.def $(BUILD)/plc_lane/3_place.def \
                     $(BUILD)/plc_top/3_place.def
FLOW_CHECK = python3 flow/check_floorplan.py --build $(BUILD) --setup flow/setup.tcl \
               --lef $(CELL_LEFS) $(MACRO_LEFS_plc_lane) $(BUILD)/plc_lane/plc_lane.lef

flow-check: $(FLOW_CHECK_INPUTS)
	$(FLOW_CHECK)

flow-check-self-test: $(FLOW_CHECK_INPUTS)
	$(FLOW_CHECK) --self-test

flow-images: $(foreach level,$(LEVELS),doc/images/$(level).png)

doc/images/%.png: $(BUILD)/%/3_place.def flow/image.tcl
	@mkdir -p $(dir $@)
	$(call flow_env,$*) QT_QPA_PLATFORM=offscreen IMAGE=$@ \
	  openroad -no_init -no_splash -threads 1 -exit flow/image.tcl > $(BUILD)/$*/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/image.log; exit 1; }

# -----------------------------------------------------------------------------
# Short names
# -----------------------------------------------------------------------------

floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)
lane-place: $(BUILD)/plc_lane/3_place.odb
top-place: $(BUILD)/plc_top/3_place.odb
place: lane-place top-place
lane-views: $(LANE_VIEWS)
route-trial: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/route_trial.log)

SIGNOFF_SCRIPTS += flow-check
