# Equivalence proofs of surviving mutants against the RTL
# make -f tools/mutant_proof.mk mutant-proofs PROOF_DIR=... CPUS=... THREADS=...

include tools/tools.mk

PROOF_DIR ?= build/mutant_proofs
PROOF_WALL ?= 900
SURVIVORS ?= s1_3 s1_23 s1_24 s1_96 s2_8 s2_10 s2_28 s2_104

.PHONY: mutant-proofs mutant-proof-test $(addprefix mutant-proof-,$(SURVIVORS))

# Only exit code 0 of the checker is a proof, so each survivor's verdict is written
# down and the goal fails unless every one of them passed.
mutant-proofs: $(addprefix mutant-proof-,$(SURVIVORS))
	cat $(addsuffix /verdict.txt,$(addprefix $(PROOF_DIR)/,$(SURVIVORS)))
	! grep -qv ' exit 0$$' $(addsuffix /verdict.txt,$(addprefix $(PROOF_DIR)/,$(SURVIVORS)))

$(addprefix mutant-proof-,$(SURVIVORS)): mutant-proof-%:
	mkdir -p $(PROOF_DIR)/$*
	$(PINNED) python3 tools/mutant_proof.py --work $(PROOF_DIR)/$* --mutant $* \
	    --wall $(PROOF_WALL) --threads $(THREADS) > $(PROOF_DIR)/$*/verdict.txt 2>&1 || true
	tail -1 $(PROOF_DIR)/$*/verdict.txt

# The unmutated copy must be proved, and a cmd_ready that stays high after a command
# transfer must be found to differ (exit 1).
mutant-proof-test:
	mkdir -p $(PROOF_DIR)/none $(PROOF_DIR)/bad_ready
	$(PINNED) python3 tools/mutant_proof.py --work $(PROOF_DIR)/none --mutant none \
	    --wall $(PROOF_WALL) --threads $(THREADS)
	$(PINNED) python3 tools/mutant_proof.py --work $(PROOF_DIR)/bad_ready --mutant bad_ready \
	    --wall $(PROOF_WALL) --threads $(THREADS); test $$? -eq 1
	echo "unmutated copy proved, early cmd_ready found"
