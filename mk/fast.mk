# Release 3.0: the 1.1 GHz speed grade of release 2.1, as patches on a copy of the 2.1
# sources and a new layout in the outline of release 2.0

FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_CONFIG := signoff/apiary_mce_fast.toml
FAST_DESIGN := eco/fast/design.json
# applied in this order after the release 1.1 and 2.1 patches
FAST_PATCHES := $(wildcard eco/fast/rtl.patch eco/fast/bench_tb.patch)

.PHONY: fast-sources fast-bench fast-mutants

# The copy is made afresh whenever a patch or a copied file changes, so that a patch
# never applies twice.
$(FAST_SRC)/applied.txt: $(ECO1_PATCHES) $(ECO2_PATCHES) $(FAST_PATCHES) $(shell find $(ECO1_COPIED) -type f 2>/dev/null)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(ECO1_COPIED) $(FAST_SRC)/
	for file in $(ECO1_PATCHES) $(ECO2_PATCHES) $(FAST_PATCHES); do \
	    patch -s -p1 -d $(FAST_SRC) --no-backup-if-mismatch < $$file || exit 1; \
	    echo $$file >> $@.partial; \
	done
	mv $@.partial $@

fast-sources: $(FAST_SRC)/applied.txt

fast-bench: fast-sources
	signoff run $(FAST_CONFIG) --only lock,design,bench --out build/signoff/fast_bench

fast-mutants: fast-sources
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/fast_mutants

$(FAST_SRC)/rtl/%.sv: $(FAST_SRC)/applied.txt
	@test -f $@
