# -----------------------------------------------------------------------------
# mutants.mk : proofs on surviving mutants of the sign-off draw
# -----------------------------------------------------------------------------

SBY            ?= sby
YOSYS          ?= yosys
MUTANTS_OUT    ?= build/mutants
# seconds that the model checker may take on one mutant
MUTANTS_WALL   ?= 3600
MUTANTS_EQUAL     := 107 109
MUTANTS_DIFFERENT := 106 102
MUTANT_PROOF    = $(PINNED) $(PYTHON) tests/mutants/mutant_proof.py --rtl rtl --yosys $(YOSYS) --sby $(SBY) \
                  --timeout $(MUTANTS_WALL)

.PHONY: mutant-proofs mutant-proofs-bad

# Each mutant's unit and its mutated copy must give equal outputs in every
# cycle from reset, and an undecided proof fails.
mutant-proofs:
	$(foreach mutant,$(MUTANTS_EQUAL),$(MUTANT_PROOF) --mutant $(mutant) --out $(MUTANTS_OUT)/$(mutant) &&) true

# Mutants that the testbench catches must be refuted with a trace, and the
# induction on 109 without its invariants must end undecided and fail.
mutant-proofs-bad:
	$(foreach mutant,$(MUTANTS_DIFFERENT),$(MUTANT_PROOF) --mutant $(mutant) --expect different \
	  --out $(MUTANTS_OUT)/$(mutant) &&) true
	mkdir -p $(MUTANTS_OUT)
	! $(MUTANT_PROOF) --mutant 109 --no-invariants --out $(MUTANTS_OUT)/109_pairs > $(MUTANTS_OUT)/109_pairs.log
	cat $(MUTANTS_OUT)/109_pairs.log
	grep -q "no answer" $(MUTANTS_OUT)/109_pairs.log
