# =============================================================================
# repair.mk : bench runs of the release 1.4 repair
# =============================================================================

LP_REPAIR_BUILD   := $(LP_BUILD)/repair
LP_REPAIR_TB_DIR  := $(LP_REPAIR_BUILD)/tb
LP_REPAIR_TB_DONE := $(LP_REPAIR_TB_DIR)/patched.stamp
LP_REPAIR_BENCH   := $(LP_REPAIR_TB_DIR)/plc_repair_tb.sv

# -----------------------------------------------------------------------------
# Patched testbench
# -----------------------------------------------------------------------------

# The repair's runs are a third patch, on the revision 3 bench.
$(LP_REPAIR_BUILD)/tb.stamp: FORCE
	$(call update_stamp,$@,$(sort $(shell find tb -type f)) eco/tb.patch eco2/tb.patch lp/tb.patch,)

$(LP_REPAIR_TB_DONE): $(LP_REPAIR_BUILD)/tb.stamp $(ECO2_TB_DONE)
	@rm -rf $(LP_REPAIR_TB_DIR)
	@cp -r $(ECO2_TB_DIR) $(LP_REPAIR_TB_DIR)
	@rm -f $(LP_REPAIR_TB_DIR)/patched.stamp
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_REPAIR_TB_DIR) < lp/tb.patch > $(LP_REPAIR_BUILD)/tb_patch.log \
	  || { cat $(LP_REPAIR_BUILD)/tb_patch.log; rm -rf $(LP_REPAIR_TB_DIR); exit 1; }
	@touch $@

lp-repair-tb: $(LP_REPAIR_TB_DONE)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Every run is made with eight and with four lanes, on the repaired RTL
# (rtl) and on the release 1.4 RTL before the repair (rtl_1_4). A run
# records the simulator's verdict in NAME.status beside its log and never
# stops make, so that the targets below judge passes and failures alike.
LP_REPAIR_TESTS := reset_pulse busy_record busy_command busy_reset scan_shift scan_armed
LP_REPAIR_LANES := 8 4

# Planted faults that show the two guards failing
LP_REPAIR_ARGS_plant_busy_reset := +test=busy_reset +plant=busy_reset
LP_REPAIR_ARGS_plant_unarmed    := +test=scan_armed +plant=force_in_reset
lp_repair_args = $(or $(LP_REPAIR_ARGS_$(1)),+test=$(1))

# The file is read before bench.mk, so the sources are named here and the
# bench's models are taken when a run starts.
LP_REPAIR_RTL_rtl      := $(call json_files,designs/plc_top_lp.json)
LP_REPAIR_RTL_rtl_1_4  := $(patsubst $(LP_RTL_DIR)/%,$(LP_RTL14_DIR)/%,$(LP_REPAIR_RTL_rtl))
LP_REPAIR_DONE_rtl     := $(LP_RTL_DONE)
LP_REPAIR_DONE_rtl_1_4 := $(LP_RTL14_DONE)
LP_REPAIR_MODELS       := $(LP_BUILD)/bench/models/gate_models.v

# $(call lp_repair_rules,RTL,LANES)
define lp_repair_rules
$(LP_REPAIR_BUILD)/$(1)/lanes_$(2)/%.log: BENCH_TOP     = plc_repair_tb_$(2)
$(LP_REPAIR_BUILD)/$(1)/lanes_$(2)/%.log: BENCH_SOURCES = $(LP_REPAIR_RTL_$(1)) $$(MACRO_MODELS) $$(BENCH_MODELS) \
                                                          $(LP_REPAIR_MODELS) $(LP_REPAIR_BENCH)

$(LP_REPAIR_BUILD)/$(1)/lanes_$(2)/%.log: $(LP_REPAIR_DONE_$(1)) $(LP_REPAIR_MODELS) $(LP_REPAIR_TB_DONE) FORCE
	@mkdir -p $$(dir $$@)
	@rm -f $$(@:.log=.status)
	$$(call lp_require_files,$(LP_REPAIR_RTL_$(1)))
	@( $$(call simulate,$$*,$$(call lp_repair_args,$$*),$$@) ) > $$(@:.log=.out) 2>&1; \
	 echo $$$$? > $$(@:.log=.status)
	@grep -q '^run ' $$@ || { tail -5 $$@; echo "$$@: the bench did not start"; exit 1; }
endef

$(foreach rtl,rtl rtl_1_4,$(foreach lanes,$(LP_REPAIR_LANES),$(eval $(call lp_repair_rules,$(rtl),$(lanes)))))

lp_repair_log = $(LP_REPAIR_BUILD)/$(1)/lanes_$(2)/$(3).log

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

# A design message is a line that names a source file of the RTL, as a
# failed assertion does. The scan runs mark where the shift starts and
# where the reset after it begins.
LP_DESIGN_LINE := /(common|lane|top)/plc_[a-z_0-9]+[.]sv:[0-9]+:

# Fired during the shift: $(call lp_fired_in_shift,LOG)
lp_fired_in_shift = awk '/^scan: shift starts/ {inside = 1} /^scan: reset after the shift/ {inside = 0} \
                      inside && $$0 ~ "$(LP_DESIGN_LINE)" {fired++} END {exit !(fired > 0)}' $(1)

