# =============================================================================
# flow.mk : layout stages of the lane and the top
# =============================================================================

# Included by the root Makefile after tools/tools.mk, whose ROUTER_EXE runs
# the stages, and after update_stamp, which renews a stage's stamp only when
# the content of its inputs changes. Inputs are order-only prerequisites of
# the stamps, so that they are made first but their dates trigger nothing.
# Secondary expansion, which the root Makefile turns on, gives each level
# its own inputs. A stamp holds the stage's scripts and the level's thread
# count but not this file, so that a new rule here restarts no stage; after
# a change to a stage's recipe, delete that stage's stamp.

.PHONY: floorplan place lane-place top-place lane-views top-views route-trial flow-check \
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

# Stage that the lane's views are written from
LANE_VIEW_STAGE ?= 6_final

flow_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
           SDC_FILE=constraints/$(1)_func.sdc \
           FLOW_LEFS="$(FLOW_LEFS_$(1))" \
           FLOW_LIBS_SS="$(call flow_libs_$(1),SS)" \
           FLOW_LIBS_TT="$(call flow_libs_$(1),TT)" \
           FLOW_LIBS_FF="$(call flow_libs_$(1),FF)"

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

FLOW_COMMON       := flow/setup.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/scan_swap.tcl \
                     flow/taps_short_rows.tcl
FLOORPLAN_plc_lane := flow/macros_lane.tcl flow/pdn_lane.tcl $(MACRO_LEFS_plc_lane)
FLOORPLAN_plc_top  := flow/lanes_top.tcl flow/pdn_top.tcl $(LANE_VIEWS)
PLACE_SCRIPTS     := flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl flow/stations_top.tcl
CTS_SCRIPTS       := flow/cts.tcl flow/timing.tcl flow/early_clocks_off.tcl flow/early_tree.tcl \
                     flow/clock_top.tcl flow/lane_branches.tcl flow/branches.tcl
GRT_SCRIPTS       := flow/global_route.tcl flow/timing.tcl
DRT_SCRIPTS       := flow/detail_route.tcl flow/timing.tcl flow/branches.tcl
ECO_SCRIPTS       := flow/eco.tcl flow/timing.tcl
FINAL_SCRIPTS     := flow/final.tcl flow/timing.tcl flow/gds.py flow/register_file_vias.tcl

FLOW_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_route 5_3_eco 6_final
.SECONDARY: $(foreach level,$(LEVELS),$(foreach stage,$(FLOW_STAGES),$(BUILD)/$(level)/$(stage).stamp))
.PRECIOUS: $(foreach stage,$(FLOW_STAGES),$(foreach kind,odb def,$(BUILD)/%/$(stage).$(kind))) \
           $(BUILD)/%/6_final.v

# -----------------------------------------------------------------------------
# Stage 2: floorplan, macros, pins, scan flops and power grid
# -----------------------------------------------------------------------------

$(BUILD)/%/2_floorplan.stamp: FORCE | $(BUILD)/%/1_synth.v $$(FLOORPLAN_$$*)
	$(call update_stamp,$@,$(BUILD)/$*/1_synth.v $(SDC_$*) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) \
	  $(FLOORPLAN_$*),$(FLOW_LEFS_$*) $(call flow_libs_$*,SS) $(FLOW_THREADS_$*))

$(BUILD)/%/2_floorplan.odb $(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.stamp
	@echo "floorplan of $*: $(BUILD)/$*/2_floorplan.log"
	@$(call flow_env,$*) NETLIST=$(BUILD)/$*/1_synth.v \
	  $(call flow_run,$*) flow/floorplan.tcl > $(BUILD)/$*/2_floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/2_floorplan.log; rm -f $(BUILD)/$*/2_floorplan.odb; exit 1; }

# -----------------------------------------------------------------------------
# Stage 3: placement, scan stitching and electrical repair
# -----------------------------------------------------------------------------

$(BUILD)/%/3_place.stamp: FORCE | $(BUILD)/%/2_floorplan.odb
	$(call update_stamp,$@,$(BUILD)/$*/2_floorplan.odb $(SDC_$*) $(FLOW_COMMON) $(PLACE_SCRIPTS),$(FLOW_THREADS_$*))

$(BUILD)/%/3_place.odb $(BUILD)/%/3_place.def: $(BUILD)/%/3_place.stamp
	@echo "placement of $*: $(BUILD)/$*/3_place.log"
	@$(call flow_env,$*) $(call flow_run,$*) flow/place.tcl > $(BUILD)/$*/3_place.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/3_place.log; rm -f $(BUILD)/$*/3_place.odb; exit 1; }
	@grep -h -e '^worst slack' -e '^tns' -e '^Design area' $(BUILD)/$*/3_place.log

# -----------------------------------------------------------------------------
# Stage 4: clock trees, setup and hold repair at SS and FF
# -----------------------------------------------------------------------------

