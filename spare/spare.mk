# =============================================================================
# spare.mk : spare-cell clusters of the lane and the top
# =============================================================================

# Release 1.2 adds spare clusters to the 1.0 lane and to the ECO 1 top, each
# on its released database, which is read and never written. The top with
# spares takes the views of the lane with spares.

SPARE_LANE       := plc_lane_spare
SPARE_TOP        := plc_top_spare
SPARE_LANE_BUILD := $(BUILD)/$(SPARE_LANE)
SPARE_TOP_BUILD  := $(BUILD)/$(SPARE_TOP)
SPARE_CLUSTER    := flow/spare_cluster.txt
SPARE_SCRIPTS    := flow/spare.tcl flow/timing.tcl $(SPARE_CLUSTER)

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

SPARE_BASE_$(SPARE_LANE)  := plc_lane
SPARE_BASE_$(SPARE_TOP)   := plc_top
SPARE_START_$(SPARE_LANE) := $(BUILD)/plc_lane/6_final
SPARE_START_$(SPARE_TOP)  := $(BUILD)/$(ECO_LEVEL)/6_final

SPARE_LANE_VIEWS := $(SPARE_LANE_BUILD)/plc_lane.lef \
                    $(foreach corner,SS TT FF,$(SPARE_LANE_BUILD)/plc_lane_$(corner).lib)
SPARE_TOP_VIEWS  := $(SPARE_TOP_BUILD)/plc_top.lef \
                    $(foreach corner,SS TT FF,$(SPARE_TOP_BUILD)/plc_top_$(corner).lib)

FLOW_LEFS_$(SPARE_LANE)  := $(FLOW_LEFS_plc_lane)
FLOW_LEFS_$(SPARE_TOP)   := $(TECH_LEF) $(CELL_LEFS) $(SPARE_LANE_BUILD)/plc_lane.lef
GDS_BLOCKS_$(SPARE_LANE) :=
GDS_BLOCKS_$(SPARE_TOP)  := $(SPARE_LANE_BUILD)/6_final.gds
GDS_FILES_$(SPARE_LANE)  := $(GDS_FILES_plc_lane)
GDS_FILES_$(SPARE_TOP)   := $(GDS_FILES_plc_lane) $(GDS_BLOCKS_$(SPARE_TOP))

spare_libs_$(SPARE_LANE) = $(call flow_libs_plc_lane,$(1))
spare_libs_$(SPARE_TOP)  = $(LIBS_$(1)) $(SPARE_LANE_BUILD)/plc_lane_$(1).lib

spare_env = $(call flow_env,$(SPARE_BASE_$(1))) BUILD_DIR=$(BUILD)/$(1) \
            $(if $(SDC_FILE_$(1)),SDC_FILE=$(SDC_FILE_$(1))) \
            FLOW_LEFS="$(FLOW_LEFS_$(1))" \
            FLOW_LIBS_SS="$(call spare_libs_$(1),SS)" \
            FLOW_LIBS_TT="$(call spare_libs_$(1),TT)" \
            FLOW_LIBS_FF="$(call spare_libs_$(1),FF)"

# -----------------------------------------------------------------------------
# Cluster grids
# -----------------------------------------------------------------------------

# Lane: one column in each channel between register files and rows in the
# south channels, the logic band and the north channels. Top: a diamond
# lattice over the spine and the logic beside the TSV field, clear of the
# channels between lanes. The Integration Notes derive both.
SPARE_GRID_$(SPARE_LANE) := --pitch 22.464 37 --origin 7.7 14
SPARE_GRID_$(SPARE_TOP)  := --pitch 26 52 --origin 1.3 32 --stagger --channels 12

# -----------------------------------------------------------------------------
# ECO stage of each level
# -----------------------------------------------------------------------------

