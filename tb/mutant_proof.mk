# =============================================================================
# mutant_proof.mk : equivalence of surviving mutants with the RTL
# =============================================================================

# make -f Makefile -f tb/mutant_proof.mk BUILD=build/NAME proof-lane_91

PROOFS    := lane_2 lane_5 lane_17 lane_91 top_98
PROOF_DIR := $(realpath $(BUILD))/mutant_proofs

# These mutants change only when a register file reads, so the register
# files are taken as logic from their models rather than as boxes compared
# at their pins. The models drive unknown data after an edge without a read,
# and every value of it must give the same outputs.
MODEL_PROOFS    := lane_91 top_98
REGISTER_MODELS := tb/proof_models/fakeregfile_128x64.v tb/proof_models/fakeregfile_64x64.v

.PHONY: proofs $(addprefix proof-,$(PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

# Each proof runs in a make of its own, so that the mutant's settings stay
# apart from the other proofs'.
$(addprefix proof-,$(PROOFS)): proof-%: tb/mutants/%.patch
	@rm -rf $(PROOF_DIR)/$*
	@mkdir -p $(PROOF_DIR)/$*/source
	@cp --parents $(SOURCES_plc_lane) $(PROOF_DIR)/$*/source/
	@patch -s -p0 -d $(PROOF_DIR)/$*/source < tb/mutants/$*.patch
	@$(MAKE) -s -f Makefile -f tb/mutant_proof.mk MUTANT=$* BUILD=$(BUILD) mutant-equivalence

# -----------------------------------------------------------------------------
# One mutant
# -----------------------------------------------------------------------------

ifdef MUTANT

MUTANT_DIR := $(PROOF_DIR)/$(MUTANT)

ifneq ($(filter $(MUTANT),$(MODEL_PROOFS)),)
PROOF_MODELS := $(REGISTER_MODELS)
PROOF_MACRO_LIBS :=
else
PROOF_MODELS :=
PROOF_MACRO_LIBS := $(MACRO_LIBS_plc_lane)
endif

# Mutated lane, synthesized as the lane is
$(MUTANT_DIR)/plc_lane/1_synth.v: override BUILD               := $(MUTANT_DIR)
$(MUTANT_DIR)/plc_lane/1_synth.v: override SOURCES_plc_lane    := $(addprefix $(MUTANT_DIR)/source/,$(SOURCES_plc_lane)) $(PROOF_MODELS)
$(MUTANT_DIR)/plc_lane/1_synth.v: override MACRO_LIBS_plc_lane := $(PROOF_MACRO_LIBS)
$(MUTANT_DIR)/plc_lane/1_synth.v:
	$(call synthesize,plc_lane)

# The committed RTL is the reference and the mutant the candidate
mutant-equivalence: override BUILD                 := $(MUTANT_DIR)
mutant-equivalence: override SOURCES_plc_lane      := $(SOURCES_plc_lane) $(PROOF_MODELS)
mutant-equivalence: override MACRO_LIBS_plc_lane   := $(PROOF_MACRO_LIBS)
mutant-equivalence: override LAST_NETLIST_plc_lane := $(MUTANT_DIR)/plc_lane/1_synth.v
mutant-equivalence: override EQUIV_DIR_plc_lane    := $(MUTANT_DIR)/equivalence
mutant-equivalence: $(MUTANT_DIR)/plc_lane/1_synth.v
	$(call equivalence,plc_lane)

endif