$(BUILD)/%/4_cts.stamp: FORCE | $(BUILD)/%/3_place.odb
	$(call update_stamp,$@,$(BUILD)/$*/3_place.odb $(SDC_$*) $(FLOW_COMMON) $(CTS_SCRIPTS),$(FLOW_THREADS_$*))

$(BUILD)/%/4_cts.odb $(BUILD)/%/4_cts.def: $(BUILD)/%/4_cts.stamp
	@echo "clock tree of $*: $(BUILD)/$*/4_cts.log"
	@$(call flow_env,$*) $(call flow_run,$*) flow/cts.tcl > $(BUILD)/$*/4_cts.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/4_cts.log; rm -f $(BUILD)/$*/4_cts.odb; exit 1; }
	@sed -n 's/^summary: //p' $(BUILD)/$*/4_cts.log

# -----------------------------------------------------------------------------
# Stage 5: global route and repair, then detailed route
# -----------------------------------------------------------------------------

# The detailed route starts only from a global route without overflow.
global_overflow = awk '/Final congestion report/ {final = 1} final && /^Total/ {total = $$NF} \
                    END {print (total == "" ? "none" : total)}' $(1)

$(BUILD)/%/5_1_grt.stamp: FORCE | $(BUILD)/%/4_cts.odb
	$(call update_stamp,$@,$(BUILD)/$*/4_cts.odb $(SDC_$*) $(FLOW_COMMON) $(GRT_SCRIPTS),$(FLOW_THREADS_$*))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.stamp
	@echo "global route of $*: $(BUILD)/$*/5_1_grt.log"
	@$(call flow_env,$*) $(call flow_run,$*) flow/global_route.tcl > $(BUILD)/$*/5_1_grt.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/5_1_grt.log; rm -f $@; exit 1; }
	@sed -n 's/^summary: //p' $(BUILD)/$*/5_1_grt.log
	@overflow=$$($(call global_overflow,$(BUILD)/$*/5_1_grt.log)); \
	  echo "global route overflow: $$overflow"; \
	  [ "$$overflow" = 0 ] || { rm -f $@; exit 1; }

$(BUILD)/%/5_route.stamp: FORCE | $(BUILD)/%/5_1_grt.odb
	$(call update_stamp,$@,$(BUILD)/$*/5_1_grt.odb $(SDC_$*) $(FLOW_COMMON) $(DRT_SCRIPTS),$(FLOW_THREADS_$*))

$(BUILD)/%/5_route.odb $(BUILD)/%/5_route.def: $(BUILD)/%/5_route.stamp
	@echo "detailed route of $*: $(BUILD)/$*/5_route.log"
	@$(call flow_env,$*) $(call flow_run,$*) flow/detail_route.tcl > $(BUILD)/$*/5_route.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/5_route.log; rm -f $(BUILD)/$*/5_route.odb; exit 1; }
	@violations=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(BUILD)/$*/5_route.log | tail -1); \
	  echo "detailed route violations: $${violations:-none}"; \
	  [ -n "$$violations" ] || { rm -f $(BUILD)/$*/5_route.odb; exit 1; }

# -----------------------------------------------------------------------------
# Stage 5_3: ECO on extracted wires
# -----------------------------------------------------------------------------

# Router violations that the detailed route leaves pass to the ECO, which
# routes their nets again. The flow stops here if any remain.
$(BUILD)/%/5_3_eco.stamp: FORCE | $(BUILD)/%/5_route.odb
	$(call update_stamp,$@,$(BUILD)/$*/5_route.odb $(SDC_$*) $(FLOW_COMMON) $(ECO_SCRIPTS),$(FLOW_THREADS_$*))

$(BUILD)/%/5_3_eco.odb $(BUILD)/%/5_3_eco.def: $(BUILD)/%/5_3_eco.stamp
	@echo "ECO of $*: $(BUILD)/$*/5_3_eco.log, $(BUILD)/$*/reports/5_3_eco.rpt"
	@$(call flow_env,$*) $(call flow_run,$*) flow/eco.tcl > $(BUILD)/$*/5_3_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/5_3_eco.log; rm -f $(BUILD)/$*/5_3_eco.odb; exit 1; }
	@sed -n 's/^summary: //p' $(BUILD)/$*/5_3_eco.log
	@violations=$$(awk '/^router violations/ {print $$NF} /^ECO of .*unchanged/ {print 0}' \
	    $(BUILD)/$*/reports/5_3_eco.rpt | tail -1); \
	  echo "router violations after the ECO: $${violations:-none}"; \
	  [ "$$violations" = 0 ] || { rm -f $(BUILD)/$*/5_3_eco.odb; exit 1; }

# -----------------------------------------------------------------------------
# Stage 6: fillers, final views, extraction and GDS
# -----------------------------------------------------------------------------