define spare_level
$(BUILD)/$(1)/spare_plan.tcl: $(SPARE_START_$(1)).def flow/spare_grid.py $(SPARE_CLUSTER) $(FLOW_LEFS_$(1))
	@mkdir -p $$(dir $$@)
	@python3 flow/spare_grid.py --def $(SPARE_START_$(1)).def --lef $(filter-out $(TECH_LEF),$(FLOW_LEFS_$(1))) \
	  --cluster $(SPARE_CLUSTER) $(SPARE_GRID_$(1)) -o $$@ > $(BUILD)/$(1)/spare_plan.txt \
	  || { cat $(BUILD)/$(1)/spare_plan.txt; rm -f $$@; exit 1; }
	@sed -n '1,10p' $(BUILD)/$(1)/spare_plan.txt

$(BUILD)/$(1)/spare.stamp: FORCE | $(SPARE_START_$(1)).odb $(BUILD)/$(1)/spare_plan.tcl $(2)
	$$(call update_stamp,$$@,$(SPARE_START_$(1)).odb $(BUILD)/$(1)/spare_plan.tcl $(2) \
	  $(SDC_$(SPARE_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) $(SPARE_SCRIPTS),$(FLOW_THREADS_$(SPARE_BASE_$(1))))

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v &: $(BUILD)/$(1)/spare.stamp
	@echo "spare clusters of $(1): $(BUILD)/$(1)/spare.log, $(BUILD)/$(1)/reports/spare.rpt"
	@$(call spare_env,$(1)) START_DB=$(SPARE_START_$(1)).odb SPARE_PLAN=$(BUILD)/$(1)/spare_plan.tcl \
	  SPARE_CLUSTER=$(SPARE_CLUSTER) $(call flow_run,$(SPARE_BASE_$(1))) flow/spare.tcl \
	  > $(BUILD)/$(1)/spare.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/spare.log; rm -f $(BUILD)/$(1)/6_final.odb; exit 1; }
	@sed -n 's/^summary: //p' $(BUILD)/$(1)/spare.log
	@violations=$$$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(BUILD)/$(1)/spare.log | tail -1); \
	  echo "detailed route violations: $$$${violations:-none}"; \
	  [ "$$$$violations" = 0 ] || { rm -f $(BUILD)/$(1)/6_final.odb; exit 1; }

.SECONDARY: $(BUILD)/$(1)/spare.stamp
endef

$(eval $(call spare_level,$(SPARE_LANE),))
$(eval $(call spare_level,$(SPARE_TOP),$(SPARE_LANE_VIEWS)))

LAST_NETLIST_$(SPARE_LANE) := $(SPARE_LANE_BUILD)/6_final.v
LAST_NETLIST_$(SPARE_TOP)  := $(SPARE_TOP_BUILD)/6_final.v

# -----------------------------------------------------------------------------
# Views of both levels, one corner per session
# -----------------------------------------------------------------------------

define spare_views
$(BUILD)/$(1)/views.stamp: FORCE | $(BUILD)/$(1)/6_final.odb
	$$(call update_stamp,$$@,$(BUILD)/$(1)/6_final.odb $(SDC_$(SPARE_BASE_$(1))) $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/views.tcl \
	  $$(wildcard $(BUILD)/$(1)/6_final_SS.spef),6_final)

$(2) &: $(BUILD)/$(1)/views.stamp
	@for corner in SS TT FF; do \
	  echo "view $$$$corner of $(1): $(BUILD)/$(1)/views_$$$$corner.log"; \
	  $(call spare_env,$(1)) CORNER=$$$$corner VIEW_STAGE=6_final \
	    $(call flow_run,$(SPARE_BASE_$(1))) flow/views.tcl > $(BUILD)/$(1)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/views_$$$$corner.log; rm -f $(2); exit 1; }; \
	done

.SECONDARY: $(BUILD)/$(1)/views.stamp
endef

$(eval $(call spare_views,$(SPARE_LANE),$(SPARE_LANE_VIEWS)))
$(eval $(call spare_views,$(SPARE_TOP),$(SPARE_TOP_VIEWS)))

