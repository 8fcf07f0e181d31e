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

# continuous integration: through global placement with the equivalence proof, the
# floorplan check and its failing case, and sign-off's early checks
lanes8-ci: lanes8-sources
	$(LANES8_MAKE) flow-ci
	$(MAKE) --no-print-directory lanes8-check-floorplan-test

lanes8-early: lanes8-ci
	signoff run $(LANES8_CONFIG) --early $(LANES8_FLOW)/apiary_mce.placed.def --out build/signoff/lanes8_early

# The faulty compact floorplan must fail 4.0's outline, utilization and spare checks too.
lanes8-check-floorplan-test:
	mkdir -p $(LANES8_FLOW)
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan_faults_compact_placed.def \
	    --floorplan tests/cases/floorplan_faults_compact_start.def $(foreach file,flow/settings.tcl $(LANES8_SETTINGS),--settings $(file)) \
	    $(FLOORPLAN_LEFS) > $(LANES8_FLOW)/floorplan_faults_lanes8.log; then echo "the faulty floorplan passed 4.0's check"; exit 1; fi
	for pattern in '^FAIL outline: .*126.198' '^FAIL utilization:' '^FAIL spares: group x1y2 lacks' \
	    '^FAIL spares: .* cells lie farther than'; do \
	    grep -q "$$pattern" $(LANES8_FLOW)/floorplan_faults_lanes8.log || { echo "no match for $$pattern"; exit 1; }; done
	echo "faulty floorplan rejected with 4.0's settings"

# spare cells of the routed database, for the hand-off
$(LANES8_HANDOFF)/apiary_mce_spares.txt: $(LANES8_FLOW)/6_final.odb scripts/spare_report.py scripts/check_floorplan.py $(LANES8_SETTINGS)
	mkdir -p $(@D)
	python3 scripts/spare_report.py --def $(LANES8_FLOW)/6_final.def $(foreach file,flow/settings.tcl $(LANES8_SETTINGS),--settings $(file)) \
	    $(FLOORPLAN_LEFS) --out $@

# The routed results are marked old in the checks below, so that no stage is run again there.
LANES8_CHECK_MAKE = $(LANES8_MAKE) \
    $(foreach file,6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef,-o $(LANES8_FLOW)/$(file))

.PHONY: lanes8-views lanes8-picture lanes8-checks lanes8-signoff lanes8-check-floorplan-test lanes8-sram-lead

lanes8-views: lanes8-flow $(LANES8_HANDOFF)/apiary_mce_spares.txt
	$(LANES8_CHECK_MAKE) views

lanes8-sram-lead:
	$(LANES8_CHECK_MAKE) flow-sram-lead

lanes8-picture: $(LANES8_FLOW)/6_final.odb scripts/layout_picture.tcl
	FLOW_DIR=$(LANES8_FLOW) QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(LANES8_FLOW)/picture.log 2>&1
	convert $(LANES8_FLOW)/layout_full.png -colors 16 PNG8:doc/layout_lanes8.png
	python3 -c 'import os, sys; size = os.path.getsize("doc/layout_lanes8.png"); print(f"doc/layout_lanes8.png {size} bytes"); sys.exit(size >= 200000)'

lanes8-checks: lanes8-flow lanes8-sources
	status=0; \
	$(LANES8_CHECK_MAKE) -k flow-check-floorplan flow-targets flow-ports-test views-check views-check-test scan-shift scan-shift-test || status=1; \
	$(MAKE) --no-print-directory -k lanes8-reset-xcheck lanes8-reset-xcheck-netlist lanes8-reset-xcheck-test lanes8-check-floorplan-test \
	    compact-spares-test || status=1; \
	exit $$status

# The frozen interface is compared with the routed 3.0 layout.
lanes8-signoff: lanes8-views fast-flow
	status=0; \
	$(PINNED) signoff run $(LANES8_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(LANES8_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k lanes8-checks || status=1; \
	exit $$status

ifeq ($(filter $(abspath $(FLOW_DIR)),$(abspath $(LANES8_FLOW)) $(abspath $(FAST_FLOW)) $(abspath $(COMPACT_FLOW)) $(abspath $(ECO2_FLOW))),)
SIGNOFF_SIDE += lanes8-signoff
endif