# The register files have no layout in the kit and stay empty cells. The
# top takes the lane's own GDS.
GDS_BLOCKS_plc_lane :=
GDS_BLOCKS_plc_top  := $(BUILD)/plc_lane/6_final.gds
GDS_FILES_plc_lane  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_FILES_plc_top   := $(GDS_FILES_plc_lane) $(GDS_BLOCKS_plc_top)
GDS_EMPTY           := fakeregfile_.*

$(BUILD)/%/6_final.stamp: FORCE | $(BUILD)/%/5_3_eco.odb
	$(call update_stamp,$@,$(BUILD)/$*/5_3_eco.odb $(SDC_$*) $(FLOW_COMMON) $(FINAL_SCRIPTS),$(FLOW_THREADS_$*))

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v: $(BUILD)/%/6_final.stamp
	@echo "final stage of $*: $(BUILD)/$*/6_final.log"
	@$(call flow_env,$*) ROUTED_DB=$(BUILD)/$*/5_3_eco.odb $(call flow_run,$*) flow/final.tcl > $(BUILD)/$*/6_final.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/6_final.log; rm -f $(BUILD)/$*/6_final.odb; exit 1; }
	@sed -n 's/^summary: //p' $(BUILD)/$*/6_final.log

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/gds.py $$(GDS_BLOCKS_$$*)
	@echo "GDS of $*: $(BUILD)/$*/6_final_gds.log"
	@klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/$*/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(FLOW_LEFS_$*)" \
	  -rd gds_files="$(GDS_FILES_$*)" -rd empty="$(GDS_EMPTY)" > $(BUILD)/$*/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/6_final_gds.log; rm -f $@; exit 1; }
	@tail -1 $(BUILD)/$*/6_final_gds.log

# -----------------------------------------------------------------------------
# Lane views for the top, one corner per session
# -----------------------------------------------------------------------------

# The files and settings that the views are made from; the hand-off checks
# its views against the same sum.
LANE_VIEW_SOURCES  = $(BUILD)/plc_lane/$(LANE_VIEW_STAGE).odb $(SDC_plc_lane) \
                     $(FLOW_COMMON) flow/views.tcl $(wildcard $(BUILD)/plc_lane/$(LANE_VIEW_STAGE)_SS.spef)
LANE_VIEW_SETTINGS = $(LANE_VIEW_STAGE)

$(BUILD)/plc_lane/views.stamp: FORCE | $(BUILD)/plc_lane/$(LANE_VIEW_STAGE).odb
	$(call update_stamp,$@,$(LANE_VIEW_SOURCES),$(LANE_VIEW_SETTINGS))

$(LANE_VIEWS) &: $(BUILD)/plc_lane/views.stamp
	@for corner in SS TT FF; do \
	  echo "lane view $$corner: $(BUILD)/plc_lane/views_$$corner.log"; \
	  $(call flow_env,plc_lane) CORNER=$$corner VIEW_STAGE=$(LANE_VIEW_STAGE) \
	    $(call flow_run,plc_lane) flow/views.tcl > $(BUILD)/plc_lane/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/plc_lane/views_$$corner.log; rm -f $(LANE_VIEWS); exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Top views and netlists for hand-off and equivalence
# -----------------------------------------------------------------------------

TOP_VIEWS := $(BUILD)/plc_top/plc_top.lef \
             $(foreach corner,SS TT FF,$(BUILD)/plc_top/plc_top_$(corner).lib)

$(BUILD)/plc_top/views.stamp: FORCE | $(BUILD)/plc_top/6_final.odb
	$(call update_stamp,$@,$(BUILD)/plc_top/6_final.odb $(SDC_plc_top) $(FLOW_COMMON) flow/views.tcl \
	  $(wildcard $(BUILD)/plc_top/6_final_SS.spef),6_final)

$(TOP_VIEWS) &: $(BUILD)/plc_top/views.stamp
	@for corner in SS TT FF; do \
	  echo "top view $$corner: $(BUILD)/plc_top/views_$$corner.log"; \
	  $(call flow_env,plc_top) CORNER=$$corner VIEW_STAGE=6_final \
	    $(call flow_run,plc_top) flow/views.tcl > $(BUILD)/plc_top/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/plc_top/views_$$corner.log; rm -f $(TOP_VIEWS); exit 1; }; \
	done

top-views: $(TOP_VIEWS)

# Equivalence takes each level's routed netlist
LAST_NETLIST_plc_lane := $(BUILD)/plc_lane/6_final.v
LAST_NETLIST_plc_top  := $(BUILD)/plc_top/6_final.v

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

# The routed level where there is one, else the placed one
image_stage = $(if $(wildcard $(BUILD)/$(1)/6_final.def),6_final,3_place)

doc/images/%.png: $$(BUILD)/%/$$(call image_stage,$$*).def flow/image.tcl
	@mkdir -p $(dir $@)
	$(call flow_env,$*) QT_QPA_PLATFORM=offscreen IMAGE=$@ IMAGE_STAGE=$(call image_stage,$*) \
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
