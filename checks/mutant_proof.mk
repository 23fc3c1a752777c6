# Proofs that the three mutants which survive the top's bench change no port

MUTANT_PROOF_BUILD ?= $(BUILD)/mutant_proof
MUTANT_PROOF_THREADS ?= $(THREADS)

# $(1) step, $(2) command. The exit status is kept for the summary.
mutant_proof_step = echo "== $(1)"; rm -f $(MUTANT_PROOF_BUILD)/$(1).exit; \
  $(2) > $(MUTANT_PROOF_BUILD)/$(1).log 2>&1; echo $$? > $(MUTANT_PROOF_BUILD)/$(1).exit; \
  tail -n 2 $(MUTANT_PROOF_BUILD)/$(1).log

include tools/mutant_proof.mk

.PHONY: check-mutant-proof mutant-proof-tile

# The changed tile and an unchanged one, each beside the frozen tile, must
# keep the relation (exit 0). Row-0 valid stuck at 0, and operand B captured
# from operand A, must each break it (exit 1).
mutant-proof-tile:
	@mkdir -p $(MUTANT_PROOF_BUILD)
	@$(call mutant_proof_step,row0_valid_stuck1,checks/mutant_proof/prove_tile.sh $(MUTANT_PROOF_BUILD)/row0_valid_stuck1 tests/cases/mutant_proof/row0_valid_stuck1.patch)
	@$(call mutant_proof_step,tile_unchanged,checks/mutant_proof/prove_tile.sh $(MUTANT_PROOF_BUILD)/tile_unchanged)
	@$(call mutant_proof_step,row0_valid_stuck0_bad,checks/mutant_proof/prove_tile.sh $(MUTANT_PROOF_BUILD)/row0_valid_stuck0_bad tests/cases/mutant_proof/row0_valid_stuck0_bad.patch)
	@$(call mutant_proof_step,operand_b_swapped_bad,checks/mutant_proof/prove_tile.sh $(MUTANT_PROOF_BUILD)/operand_b_swapped_bad tests/cases/mutant_proof/operand_b_swapped_bad.patch)

check-mutant-proof: mutant-proof-reset mutant-proof-retire mutant-proof-tile
	@bash checks/mutant_proof/summary.sh $(MUTANT_PROOF_BUILD)
