# Release 4.0: release 3.0 at eight lanes, as one more patch on a copy of the 3.0 sources,
# laid out in an outline of its own

LANES8_DIR ?= build/lanes8
LANES8_SRC := $(LANES8_DIR)/src
LANES8_CONFIG := signoff/apiary_mce_lanes8.toml
LANES8_DESIGN := eco/lanes8/design.json
# applied in this order after the release 1.1, 2.1 and 3.0 patches
LANES8_PATCHES := $(wildcard eco/lanes8/rtl.patch eco/lanes8/bench_vectors.patch)

.PHONY: lanes8-sources lanes8-bench lanes8-mutants

$(LANES8_SRC)/applied.txt: $(ECO1_PATCHES) $(ECO2_PATCHES) $(FAST_PATCHES) $(LANES8_PATCHES) $(shell find $(ECO1_COPIED) -type f 2>/dev/null)
	rm -rf $(LANES8_DIR)/src_new
	mkdir -p $(LANES8_DIR)/src_new $(LANES8_SRC)
	cp -r $(ECO1_COPIED) $(LANES8_DIR)/src_new/
	for file in $(ECO1_PATCHES) $(ECO2_PATCHES) $(FAST_PATCHES) $(LANES8_PATCHES); do \
	    patch -s -p1 -d $(LANES8_DIR)/src_new --no-backup-if-mismatch < $$file || exit 1; \
	    echo $$file >> $(LANES8_DIR)/src_new/applied.txt; \
	done
	rsync -rc --delete $(LANES8_DIR)/src_new/ $(LANES8_SRC)/
	rm -rf $(LANES8_DIR)/src_new
	touch $@

lanes8-sources: $(LANES8_SRC)/applied.txt

lanes8-bench: lanes8-sources
	signoff run $(LANES8_CONFIG) --only lock,design,bench --out build/signoff/lanes8_bench

lanes8-mutants: lanes8-sources
	signoff run $(LANES8_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/lanes8_mutants

$(LANES8_SRC)/rtl/%.sv: $(LANES8_SRC)/applied.txt
	@test -f $@

LANES8_FLOW := $(LANES8_DIR)/flow
LANES8_SETTINGS := flow/compact_settings.tcl flow/fast_settings.tcl flow/lanes8_settings.tcl
LANES8_SIGNOFF_OUT ?= build/signoff/apiary_mce_lanes8
LANES8_HANDOFF := $(LANES8_DIR)/handoff

# The 1.0 stage rules serve the eight-lane layout with its folders, settings and the 3.0
# constraints, and 3.0's spare and anchor stages.
LANES8_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LANES8_FLOW) FLOW_SETTINGS="$(LANES8_SETTINGS)" FLOW_SDC=$(FAST_SDC) \
    STITCH_INPUT=3_1_anchor DESIGN_JSON=$(LANES8_DESIGN) CLOCK_PERIOD_PS=909 \
    CONFIG=$(LANES8_CONFIG) HANDOFF_DIR=$(LANES8_HANDOFF) CHECKS_DIR=$(LANES8_DIR)/verif \
    SIGNOFF_OUT=$(LANES8_SIGNOFF_OUT)

.PHONY: lanes8-synth lanes8-floorplan lanes8-place lanes8-route lanes8-flow lanes8-ci lanes8-early

ifeq ($(abspath $(FLOW_DIR)),$(abspath $(LANES8_FLOW)))
$(FLOW_DIR)/3_1_spares.odb: $(FLOW_DIR)/3_1_global_place.odb flow/compact_spares.tcl $(FLOW_COMMON)
	$(call run_layout,flow/compact_spares.tcl,$(FLOW_DIR)/3_1_spares.log)

$(FLOW_DIR)/3_1_anchor.odb: $(FLOW_DIR)/3_1_spares.odb flow/anchor.tcl $(FLOW_COMMON)
	$(call run_layout,flow/anchor.tcl,$(FLOW_DIR)/3_1_anchor.log)
endif

lanes8-synth: lanes8-sources
	$(LANES8_MAKE) flow-synth

lanes8-floorplan: lanes8-sources
	$(LANES8_MAKE) $(LANES8_FLOW)/2_5_pdn.odb

lanes8-place: lanes8-sources
	$(LANES8_MAKE) flow-place

lanes8-route: lanes8-sources
	$(LANES8_MAKE) flow-route

lanes8-flow: lanes8-sources
	$(LANES8_MAKE) flow-final
