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

# -----------------------------------------------------------------------------
# New logic, synthesized alone
# -----------------------------------------------------------------------------

# The ECO adds this netlist's cells to the 1.0 layout. Equivalence of the
# result with the patched RTL's netlist shows that the two agree.
ECO_LOGIC := plc_eco1_logic
SOURCES_$(ECO_LOGIC)   := eco/$(ECO_LOGIC).sv
SDC_$(ECO_LOGIC)       := constraints/$(ECO_LOGIC)_func.sdc

.PHONY: eco-logic
eco-logic: $(BUILD)/$(ECO_LOGIC)/1_synth.v

# -----------------------------------------------------------------------------
# ECO stage on the 1.0 top's final database
# -----------------------------------------------------------------------------

# The 1.0 database is read and never written. The stage adds the new logic,
# places it in the region, stitches its scan flops, routes the changed nets
# and fills the region again.
ECO_START   := $(BUILD)/plc_top/6_final.odb

# The region around the counters and the read mux at the south end of the
# spine where the new cells go, in um
ECO_REGION  := 190 56 218 96
ECO1_SCRIPTS := flow/eco1.tcl flow/timing.tcl
eco_env      = $(call flow_env,plc_top) BUILD_DIR=$(ECO_BUILD)

FLOW_LEFS_$(ECO_LEVEL)  := $(FLOW_LEFS_plc_top)
GDS_BLOCKS_$(ECO_LEVEL) := $(GDS_BLOCKS_plc_top)
GDS_FILES_$(ECO_LEVEL)  := $(GDS_FILES_plc_top)

$(ECO_BUILD)/eco1_cells.tcl: $(BUILD)/$(ECO_LOGIC)/1_synth.v $(ECO_BUILD)/1_synth.v eco/logic_cells.py
	@python3 eco/logic_cells.py $< --reference $(ECO_BUILD)/1_synth.v -o $@

$(ECO_BUILD)/eco1.stamp: FORCE | $(ECO_START) $(ECO_BUILD)/eco1_cells.tcl
	$(call update_stamp,$@,$(ECO_START) $(ECO_BUILD)/eco1_cells.tcl $(SDC_plc_top) $(FLOW_COMMON) \
	  $(ECO1_SCRIPTS),$(FLOW_THREADS_plc_top) $(ECO_REGION))

$(ECO_BUILD)/eco1_final.odb: $(ECO_BUILD)/eco1.stamp
	@echo "ECO 1 of plc_top: $(ECO_BUILD)/eco1.log, $(ECO_BUILD)/reports/eco1.rpt"
	@$(eco_env) START_DB=$(ECO_START) ECO_CELLS=$(ECO_BUILD)/eco1_cells.tcl ECO_REGION="$(ECO_REGION)" \
	  $(call flow_run,plc_top) flow/eco1.tcl > $(ECO_BUILD)/eco1.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco1.log; rm -f $@; exit 1; }
	@sed -n 's/^summary: //p' $(ECO_BUILD)/eco1.log
	@violations=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(ECO_BUILD)/eco1.log | tail -1); \
	  echo "detailed route violations: $${violations:-none}"; \
	  [ "$$violations" = 0 ] || { rm -f $@; exit 1; }

# The final stage is the 1.0 top's own, on the ECO's routed database
$(ECO_BUILD)/6_final.stamp: FORCE | $(ECO_BUILD)/eco1_final.odb
	$(call update_stamp,$@,$(ECO_BUILD)/eco1_final.odb $(SDC_plc_top) $(FLOW_COMMON) $(FINAL_SCRIPTS),$(FLOW_THREADS_plc_top))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.stamp
	@echo "final stage of the ECO top: $(ECO_BUILD)/6_final.log"
	@$(eco_env) ROUTED_DB=$(ECO_BUILD)/eco1_final.odb $(call flow_run,plc_top) flow/final.tcl \
	  > $(ECO_BUILD)/6_final.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/6_final.log; rm -f $(ECO_BUILD)/6_final.odb; exit 1; }
	@sed -n 's/^summary: //p' $(ECO_BUILD)/6_final.log

LAST_NETLIST_$(ECO_LEVEL) := $(ECO_BUILD)/6_final.v

