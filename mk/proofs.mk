# k-induction proofs of the frame timing and the table swap, with the covers that show their cases reachable
PROVE_DIR ?= $(dir $(B))prove

.PHONY: prove prove-negative

prove:
	@mkdir -p $(PROVE_DIR)
	python3 formal/prove.py --out $(PROVE_DIR) 2>&1 | tee $(PROVE_DIR)/prove.log

# each proof on a mutated copy of the RTL must fail
prove-negative:
	@mkdir -p $(PROVE_DIR)/mutants
	python3 formal/mutate.py --work $(PROVE_DIR)/mutants 2>&1 | tee $(PROVE_DIR)/mutants.log
