# Release 2.1: enable after reset, as patches on a copy of the 1.1 sources and a
# metal-only ECO on the routed database of release 2.0

ECO2_DIR ?= build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_CONFIG := signoff/apiary_mce_eco2.toml
ECO2_DESIGN := eco/eco2/design.json
# applied in this order after the release 1.1 patches: the reference model, the RTL,
# then the testbench, its vectors and the four-state reset harness
ECO2_PATCHES := $(wildcard eco/eco2/model.patch eco/eco2/rtl.patch eco/eco2/bench_tb.patch \
                           eco/eco2/bench_vectors.patch eco/eco2/reset.patch)

.PHONY: eco2-sources eco2-bench eco2-mutants

# The copy is made afresh whenever a patch or a copied file changes, so that a patch
# never applies twice.
$(ECO2_SRC)/applied.txt: $(ECO1_PATCHES) $(ECO2_PATCHES) $(shell find $(ECO1_COPIED) -type f 2>/dev/null)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_COPIED) $(ECO2_SRC)/
	for file in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	    patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$file || exit 1; \
	    echo $$file >> $@.partial; \
	done
	mv $@.partial $@

eco2-sources: $(ECO2_SRC)/applied.txt

# the reference model's self-test, registers of release 2.1 included
eco2-model-test: eco2-sources
	cd $(ECO2_SRC) && python3 model/mce_model.py

eco2-bench: eco2-sources eco2-model-test
	signoff run $(ECO2_CONFIG) --only lock,design,bench

eco2-mutants: eco2-sources eco2-model-test
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants

$(ECO2_SRC)/rtl/%.sv: $(ECO2_SRC)/applied.txt
	@test -f $@

.PHONY: eco2-model-test