.PHONY: spare spare-lane spare-top
spare-lane: $(SPARE_LANE_BUILD)/6_final.gds $(SPARE_LANE_VIEWS)
spare-top: $(SPARE_TOP_BUILD)/6_final.gds
spare: spare-lane spare-top

# -----------------------------------------------------------------------------
# Reference netlists and chain records
# -----------------------------------------------------------------------------

# The lane with spares keeps the 1.0 RTL and the top with spares the patched
# RTL, so each is proved against that netlist and its synthesis guide. The
# spares join no chain, so the chain records are the start layouts' own.
SPARE_REFERENCE_$(SPARE_LANE) := $(BUILD)/plc_lane
SPARE_REFERENCE_$(SPARE_TOP)  := $(BUILD)/$(ECO_LEVEL)

TOP_$(SPARE_LANE)        := plc_lane
TOP_$(SPARE_TOP)         := plc_top
SOURCES_$(SPARE_LANE)    := $(SOURCES_plc_lane)
SOURCES_$(SPARE_TOP)     := $(SOURCES_$(ECO_LEVEL))
MACRO_LIBS_$(SPARE_LANE) := $(MACRO_LIBS_plc_lane)
BLACKBOXES_$(SPARE_TOP)  := $(BLACKBOXES_plc_top)
PARAMETERS_$(SPARE_TOP)  := $(PARAMETERS_plc_top)
EQUIV_DIR_$(SPARE_LANE)  := $(realpath $(BUILD))/$(SPARE_LANE)/equivalence
EQUIV_DIR_$(SPARE_TOP)   := $(realpath $(BUILD))/$(SPARE_TOP)/equivalence

define spare_reference
$(BUILD)/$(1)/1_synth.v: $(SPARE_REFERENCE_$(1))/1_synth.v
	@mkdir -p $$(dir $$@)
	@rm -rf $(BUILD)/$(1)/1_synth_stages
	@cp -r $(SPARE_REFERENCE_$(1))/1_synth_stages $(BUILD)/$(1)/1_synth_stages
	@cp $$< $$@

$(BUILD)/$(1)/scan_chains.txt: $(SPARE_REFERENCE_$(1))/scan_chains.txt
	@cp $$< $$@
endef

$(eval $(call spare_reference,$(SPARE_LANE)))
$(eval $(call spare_reference,$(SPARE_TOP)))

# -----------------------------------------------------------------------------
# Spare distance
# -----------------------------------------------------------------------------

SPARE_CHECK_LEFS_$(SPARE_LANE) := $(CELL_LEFS) $(MACRO_LEFS_plc_lane)
SPARE_CHECK_LEFS_$(SPARE_TOP)  := $(CELL_LEFS) $(SPARE_LANE_BUILD)/plc_lane.lef
SPARE_CHECK_LEFS_plc_top_eco2  := $(SPARE_CHECK_LEFS_$(SPARE_TOP))

spare_distance = python3 checks/spare_distance.py --def $(BUILD)/$(1)/6_final.def \
                   --lef $(SPARE_CHECK_LEFS_$(1)) --cluster $(SPARE_CLUSTER) --level $(1)

.PHONY: check-spare-distance self-test-spare-distance self-test-spare-roles
check-spare-distance: $(SPARE_LANE_BUILD)/6_final.def $(SPARE_TOP_BUILD)/6_final.def
	@status=0; \
	$(call spare_distance,$(SPARE_LANE)) || status=1; \
	$(call spare_distance,$(SPARE_TOP)) || status=1; \
	exit $$status

# Each level judged again with one cluster left out, which must fail
self-test-spare-distance: $(SPARE_LANE_BUILD)/6_final.def $(SPARE_TOP_BUILD)/6_final.def
	@status=0; \
	$(call spare_distance,$(SPARE_LANE)) --self-test || status=1; \
	$(call spare_distance,$(SPARE_TOP)) --self-test || status=1; \
	exit $$status

