# Reset proofs of the loader's and the schedule's mutants: gatesyn ref and
# eqcheck (checks/mutant_proof.mk runs them and reads their results)

MUTANT_RESET_CASES := config_word_reset_bit0 config_word_reset_bit1 config_word_reset_bit2 \
  config_word_reset_bit3 config_word_reset_lost
MUTANT_RETIRE_CASES := slot_class_reset_head slot_class_reset_ones
MUTANT_RETIRE_BAD := slot_valid_reset_bad slot_class_dispatch_bad
MUTANT_RESET_RUN = SLOW_LIB=$(SLOW_LIB) PROVE_RESET_THREADS=$(MUTANT_PROOF_THREADS) tools/mutant_proof/prove_reset.sh

.PHONY: mutant-proof-reset mutant-proof-retire

# Each patch must be proved equivalent (exit 0). The bad case must be found
# not equivalent (exit 1), which the script reports as its own exit 0.
mutant-proof-reset:
	@mkdir -p $(MUTANT_PROOF_BUILD)
	@for name in $(MUTANT_RESET_CASES); do \
	  $(call mutant_proof_step,$$name,$(MUTANT_RESET_RUN) config_path $(MUTANT_PROOF_BUILD)/$$name tests/cases/mutant_proof/$$name.patch 0); \
	done
	@$(call mutant_proof_step,loaded_valid_reset_bad,$(MUTANT_RESET_RUN) config_path $(MUTANT_PROOF_BUILD)/loaded_valid_reset_bad tests/cases/mutant_proof/loaded_valid_reset_bad.patch 1)

# The reset value of slot_class left open (x in the golden, which the frozen
# RTL has to match whatever it holds), the mutant itself and every bit at 1
# must be equivalent under the context rule. The mutant must be found not
# equivalent where every class has a latency of 3 and the rule is dropped,
# and so must both bad cases.
mutant-proof-retire:
	@mkdir -p $(MUTANT_PROOF_BUILD)
	@$(call mutant_proof_step,slot_class_reset_any,$(MUTANT_RESET_RUN) retire_path $(MUTANT_PROOF_BUILD)/slot_class_reset_any tests/cases/mutant_proof/slot_class_reset_any.patch 0 golden)
	@for name in $(MUTANT_RETIRE_CASES); do \
	  $(call mutant_proof_step,$$name,$(MUTANT_RESET_RUN) retire_path $(MUTANT_PROOF_BUILD)/$$name tests/cases/mutant_proof/$$name.patch 0); \
	done
	@$(call mutant_proof_step,slot_class_reset_head_latency_3,$(MUTANT_RESET_RUN) retire_path_latency_3 $(MUTANT_PROOF_BUILD)/slot_class_reset_head_latency_3 tests/cases/mutant_proof/slot_class_reset_head.patch 1)
	@for name in $(MUTANT_RETIRE_BAD); do \
	  $(call mutant_proof_step,$$name,$(MUTANT_RESET_RUN) retire_path $(MUTANT_PROOF_BUILD)/$$name tests/cases/mutant_proof/$$name.patch 1); \
	done
