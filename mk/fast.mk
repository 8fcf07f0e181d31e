# Release 3.0: the 1.1 GHz speed grade of release 2.1, as patches on a copy of the 2.1
# sources and a new layout in the outline of release 2.0

FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_CONFIG := signoff/apiary_mce_fast.toml
FAST_DESIGN := eco/fast/design.json
# applied in this order after the release 1.1 and 2.1 patches
FAST_PATCHES := $(wildcard eco/fast/rtl.patch eco/fast/bench_tb.patch)

.PHONY: fast-sources fast-bench fast-mutants

# The copy is made afresh in a scratch folder whenever a patch or a copied file changes,
# so that a patch never applies twice, and only files whose content changed are copied
# over, so that a bench patch does not run the layout again.
$(FAST_SRC)/applied.txt: $(ECO1_PATCHES) $(ECO2_PATCHES) $(FAST_PATCHES) $(shell find $(ECO1_COPIED) -type f 2>/dev/null)
	rm -rf $(FAST_DIR)/src_new
	mkdir -p $(FAST_DIR)/src_new $(FAST_SRC)
	cp -r $(ECO1_COPIED) $(FAST_DIR)/src_new/
	for file in $(ECO1_PATCHES) $(ECO2_PATCHES) $(FAST_PATCHES); do \
	    patch -s -p1 -d $(FAST_DIR)/src_new --no-backup-if-mismatch < $$file || exit 1; \
	    echo $$file >> $(FAST_DIR)/src_new/applied.txt; \
	done
	rsync -rc --delete $(FAST_DIR)/src_new/ $(FAST_SRC)/
	rm -rf $(FAST_DIR)/src_new
	touch $@

fast-sources: $(FAST_SRC)/applied.txt eco2-sources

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

.PHONY: fast-flow fast-place fast-route fast-ci fast-early fast-views fast-checks fast-signoff fast-picture fast-sram-lead \
        fast-reset-xcheck fast-reset-xcheck-netlist fast-reset-xcheck-test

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

# continuous integration: through global placement with the equivalence proof, the
# floorplan check and its failing case, and sign-off's early checks
fast-ci: fast-sources
	$(FAST_MAKE) flow-ci
	$(MAKE) --no-print-directory compact-check-floorplan-test

fast-early: fast-ci
	signoff run $(FAST_CONFIG) --early $(FAST_FLOW)/apiary_mce.placed.def --out build/signoff/fast_early

# spare cells of the routed database, for the hand-off
$(FAST_HANDOFF)/apiary_mce_spares.txt: $(FAST_FLOW)/6_final.odb scripts/spare_report.py scripts/check_floorplan.py flow/compact_settings.tcl
	mkdir -p $(@D)
	python3 scripts/spare_report.py --def $(FAST_FLOW)/6_final.def --settings flow/settings.tcl --settings flow/compact_settings.tcl \
	    --settings flow/fast_settings.tcl $(FLOORPLAN_LEFS) --out $@

# The speed grade's results are marked old in the checks below, so that no stage is
# run again there.
FAST_CHECK_MAKE = $(FAST_MAKE) \
    $(foreach file,6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef,-o $(FAST_FLOW)/$(file))

fast-views: fast-flow $(FAST_HANDOFF)/apiary_mce_spares.txt
	$(FAST_CHECK_MAKE) views

fast-sram-lead:
	$(FAST_CHECK_MAKE) flow-sram-lead

fast-picture: $(FAST_FLOW)/6_final.odb scripts/layout_picture.tcl
	FLOW_DIR=$(FAST_FLOW) QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(FAST_FLOW)/picture.log 2>&1
	convert $(FAST_FLOW)/layout_full.png -colors 16 PNG8:doc/layout_fast.png
	python3 -c 'import os, sys; size = os.path.getsize("doc/layout_fast.png"); print(f"doc/layout_fast.png {size} bytes"); sys.exit(size >= 200000)'

# four-state reset check of the 2.1 harness on the 3.0 RTL and on its final netlist
FAST_CHECKS := $(FAST_DIR)/verif

fast-reset-xcheck: fast-sources
	python3 scripts/reset_xcheck.py prepare $(FAST_CHECKS)/reset_rtl --root $(FAST_SRC)
	( $(call run_untimed_simulation,$(FAST_CHECKS)/reset_rtl/files.f,reset_tb,$(FAST_CHECKS)/reset_rtl/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(FAST_CHECKS)/reset_rtl

fast-reset-xcheck-netlist: fast-flow fast-sources
	python3 scripts/reset_xcheck.py prepare $(FAST_CHECKS)/reset_netlist --root $(FAST_SRC) --netlist $(FAST_FLOW)/6_final.v
	( $(call run_untimed_simulation,$(FAST_CHECKS)/reset_netlist/files.f,reset_tb,$(FAST_CHECKS)/reset_netlist/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(FAST_CHECKS)/reset_netlist

# A copy of the 3.0 RTL whose status valid has lost its reset must fail, for that reason.
fast-reset-xcheck-test: fast-sources
	rm -rf $(FAST_CHECKS)/reset_bad
	mkdir -p $(FAST_CHECKS)/reset_bad
	cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tests $(FAST_CHECKS)/reset_bad/
	patch -s -d $(FAST_CHECKS)/reset_bad -p1 < tests/reset/drop_status_reset.patch
	python3 scripts/reset_xcheck.py prepare $(FAST_CHECKS)/reset_bad/sim --root $(FAST_CHECKS)/reset_bad
	( $(call run_untimed_simulation,$(FAST_CHECKS)/reset_bad/sim/files.f,reset_tb,$(FAST_CHECKS)/reset_bad/sim/reset.log) ) > /dev/null || true
	if python3 scripts/reset_xcheck.py judge $(FAST_CHECKS)/reset_bad/sim > $(FAST_CHECKS)/reset_bad/verdict.txt; then \
	    echo "the 3.0 RTL without the status reset passed"; exit 1; fi
	cat $(FAST_CHECKS)/reset_bad/verdict.txt
	grep -q "sts_valid unknown" $(FAST_CHECKS)/reset_bad/verdict.txt
	echo "missing reset found"

fast-checks: fast-flow fast-sources
	status=0; \
	$(FAST_CHECK_MAKE) -k flow-check-floorplan flow-targets flow-ports-test views-check views-check-test scan-shift scan-shift-test || status=1; \
	$(MAKE) --no-print-directory -k fast-reset-xcheck fast-reset-xcheck-netlist fast-reset-xcheck-test compact-check-floorplan-test \
	    compact-spares-test || status=1; \
	exit $$status

# The frozen interface is compared with the routed 2.0 layout.
fast-signoff: fast-views compact-flow
	status=0; \
	$(PINNED) signoff run $(FAST_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(FAST_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k fast-checks || status=1; \
	exit $$status

ifeq ($(filter $(abspath $(FLOW_DIR)),$(abspath $(FAST_FLOW)) $(abspath $(COMPACT_FLOW)) $(abspath $(ECO2_FLOW))),)
SIGNOFF_SIDE += fast-signoff
endif
