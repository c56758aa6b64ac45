# Mutant equivalence proofs

FORMAL_OUT ?= build/formal
MUTANT_CASES := tests/cases/mutants

# Proof and patch pairs: mutants that change no output, and mutants that do
MUTANT_PROOFS ?= weight:seed2_m107_weighted_sum_load pn_jump:seed2_m005_jump_rounds bus:seed2_m028_fabric_reset_core
MUTANT_PROOFS_BAD ?= weight:bad_weight_late_product pn_jump:bad_pn_jump_last_round bus:bad_bridge_early_response

.PHONY: mutant-proofs mutant-proofs-failing

# Every proof must pass; a counterexample, a time-out or an undecided proof fails the target
mutant-proofs:
	@status=0; \
	for pair in $(MUTANT_PROOFS); do \
	  formal/run_proof.sh $${pair%%:*} $(MUTANT_CASES)/$${pair#*:}.patch $(FORMAL_OUT) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS mutant-proofs"; else echo "FAIL mutant-proofs"; fi; \
	exit $$status

# Each proof must end with a counterexample on a mutant that changes its outputs
mutant-proofs-failing:
	@status=0; \
	for pair in $(MUTANT_PROOFS_BAD); do \
	  formal/run_proof.sh $${pair%%:*} $(MUTANT_CASES)/$${pair#*:}.patch $(FORMAL_OUT); result=$$?; \
	  if [ $$result -ne 1 ]; then echo "no counterexample from $${pair%%:*} on $${pair#*:} (status $$result)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS mutant-proofs-failing"; else echo "FAIL mutant-proofs-failing"; fi; \
	exit $$status
