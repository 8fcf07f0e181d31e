# Release 1.1: the table replica read-back, as patches on a copy of the 1.0 sources

ECO1_DIR ?= build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_CONFIG := signoff/apiary_mce_eco1.toml
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl tb sram model tests

.PHONY: eco1-sources eco1-bench eco1-mutants

# The copy is made afresh whenever a patch or a copied file changes, so that a patch
# never applies twice.
$(ECO1_SRC)/applied.txt: $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f 2>/dev/null)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for file in $(ECO1_PATCHES); do \
	    patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$file || exit 1; \
	    echo $$file >> $@.partial; \
	done
	mv $@.partial $@

eco1-sources: $(ECO1_SRC)/applied.txt

eco1-bench: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench

eco1-mutants: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants

$(ECO1_SRC)/rtl/%.sv: $(ECO1_SRC)/applied.txt
	@test -f $@
