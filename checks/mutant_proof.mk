# Proofs that the mutants which survive the benches of the top and the tile
# change no port of the fabric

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
#
# The tile's own survivors take the same relation: issue_valid_q stuck at 1
# (90), valid_out of row 1 (91) and row 0 (92) never reset, and row 3's
# valid_out stuck at 1 (109). Each adds valid bits where the frozen tile has
# none, or loads the next row's register at the first edge of a reset, so
# the tile's pins differ only in words that no valid bit covers. The proofs
# hold in functional mode (scan_en low, no scan chains in the RTL), while
# row 0 of a tile that is not chained keeps off the chain, and for a reset
# that spans a clk edge, as the top's synchronizer gives it with test_mode low.
#
# Row 1's valid released three edges late changes the row alone, and must
# break the relation to show that such a patch reaches the candidate's row 1.
# Row 3's valid stuck at 0 shows first at row 4 in cycle 7 after the reset,
# so its base case runs eight cycles.
MUTANT_TILE_CASES := row0_valid_stuck1 issue_valid_stuck1 row0_valid_never_reset \
  row1_valid_never_reset row3_valid_stuck1
MUTANT_TILE_RUN = checks/mutant_proof/prove_tile.sh

mutant-proof-tile:
	@mkdir -p $(MUTANT_PROOF_BUILD)
	@for name in $(MUTANT_TILE_CASES); do \
	  $(call mutant_proof_step,$$name,$(MUTANT_TILE_RUN) $(MUTANT_PROOF_BUILD)/$$name tests/cases/mutant_proof/$$name.patch); \
	done
	@$(call mutant_proof_step,tile_unchanged,$(MUTANT_TILE_RUN) $(MUTANT_PROOF_BUILD)/tile_unchanged)
	@for name in row0_valid_stuck0_bad operand_b_swapped_bad row1_valid_reset_late_bad; do \
	  $(call mutant_proof_step,$$name,$(MUTANT_TILE_RUN) $(MUTANT_PROOF_BUILD)/$$name tests/cases/mutant_proof/$$name.patch); \
	done
	@$(call mutant_proof_step,row3_valid_stuck0_bad,PROVE_TILE_DEPTH=8 $(MUTANT_TILE_RUN) $(MUTANT_PROOF_BUILD)/row3_valid_stuck0_bad tests/cases/mutant_proof/row3_valid_stuck0_bad.patch)

check-mutant-proof: mutant-proof-reset mutant-proof-retire mutant-proof-tile
	@bash checks/mutant_proof/summary.sh $(MUTANT_PROOF_BUILD)
