# Reset proofs of the loader's mutants: gatesyn ref and eqcheck
# (checks/mutant_proof.mk runs them and reads their results)

MUTANT_RESET_CASES := config_word_reset_bit0 config_word_reset_bit1 config_word_reset_bit2 \
  config_word_reset_bit3 config_word_reset_lost
MUTANT_RESET_RUN = SLOW_LIB=$(SLOW_LIB) PROVE_RESET_THREADS=$(MUTANT_PROOF_THREADS) tools/mutant_proof/prove_reset.sh

.PHONY: mutant-proof-reset

# Each patch must be proved equivalent (exit 0). The bad case must be found
# not equivalent (exit 1), which the script reports as its own exit 0.
mutant-proof-reset:
	@mkdir -p $(MUTANT_PROOF_BUILD)
	@for name in $(MUTANT_RESET_CASES); do \
	  $(call mutant_proof_step,$$name,$(MUTANT_RESET_RUN) $(MUTANT_PROOF_BUILD)/$$name tests/cases/mutant_proof/$$name.patch 0); \
	done
	@$(call mutant_proof_step,loaded_valid_reset_bad,$(MUTANT_RESET_RUN) $(MUTANT_PROOF_BUILD)/loaded_valid_reset_bad tests/cases/mutant_proof/loaded_valid_reset_bad.patch 1)