# Each level judged again with one role of one cluster taken as used, which
# must fail
self-test-spare-roles: $(SPARE_LANE_BUILD)/6_final.def $(SPARE_TOP_BUILD)/6_final.def
	@status=0; \
	$(call spare_distance,$(SPARE_LANE)) --self-test-roles || status=1; \
	$(call spare_distance,$(SPARE_TOP)) --self-test-roles || status=1; \
	exit $$status

# One level's final DEF as it stands (check-spare-distance-plc_top_eco2). The
# DEF is not a prerequisite, so that the check never starts that level's
# build, and a level needs its own SPARE_CHECK_LEFS_<level>.
check-spare-distance-%: FORCE
	@[ -n "$(SPARE_CHECK_LEFS_$*)" ] || { echo "no SPARE_CHECK_LEFS_$* is set: the spare distance of $* cannot be checked"; exit 1; }
	@[ -f $(BUILD)/$*/6_final.def ] || { echo "$(BUILD)/$*/6_final.def is missing: the spare distance of $* cannot be checked"; exit 1; }
	@$(call spare_distance,$*)

# The role self-test on one level's final DEF as it stands
# (self-test-spare-roles-plc_top_eco2), with the same conditions. A level
# whose ECO used spares is judged with them left out, as its check does.
self-test-spare-roles-%: FORCE
	@[ -n "$(SPARE_CHECK_LEFS_$*)" ] || { echo "no SPARE_CHECK_LEFS_$* is set: the role self-test of $* cannot run"; exit 1; }
	@[ -f $(BUILD)/$*/6_final.def ] || { echo "$(BUILD)/$*/6_final.def is missing: the role self-test of $* cannot run"; exit 1; }
	@$(call spare_distance,$*) --self-test-roles

# -----------------------------------------------------------------------------
# Own checks, equivalence and hand-off of release 1.2
# -----------------------------------------------------------------------------

# As for the ECO top, a view folder holds the levels with spares under the
# names that the checks and the hand-off read.
SPARE_VIEW := $(BUILD)/spare_view

spare-view:
	@mkdir -p $(SPARE_VIEW)/signoff
	@ln -sfn $(realpath $(BUILD))/$(SPARE_LANE) $(SPARE_VIEW)/plc_lane
	@ln -sfn $(realpath $(BUILD))/$(SPARE_TOP) $(SPARE_VIEW)/plc_top
	@mkdir -p $(BUILD)/signoff/$(SPARE_LANE) $(BUILD)/signoff/$(SPARE_TOP)
	@ln -sfn $(realpath $(BUILD))/signoff/$(SPARE_LANE) $(SPARE_VIEW)/signoff/plc_lane
	@ln -sfn $(realpath $(BUILD))/signoff/$(SPARE_TOP) $(SPARE_VIEW)/signoff/plc_top

# The spare flops stay off the chains beside the top's reset synchronizer:
# the lane's own, and at the top its own and those inside the lanes
SPARE_VIEW_ARGS   = BUILD=$(SPARE_VIEW) SOURCES_plc_top="$(SOURCES_$(ECO_LEVEL))" \
                    SCAN_OFF_CHAIN_plc_lane="spare_*" \
                    SCAN_OFF_CHAIN_plc_top="u_axil_reset.g_async.u_stage? spare_* */spare_*" \
                    LANE_VIEW_SOURCES="$(SPARE_LANE_BUILD)/6_final.odb $(SDC_plc_lane) $(FLOW_COMMON) \
                      flow/views.tcl $(SPARE_LANE_BUILD)/6_final_SS.spef" \
                    LANE_VIEW_SETTINGS=6_final

