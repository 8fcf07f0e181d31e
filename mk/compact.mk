# Release 2.0: the function of release 1.1 laid out again in a compact outline, with spares

COMPACT_DIR ?= build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_CONFIG := signoff/apiary_mce_compact.toml
COMPACT_SETTINGS := flow/compact_settings.tcl
COMPACT_SIGNOFF_OUT ?= build/signoff/apiary_mce_compact

# The 1.0 stage rules serve the derivative with its folders, settings and scripts.
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
    STITCH_INPUT=3_1_spares DESIGN_JSON=eco/design.json \
    CONFIG=$(COMPACT_CONFIG) HANDOFF_DIR=$(COMPACT_DIR)/handoff CHECKS_DIR=$(COMPACT_DIR)/verif \
    SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT)

.PHONY: compact-flow compact-place compact-route compact-ci compact-early compact-views compact-targets \
        compact-checks compact-signoff compact-picture

# spares, after global placement and ahead of the stitcher
ifeq ($(abspath $(FLOW_DIR)),$(abspath $(COMPACT_FLOW)))
$(FLOW_DIR)/3_1_spares.odb: $(FLOW_DIR)/3_1_global_place.odb flow/compact_spares.tcl $(FLOW_COMMON)
	$(call run_layout,flow/compact_spares.tcl,$(FLOW_DIR)/3_1_spares.log)
endif

compact-place: eco1-sources
	$(COMPACT_MAKE) flow-place

compact-route: eco1-sources
	$(COMPACT_MAKE) flow-route

compact-flow: eco1-sources
	$(COMPACT_MAKE) flow-final

# continuous integration: through global placement with the equivalence proof, the
# floorplan check and its failing case, and sign-off's early checks
compact-ci: eco1-sources
	$(COMPACT_MAKE) flow-ci
	$(MAKE) --no-print-directory compact-check-floorplan-test compact-targets-test compact-spares-test

compact-early: compact-ci
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/apiary_mce.placed.def --out build/signoff/compact_early

# The derivative's faulty floorplan must fail its outline, utilization and spare checks.
compact-check-floorplan-test:
	python3 tests/cases/make_floorplan_cases.py $(COMPACT_FLOW)
	cmp $(COMPACT_FLOW)/floorplan_faults_compact_placed.def tests/cases/floorplan_faults_compact_placed.def
	cmp $(COMPACT_FLOW)/floorplan_faults_compact_start.def tests/cases/floorplan_faults_compact_start.def
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan_faults_compact_placed.def \
	    --floorplan tests/cases/floorplan_faults_compact_start.def --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
	    $(FLOORPLAN_LEFS) > $(COMPACT_FLOW)/floorplan_faults_compact.log; then echo "the faulty compact floorplan passed"; exit 1; fi
	for pattern in '^FAIL outline:' '^FAIL utilization:' '^FAIL spares: group x1y2 lacks' \
	    '^FAIL spares: group x3y4 centre .* from its lattice point' '^FAIL spares: .* cells lie farther than'; do \
	    grep -q "$$pattern" $(COMPACT_FLOW)/floorplan_faults_compact.log || { echo "no match for $$pattern"; exit 1; }; done
	echo "faulty compact floorplan rejected"

# The derivative's faulty targets must fail utilization, and SLVT once its spares are left out.
# Their 30 ps SRAM lead passes 20 to 40 ps and must fail a settings file's narrower window.
compact-targets-test:
	mkdir -p $(COMPACT_FLOW)
	if python3 scripts/check_targets.py --def tests/cases/targets_compact/faulty.def $(TARGET_LEFS) \
	    --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) --floorplan-log tests/cases/targets_compact/floorplan.log \
	    --reports tests/cases/targets_compact > $(COMPACT_FLOW)/targets_faults.log; then echo "the faulty compact targets passed"; exit 1; fi
	grep -q '^FAIL slvt:' $(COMPACT_FLOW)/targets_faults.log
	grep -q '^FAIL utilization:' $(COMPACT_FLOW)/targets_faults.log
	grep -q '^PASS sram lead slow: .*(window 20 to 40 ps)' $(COMPACT_FLOW)/targets_faults.log
	python3 scripts/check_targets.py --def tests/cases/targets_compact/faulty.def $(TARGET_LEFS) \
	    --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) --settings tests/cases/targets_compact/narrow_lead.tcl \
	    --floorplan-log tests/cases/targets_compact/floorplan.log --reports tests/cases/targets_compact \
	    > $(COMPACT_FLOW)/targets_lead_faults.log || true
	grep -q '^FAIL sram lead slow: .*(window 32 to 40 ps); outside: u_table\[0\].u_ram.u_macro 30.0' $(COMPACT_FLOW)/targets_lead_faults.log
	echo "faulty compact targets rejected"

# spare cells of the routed database, for the hand-off
COMPACT_HANDOFF := $(COMPACT_DIR)/handoff

$(COMPACT_HANDOFF)/apiary_mce_spares.txt: $(COMPACT_FLOW)/6_final.odb scripts/spare_report.py scripts/check_floorplan.py $(COMPACT_SETTINGS)
	mkdir -p $(@D)
	python3 scripts/spare_report.py --def $(COMPACT_FLOW)/6_final.def --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
	    $(FLOORPLAN_LEFS) --out $@

# A layout whose spare groups are broken must be refused.
compact-spares-test:
	mkdir -p $(COMPACT_FLOW)
	if python3 scripts/spare_report.py --def tests/cases/floorplan_faults_compact_placed.def --settings flow/settings.tcl \
	    --settings $(COMPACT_SETTINGS) $(FLOORPLAN_LEFS) --out $(COMPACT_FLOW)/spares_faulty.txt > $(COMPACT_FLOW)/spares_faults.log; then \
	    echo "the faulty spares passed"; exit 1; fi
	grep '^spare report: FAIL:' $(COMPACT_FLOW)/spares_faults.log
	echo "faulty spares rejected"

# The derivative's results are marked old in the checks below, so that no stage is run
# again there.
COMPACT_CHECK_MAKE = $(COMPACT_MAKE) \
    $(foreach file,6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef,-o $(COMPACT_FLOW)/$(file))

compact-views: compact-flow $(COMPACT_HANDOFF)/apiary_mce_spares.txt
	$(COMPACT_CHECK_MAKE) views

compact-picture: $(COMPACT_FLOW)/6_final.odb scripts/layout_picture.tcl
	FLOW_DIR=$(COMPACT_FLOW) QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(COMPACT_FLOW)/picture.log 2>&1
	convert $(COMPACT_FLOW)/layout_full.png -colors 16 PNG8:doc/layout_compact.png
	python3 -c 'import os, sys; size = os.path.getsize("doc/layout_compact.png"); print(f"doc/layout_compact.png {size} bytes"); sys.exit(size >= 200000)'

compact-checks: compact-flow
	status=0; \
	$(COMPACT_CHECK_MAKE) -k flow-check-floorplan flow-targets flow-ports-test views-check views-check-test scan-shift scan-shift-test \
	    reset-xcheck-netlist || status=1; \
	$(MAKE) --no-print-directory -k compact-check-floorplan-test compact-targets-test compact-spares-test || status=1; \
	exit $$status

# The pin order is compared with the routed 1.0 layout.
compact-signoff: compact-views $(FLOW_DIR)/6_final.odb
	status=0; \
	$(PINNED) signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(COMPACT_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k compact-checks || status=1; \
	exit $$status

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(COMPACT_FLOW)))
SIGNOFF_CHECKS += compact-signoff
endif