# Armed again after the shift: the frame after the reset checked, no
# design message before the forced violations or after their release, and
# both reported between the two, lane 0's a_one_match and the arbiter's.
lp_armed = awk 'BEGIN {phase = 0} \
             /^armed check: violations forced/ {phase = 1; next} \
             /^armed check: released/ {phase = 2; next} \
             $$0 ~ "$(LP_DESIGN_LINE)" {design[phase]++} \
             phase == 1 && /dut\.u_lane_0\.u_dictionary\.a_one_match/ {lane++} \
             phase == 1 && /dut\.u_arbiter/ {top++} \
             /^PASS scan_shift:/ {frame = 1} \
             END {exit !(frame && lane > 0 && top > 0 && design[0] == 0 && design[2] == 0)}' $(1)

LP_REPAIR_PASS_LOGS := $(foreach lanes,$(LP_REPAIR_LANES),$(foreach test,$(LP_REPAIR_TESTS), \
                         $(call lp_repair_log,rtl,$(lanes),$(test))))

test-lp-repair: $(LP_REPAIR_PASS_LOGS)
	@printf '%-14s %-6s %s\n' "Run" "Lanes" "Repaired RTL"
	@status=0; \
	 for lanes in $(LP_REPAIR_LANES); do \
	   for test in $(LP_REPAIR_TESTS); do \
	     log=$(LP_REPAIR_BUILD)/rtl/lanes_$$lanes/$$test.log; code=$$(cat $${log%.log}.status); \
	     if [ $$test = scan_armed ]; then \
	       if [ "$$code" != 0 ] && $(call lp_armed,$$log); then result="PASS, checks armed again"; \
	       else result="FAIL: $$log"; status=1; fi; \
	     elif [ "$$code" = 0 ]; then result=PASS; \
	     else result="FAIL: $$log"; status=1; grep -h -m 3 "FAIL $$test:" $$log | sed 's/^.*FAIL /  FAIL /'; fi; \
	     printf '%-14s %-6s %s\n' $$test $$lanes "$$result"; \
	   done; \
	 done; \
	 [ $$status = 0 ] || { echo "repair runs fail on the repaired RTL"; exit 1; }
	@echo "$(words $(LP_REPAIR_PASS_LOGS)) repair runs passed on the repaired RTL"

# Each run must fail on the release 1.4 RTL for its own reason: its own
# FAIL line, or for the scan runs a design message during the shift, which
# the armed verdict of scan_armed must also refuse.
# busy_reset is a guard whose rule holds before the repair as well, so its
# planted fault must fail in its place, and its plain result is listed.
# The planted unarmed case forces the violations while rst_n is low, so
# the armed verdict must miss them on the repaired RTL.
LP_REPAIR_SELF_LOGS := $(foreach lanes,$(LP_REPAIR_LANES),$(foreach test,$(LP_REPAIR_TESTS) plant_busy_reset, \
                         $(call lp_repair_log,rtl_1_4,$(lanes),$(test))) $(call lp_repair_log,rtl,$(lanes),plant_unarmed))

self-test-lp-repair: $(LP_REPAIR_SELF_LOGS)
	@printf '%-18s %-6s %s\n' "Run" "Lanes" "Release 1.4 RTL"
	@status=0; \
	 for lanes in $(LP_REPAIR_LANES); do \
	   for test in $(LP_REPAIR_TESTS) plant_busy_reset; do \
	     log=$(LP_REPAIR_BUILD)/rtl_1_4/lanes_$$lanes/$$test.log; code=$$(cat $${log%.log}.status); \
	     case $$test in \
	       scan_shift) $(call lp_fired_in_shift,$$log) && own=1 || own=0;; \
	       scan_armed) $(call lp_fired_in_shift,$$log) && ! $(call lp_armed,$$log) && own=1 || own=0;; \
	       plant_busy_reset) grep -q "FAIL busy_reset:" $$log && own=1 || own=0;; \
	       *) grep -q "FAIL $$test:" $$log && own=1 || own=0;; \
	     esac; \
	     if [ $$test = busy_reset ]; then \
	       [ "$$code" = 0 ] && result="passes (guard)" || result="fails (guard): $$(grep -h -m 1 'FAIL busy_reset:' $$log | sed 's/^.*FAIL //')"; \
	     elif [ "$$code" != 0 ] && [ $$own = 1 ]; then \
	       case $$test in \
	         scan_*) result="fails as expected: an assertion fired in the shift ($$(grep -m 1 -o 'dut[.][a-z_0-9.]*' $$log))";; \
	         *) result="fails as expected: $$(grep -h -m 1 -E 'FAIL [a-z_]+:' $$log | sed 's/^.*FAIL //')";; \
	       esac; \
	     else \
	       result="FAIL, not failed for its own reason: $$log"; status=1; \
	     fi; \
	     printf '%-18s %-6s %s\n' $$test $$lanes "$$result"; \
	   done; \
	   log=$(LP_REPAIR_BUILD)/rtl/lanes_$$lanes/plant_unarmed.log; \
	   if grep -q '^PASS scan_shift:' $$log && ! $(call lp_armed,$$log); then \
	     result="armed verdict fails as expected (repaired RTL)"; \
	   else result="FAIL, armed verdict passed violations forced in reset: $$log"; status=1; fi; \
	   printf '%-18s %-6s %s\n' plant_unarmed $$lanes "$$result"; \
	 done; \
	 [ $$status = 0 ] || { echo "some repair runs do not fail for their own reason before the repair"; exit 1; }
	@echo "every repair run fails before the repair for its own reason"

.PHONY: lp-repair-tb test-lp-repair self-test-lp-repair
