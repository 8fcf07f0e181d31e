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

FAST_FLOW := $(FAST_DIR)/flow
FAST_SETTINGS := flow/compact_settings.tcl flow/fast_settings.tcl
FAST_SDC := constraints/fast_func.sdc
FAST_SIGNOFF_OUT ?= build/signoff/apiary_mce_fast
FAST_HANDOFF := $(FAST_DIR)/handoff

# The 1.0 stage rules serve the speed grade with its folders, settings, constraints and
# scripts, and 2.0's floorplan with its spares.
FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_FLOW) FLOW_SETTINGS="$(FAST_SETTINGS)" FLOW_SDC=$(FAST_SDC) \
    STITCH_INPUT=3_1_anchor DESIGN_JSON=$(FAST_DESIGN) CLOCK_PERIOD_PS=909 \
    CONFIG=$(FAST_CONFIG) HANDOFF_DIR=$(FAST_HANDOFF) CHECKS_DIR=$(FAST_DIR)/verif \
    SIGNOFF_OUT=$(FAST_SIGNOFF_OUT)

.PHONY: fast-flow fast-place fast-route fast-ci fast-early fast-views fast-checks fast-signoff fast-picture

ifeq ($(abspath $(FLOW_DIR)),$(abspath $(FAST_FLOW)))
$(FLOW_DIR)/3_1_spares.odb: $(FLOW_DIR)/3_1_global_place.odb flow/compact_spares.tcl $(FLOW_COMMON)
	$(call run_layout,flow/compact_spares.tcl,$(FLOW_DIR)/3_1_spares.log)

$(FLOW_DIR)/3_1_anchor.odb: $(FLOW_DIR)/3_1_spares.odb flow/anchor.tcl $(FLOW_COMMON)
	$(call run_layout,flow/anchor.tcl,$(FLOW_DIR)/3_1_anchor.log)
endif

fast-place: fast-sources
	$(FAST_MAKE) flow-place

fast-route: fast-sources
	$(FAST_MAKE) flow-route

fast-flow: fast-sources
	$(FAST_MAKE) flow-final