# The top's chain record with the new flops where the ECO stitched them
$(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/eco1_final.odb $(BUILD)/plc_top/scan_chains.txt eco/scan_record.py
	@python3 eco/scan_record.py $(BUILD)/plc_top/scan_chains.txt $(ECO_BUILD)/reports/eco1.rpt -o $@

# -----------------------------------------------------------------------------
# Own checks, equivalence and hand-off of the ECO top
# -----------------------------------------------------------------------------

# The checks and the hand-off read a level's files from BUILD/LEVEL. A view
# folder holds the 1.0 lane and the ECO top under those names, and they run
# there with the patched RTL. Equivalence runs in the build folder itself,
# because the checker refuses paths through a link.
ECO_VIEW := $(BUILD)/eco_view

eco-view:
	@mkdir -p $(ECO_VIEW)/signoff
	@ln -sfn $(realpath $(BUILD))/plc_lane $(ECO_VIEW)/plc_lane
	@ln -sfn $(realpath $(BUILD))/$(ECO_LEVEL) $(ECO_VIEW)/plc_top
	@mkdir -p $(BUILD)/signoff/plc_lane $(BUILD)/signoff/$(ECO_LEVEL)
	@ln -sfn $(realpath $(BUILD))/signoff/plc_lane $(ECO_VIEW)/signoff/plc_lane
	@ln -sfn $(realpath $(BUILD))/signoff/$(ECO_LEVEL) $(ECO_VIEW)/signoff/plc_top

ECO_VIEW_ARGS = BUILD=$(ECO_VIEW) SOURCES_plc_top="$(SOURCES_$(ECO_LEVEL))"

eco-checks: eco-view $(ECO_BUILD)/scan_chains.txt
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO_VIEW_ARGS) || status=1; \
	$(MAKE) --no-print-directory flow-gate $(ECO_VIEW_ARGS) || status=1; \
	$(MAKE) --no-print-directory equivalence-$(ECO_LEVEL) || status=1; \
	exit $$status

# Release 1.1 hands off the lane and the ECO top, and release 1.0's set has
# a folder of its own. The lane views' stamp sums its sources under their
# paths in the build folder, so the view's make gets those paths and not the
# ones through the ECO view (which made every clean hand-off stop at the
# lane). The current release's set is made by handoff, in eco2/eco2.mk.
handoff-1.1: eco-view
	$(MAKE) --no-print-directory handoff-levels $(ECO_VIEW_ARGS) HANDOFF_DIR=$(BUILD)/handoff_1_1 \
	  LANE_VIEW_SOURCES="$(LANE_VIEW_SOURCES)"

handoff-1.0: handoff-levels

.PHONY: eco-view eco-checks handoff-1.1 handoff-1.0

.SECONDARY: $(ECO_BUILD)/1_synth.stamp $(BUILD)/$(ECO_LOGIC)/1_synth.stamp $(ECO_BUILD)/eco1.stamp \
            $(ECO_BUILD)/6_final.stamp
.PHONY: eco
eco: $(ECO_BUILD)/6_final.gds

# Picture of the region for the run record
ECO_NEW_CELLS := 'eco1_*' 'u_counters.cnt_stalls*' 'u_counters.stalls_q*' 'u_expander.bin_ready_copy*'

doc/images/plc_top_eco_region.png: $(ECO_BUILD)/6_final.def eco/region_picture.py
	python3 eco/region_picture.py $< --lef $(CELL_LEFS) --region $(ECO_REGION) --new $(ECO_NEW_CELLS) -o $@

eco-images: doc/images/plc_top_eco_region.png
.PHONY: eco-images

# DRC windows that the ECO touched, and which of them the DRC runs named in
# ECO_DRC_RUNS (their drc folders) checked
ECO_DRC_RUNS ?= $(BUILD)/signoff/$(ECO_LEVEL)/drc

$(ECO_BUILD)/drc_windows.json: $(BUILD)/plc_top/6_final.def $(ECO_BUILD)/6_final.def eco/drc_windows.py
	python3 eco/drc_windows.py targets --start $(BUILD)/plc_top/6_final.def --eco $(ECO_BUILD)/6_final.def -o $@

eco-drc-coverage: $(ECO_BUILD)/drc_windows.json
	$(or $(PYTHON_EXE),python3) eco/drc_windows.py coverage --targets $< $(ECO_DRC_RUNS)

.PHONY: eco-drc-coverage
