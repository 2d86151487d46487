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

# -----------------------------------------------------------------------------
# ECO stage on the 1.2 top's final database
# -----------------------------------------------------------------------------

# The 1.2 database is read and never written. The stage rewires the pins of
# the plan, routes the changed nets and extracts. The lane views are those
# of the lane with spares.
ECO2_START   := $(SPARE_TOP_BUILD)/6_final
ECO2_PLAN    := eco2/eco2_plan.tsv
ECO2_SCRIPTS := flow/eco2.tcl flow/timing.tcl $(ECO2_PLAN)

FLOW_LEFS_$(ECO2_LEVEL)  := $(FLOW_LEFS_$(SPARE_TOP))
GDS_BLOCKS_$(ECO2_LEVEL) := $(GDS_BLOCKS_$(SPARE_TOP))
GDS_FILES_$(ECO2_LEVEL)  := $(GDS_FILES_$(SPARE_TOP))
SPARE_BASE_$(ECO2_LEVEL) := plc_top
spare_libs_$(ECO2_LEVEL)  = $(call spare_libs_$(SPARE_TOP),$(1))

$(ECO2_BUILD)/eco2.stamp: FORCE | $(ECO2_START).odb $(ECO2_START)_SS.spef $(SPARE_LANE_VIEWS)
	$(call update_stamp,$@,$(ECO2_START).odb $(ECO2_START)_SS.spef $(SPARE_LANE_VIEWS) $(SDC_plc_top) \
	  $(FLOW_COMMON) $(ECO2_SCRIPTS),$(FLOW_THREADS_plc_top))

$(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_final.v &: $(ECO2_BUILD)/eco2.stamp
	@echo "ECO 2 of plc_top: $(ECO2_BUILD)/eco2.log, $(ECO2_BUILD)/reports/eco2.rpt"
	@$(call spare_env,$(ECO2_LEVEL)) START_DB=$(ECO2_START).odb START_SPEF=$(ECO2_START)_SS.spef \
	  ECO2_PLAN=$(ECO2_PLAN) $(call flow_run,plc_top) flow/eco2.tcl > $(ECO2_BUILD)/eco2.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/eco2.log; rm -f $(ECO2_BUILD)/6_final.odb; exit 1; }
	@sed -n 's/^summary: //p' $(ECO2_BUILD)/eco2.log
	@violations=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(ECO2_BUILD)/eco2.log | tail -1); \
	  echo "detailed route violations: $${violations:-none}"; \
	  [ "$$violations" = 0 ] || { rm -f $(ECO2_BUILD)/6_final.odb; exit 1; }

.SECONDARY: $(ECO2_BUILD)/eco2.stamp

LAST_NETLIST_$(ECO2_LEVEL) := $(ECO2_BUILD)/6_final.v

.PHONY: eco2
eco2: $(ECO2_BUILD)/6_final.gds

# -----------------------------------------------------------------------------
# Views, reference netlist and chain record
# -----------------------------------------------------------------------------

ECO2_VIEWS := $(ECO2_BUILD)/plc_top.lef $(foreach corner,SS TT FF,$(ECO2_BUILD)/plc_top_$(corner).lib)

$(eval $(call spare_views,$(ECO2_LEVEL),$(ECO2_VIEWS)))

# No flop is added, so the chains are those of the 1.2 top
$(ECO2_BUILD)/scan_chains.txt: $(SPARE_TOP_BUILD)/scan_chains.txt
	@cp $< $@

# -----------------------------------------------------------------------------
# Equivalence before routing
# -----------------------------------------------------------------------------

# Sign-off's equivalence on the database saved after the rewiring, before
# any wire was laid. A folder of its own holds that layout under the names
# that the configuration reads.
ECO2_REWIRED_VIEW := $(BUILD)/eco2_rewired_view

eco2-equiv-rewired: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/1_synth.v
	@rm -rf $(ECO2_REWIRED_VIEW)
	@mkdir -p $(ECO2_REWIRED_VIEW)/$(ECO2_LEVEL)
	@ln -s $(realpath $(SPARE_LANE_BUILD)) $(ECO2_REWIRED_VIEW)/$(SPARE_LANE)
	@ln -s $(realpath $(SPARE_TOP_BUILD)) $(ECO2_REWIRED_VIEW)/$(SPARE_TOP)
	@cp $(ECO2_BUILD)/eco2_rewired.def $(ECO2_REWIRED_VIEW)/$(ECO2_LEVEL)/6_final.def
	@cp $(ECO2_BUILD)/1_synth.v $(ECO2_REWIRED_VIEW)/$(ECO2_LEVEL)/1_synth.v
	signoff run signoff/$(ECO2_LEVEL).toml --only equiv -D build=$(ECO2_REWIRED_VIEW) -j $(THREADS) \
	  --out $(BUILD)/signoff/$(ECO2_LEVEL)_rewired

.PHONY: eco2-equiv-rewired

# -----------------------------------------------------------------------------
# M1 against the 1.2 top
# -----------------------------------------------------------------------------

# Sign-off's frozen layers compare each net's M1 with its V1 vias, so a
# reconnected pin fails there. This check compares the merged M1 of all
# routing instead and holds every changed V1 via to the cell pin under it.
metal_only = $(or $(PYTHON_EXE),python3) checks/metal_only.py --start $(SPARE_TOP_BUILD)/6_final.def \
               --final $(ECO2_BUILD)/6_final.def --plan $(ECO2_PLAN) \
               --lef $(TECH_LEF) $(SPARE_CHECK_LEFS_$(ECO2_LEVEL))

check-metal-only-$(ECO2_LEVEL): $(ECO2_BUILD)/6_final.def
	$(metal_only)

self-test-metal-only: $(ECO2_BUILD)/6_final.def
	$(metal_only) --self-test