spare-checks: spare-view $(SPARE_LANE_BUILD)/scan_chains.txt $(SPARE_TOP_BUILD)/scan_chains.txt
	@status=0; \
	$(MAKE) --no-print-directory check-spare-distance || status=1; \
	$(MAKE) --no-print-directory checks $(SPARE_VIEW_ARGS) || status=1; \
	$(MAKE) --no-print-directory flow-gate $(SPARE_VIEW_ARGS) || status=1; \
	$(MAKE) --no-print-directory equivalence-$(SPARE_LANE) equivalence-$(SPARE_TOP) || status=1; \
	exit $$status

# Release 1.2 hands off both levels with spares and their spare lists. The
# current release's set is made by handoff, in eco2/eco2.mk.
handoff-1.2: spare-view $(SPARE_LANE_BUILD)/scan_chains.txt $(SPARE_TOP_BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory handoff-levels $(SPARE_VIEW_ARGS) HANDOFF_DIR=$(BUILD)/handoff_1_2 HANDOFF_SPARES=1

.PHONY: spare-view spare-checks handoff-1.2

# -----------------------------------------------------------------------------
# DRC windows of the top's clusters
# -----------------------------------------------------------------------------

# The top's drc samples a fifth of its windows, so further seeds run, each
# in its own folder, and their window layouts are kept once read. The
# windows that hold a cluster or a tie net, and which of them some run
# checked, come from the same script as for ECO 1.
SPARE_DRC_SEEDS ?= 2 3 4 5
SPARE_DRC_DIR   := $(BUILD)/spare_drc
SPARE_DRC_RUNS  ?= $(BUILD)/signoff/$(SPARE_TOP)/drc $(foreach seed,$(SPARE_DRC_SEEDS),$(SPARE_DRC_DIR)/seed$(seed)/drc)

$(SPARE_TOP_BUILD)/drc_windows.json: $(BUILD)/$(ECO_LEVEL)/6_final.def $(SPARE_TOP_BUILD)/6_final.def eco/drc_windows.py
	python3 eco/drc_windows.py targets --start $(BUILD)/$(ECO_LEVEL)/6_final.def --eco $(SPARE_TOP_BUILD)/6_final.def -o $@

spare-drc-seeds:
	@mkdir -p $(SPARE_DRC_DIR)
	@for seed in $(SPARE_DRC_SEEDS); do \
	  out=$(SPARE_DRC_DIR)/seed$$seed; \
	  echo "drc of $(SPARE_TOP), seed $$seed: $$out.log"; \
	  signoff run signoff/$(SPARE_TOP).toml --only drc --seed $$seed -j $(THREADS) --out $$out > $$out.log 2>&1; \
	  tail -1 $$out.log; \
	  find $$out -type f ! -path '*/drc/window*.gds' ! -path '*/drc/window*.lyrdb' ! -name report.json -delete; \
	done

spare-drc-coverage: $(SPARE_TOP_BUILD)/drc_windows.json
	$(or $(PYTHON_EXE),python3) eco/drc_windows.py coverage --targets $< $(SPARE_DRC_RUNS)

.PHONY: spare-drc-seeds spare-drc-coverage

# -----------------------------------------------------------------------------
# Pictures for the run record
# -----------------------------------------------------------------------------

doc/images/plc_lane_spare.png: $(SPARE_LANE_BUILD)/6_final.def eco/region_picture.py
	python3 eco/region_picture.py $< --lef $(CELL_LEFS) $(MACRO_LEFS_plc_lane) --region 0 0 116.64 102.87 \
	  --margin 0 --new 'spare_*' --clock none --scale 8 -o $@

doc/images/plc_top_spare_region.png: $(SPARE_TOP_BUILD)/6_final.def eco/region_picture.py
	python3 eco/region_picture.py $< --lef $(CELL_LEFS) $(SPARE_LANE_BUILD)/plc_lane.lef --region 110 230 240 360 \
	  --margin 0 --new 'spare_*' --clock none --scale 6 -o $@

spare-images: doc/images/plc_lane_spare.png doc/images/plc_top_spare_region.png
.PHONY: spare-images