.PHONY: check-metal-only-$(ECO2_LEVEL) self-test-metal-only

# -----------------------------------------------------------------------------
# Own checks, equivalence and hand-off of release 1.3
# -----------------------------------------------------------------------------

# As for the earlier releases, a view folder holds the lane with spares and
# the ECO 2 top under the names that the checks and the hand-off read.
ECO2_VIEW := $(BUILD)/eco2_view

eco2-view:
	@mkdir -p $(ECO2_VIEW)/signoff
	@ln -sfn $(realpath $(BUILD))/$(SPARE_LANE) $(ECO2_VIEW)/plc_lane
	@ln -sfn $(realpath $(BUILD))/$(ECO2_LEVEL) $(ECO2_VIEW)/plc_top
	@mkdir -p $(BUILD)/signoff/$(SPARE_LANE) $(BUILD)/signoff/$(ECO2_LEVEL)
	@ln -sfn $(realpath $(BUILD))/signoff/$(SPARE_LANE) $(ECO2_VIEW)/signoff/plc_lane
	@ln -sfn $(realpath $(BUILD))/signoff/$(ECO2_LEVEL) $(ECO2_VIEW)/signoff/plc_top

ECO2_VIEW_ARGS = BUILD=$(ECO2_VIEW) SOURCES_plc_top="$(SOURCES_$(ECO2_LEVEL))" \
                 SCAN_OFF_CHAIN_plc_lane="spare_*" \
                 SCAN_OFF_CHAIN_plc_top="u_axil_reset.g_async.u_stage? spare_* */spare_*" \
                 LANE_VIEW_SOURCES="$(SPARE_LANE_BUILD)/6_final.odb $(SDC_plc_lane) $(FLOW_COMMON) \
                   flow/views.tcl $(SPARE_LANE_BUILD)/6_final_SS.spef" \
                 LANE_VIEW_SETTINGS=6_final

eco2-checks: eco2-view $(SPARE_LANE_BUILD)/scan_chains.txt $(ECO2_BUILD)/scan_chains.txt
	@status=0; \
	$(MAKE) --no-print-directory check-spare-distance-$(ECO2_LEVEL) || status=1; \
	$(MAKE) --no-print-directory check-metal-only-$(ECO2_LEVEL) || status=1; \
	$(MAKE) --no-print-directory checks $(ECO2_VIEW_ARGS) || status=1; \
	$(MAKE) --no-print-directory flow-gate $(ECO2_VIEW_ARGS) || status=1; \
	$(MAKE) --no-print-directory equivalence-$(ECO2_LEVEL) || status=1; \
	exit $$status

# Release 1.3 hands off the lane with spares and the ECO 2 top, with the
# spares that the ECO used and those left
handoff-1.3: eco2-view $(SPARE_LANE_BUILD)/scan_chains.txt $(ECO2_BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory handoff-levels $(ECO2_VIEW_ARGS) HANDOFF_DIR=$(BUILD)/handoff_1_3 HANDOFF_SPARES=1

.PHONY: eco2-view eco2-checks handoff-1.3

# -----------------------------------------------------------------------------
# DRC windows of the changed wires
# -----------------------------------------------------------------------------

# The top's drc samples a fifth of its windows, so further seeds run until
# every window that holds a changed wire was checked by some run
ECO2_DRC_SEEDS ?= 2 3 4 5
ECO2_DRC_DIR   := $(BUILD)/eco2_drc
ECO2_DRC_RUNS  ?= $(BUILD)/signoff/$(ECO2_LEVEL)/drc $(foreach seed,$(ECO2_DRC_SEEDS),$(ECO2_DRC_DIR)/seed$(seed)/drc)

$(ECO2_BUILD)/drc_windows.json: $(SPARE_TOP_BUILD)/6_final.def $(ECO2_BUILD)/6_final.def eco/drc_windows.py
	python3 eco/drc_windows.py targets --start $(SPARE_TOP_BUILD)/6_final.def --eco $(ECO2_BUILD)/6_final.def -o $@

eco2-drc-seeds:
	@mkdir -p $(ECO2_DRC_DIR)
	@for seed in $(ECO2_DRC_SEEDS); do \
	  out=$(ECO2_DRC_DIR)/seed$$seed; \
	  echo "drc of $(ECO2_LEVEL), seed $$seed: $$out.log"; \
	  signoff run signoff/$(ECO2_LEVEL).toml --only drc --seed $$seed -j $(THREADS) --out $$out > $$out.log 2>&1; \
	  tail -1 $$out.log; \
	  find $$out -type f ! -path '*/drc/window*.gds' ! -path '*/drc/window*.lyrdb' ! -name report.json -delete; \
	done

eco2-drc-coverage: $(ECO2_BUILD)/drc_windows.json
	$(or $(PYTHON_EXE),python3) eco/drc_windows.py coverage --targets $< $(ECO2_DRC_RUNS)

.PHONY: eco2-drc-seeds eco2-drc-coverage

# -----------------------------------------------------------------------------
# Picture for the run record
# -----------------------------------------------------------------------------

doc/images/plc_top_eco2_region.png: $(ECO2_BUILD)/6_final.def eco/region_picture.py
	python3 eco/region_picture.py $< --lef $(CELL_LEFS) $(SPARE_LANE_BUILD)/plc_lane.lef --region 188 52 222 92 \
	  --margin 0 --new spare_c8r1_oai22_0 spare_c8r1_nand2_0 --rewired eco1_265 eco1_268 --clock none \
	  --nets $(shell awk '!/^\#/ && NF == 4 && $$4 != "-" {print $$4}' $(ECO2_PLAN) | sort -u) --scale 16 -o $@

eco2-images: doc/images/plc_top_eco2_region.png
.PHONY: eco2-images
