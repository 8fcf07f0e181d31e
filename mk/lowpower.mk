# Release 4.1: release 4.0 with clock gates for power, as one more patch on a copy of
# the 4.0 sources, laid out again in 4.0's outline

LOWPOWER_DIR ?= build/lowpower
LOWPOWER_SRC := $(LOWPOWER_DIR)/src
LOWPOWER_CONFIG := signoff/apiary_mce_lowpower.toml
# names the sign-off output folders
LOWPOWER_NAME ?= lowpower
LOWPOWER_DESIGN := eco/lowpower/design.json
# applied in this order after the release 1.1, 2.1, 3.0 and 4.0 patches
LOWPOWER_PATCHES := $(wildcard eco/lowpower/rtl.patch eco/lowpower/bench_vectors.patch)

.PHONY: lowpower-sources lowpower-bench lowpower-mutants

# The copy is made again when the list of patches changes, as well as a patch.
LOWPOWER_PATCH_LIST := $(LOWPOWER_DIR)/patch_list.txt
$(shell mkdir -p $(LOWPOWER_DIR); test "$$(cat $(LOWPOWER_PATCH_LIST) 2> /dev/null)" = "$(LOWPOWER_PATCHES)" || echo "$(LOWPOWER_PATCHES)" > $(LOWPOWER_PATCH_LIST))

$(LOWPOWER_SRC)/applied.txt: $(ECO1_PATCHES) $(ECO2_PATCHES) $(FAST_PATCHES) $(LANES8_PATCHES) $(LOWPOWER_PATCHES) $(LOWPOWER_PATCH_LIST) $(shell find $(ECO1_COPIED) -type f 2>/dev/null)
	rm -rf $(LOWPOWER_DIR)/src_new
	mkdir -p $(LOWPOWER_DIR)/src_new $(LOWPOWER_SRC)
	cp -r $(ECO1_COPIED) $(LOWPOWER_DIR)/src_new/
	for file in $(ECO1_PATCHES) $(ECO2_PATCHES) $(FAST_PATCHES) $(LANES8_PATCHES) $(LOWPOWER_PATCHES); do \
	    patch -s -p1 -d $(LOWPOWER_DIR)/src_new --no-backup-if-mismatch < $$file || exit 1; \
	    echo $$file >> $(LOWPOWER_DIR)/src_new/applied.txt; \
	done
	rsync -rc --delete $(LOWPOWER_DIR)/src_new/ $(LOWPOWER_SRC)/
	rm -rf $(LOWPOWER_DIR)/src_new
	touch $@

lowpower-sources: $(LOWPOWER_SRC)/applied.txt

lowpower-bench: lowpower-sources
	signoff run $(LOWPOWER_CONFIG) --only lock,design,bench --out build/signoff/$(LOWPOWER_NAME)_bench

lowpower-mutants: lowpower-sources
	signoff run $(LOWPOWER_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(LOWPOWER_NAME)_mutants

$(LOWPOWER_SRC)/rtl/%.sv: $(LOWPOWER_SRC)/applied.txt
	@test -f $@

# cells by module of 3.0, 4.0 and 4.1, each synthesized with its modules kept
LOWPOWER_MODULES := $(LOWPOWER_DIR)/modules

.PHONY: lowpower-module-counts

lowpower-module-counts: fast-sources lanes8-sources lowpower-sources scripts/module_counts.py
	mkdir -p $(LOWPOWER_MODULES)
	for release in fast:$(FAST_DESIGN) lanes8:$(LANES8_DESIGN) lowpower:$(LOWPOWER_DESIGN); do \
	    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["include " + i for i in d.get("inc") or []] + d["files"]))' \
	        $${release#*:} > $(LOWPOWER_MODULES)/$${release%%:*}_files.txt || exit 1; done
	$(call run_module_counts,$(LOWPOWER_MODULES)/fast.txt,$(LOWPOWER_MODULES)/fast_files.txt,$(FAST_SDC))
	$(call run_module_counts,$(LOWPOWER_MODULES)/lanes8.txt,$(LOWPOWER_MODULES)/lanes8_files.txt,$(FAST_SDC))
	$(call run_module_counts,$(LOWPOWER_MODULES)/lowpower.txt,$(LOWPOWER_MODULES)/lowpower_files.txt,$(FAST_SDC))
	python3 scripts/module_counts.py 3.0=$(LOWPOWER_MODULES)/fast.txt 4.0=$(LOWPOWER_MODULES)/lanes8.txt \
	    4.1=$(LOWPOWER_MODULES)/lowpower.txt --out runs/lowpower_modules.txt

# workload power by group of a sign-off run of 4.0 and of 4.1
.PHONY: lowpower-power-groups

POWER_GROUP_FLAGS := --macro-mw fakeram7_64x256=6 --macro-mw fakeram7_256x32=2

lowpower-power-groups: scripts/power_groups.py
	python3 scripts/power_groups.py $(LANES8_SIGNOFF_OUT) $(POWER_GROUP_FLAGS) --out runs/power_lanes8.txt > /dev/null
	python3 scripts/power_groups.py $(LOWPOWER_SIGNOFF_OUT) $(POWER_GROUP_FLAGS) --out runs/power_lowpower.txt > /dev/null
	tail -n +3 runs/power_lowpower.txt | head -12

LOWPOWER_FLOW := $(LOWPOWER_DIR)/flow
LOWPOWER_SETTINGS := flow/compact_settings.tcl flow/fast_settings.tcl flow/lanes8_settings.tcl flow/lowpower_settings.tcl
LOWPOWER_SIGNOFF_OUT ?= build/signoff/apiary_mce_lowpower
LOWPOWER_HANDOFF := $(LOWPOWER_DIR)/handoff

# The 1.0 stage rules serve the 4.1 layout with its folders, settings and the 3.0
# constraints, and 3.0's spare and anchor stages.
LOWPOWER_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LOWPOWER_FLOW) FLOW_SETTINGS="$(LOWPOWER_SETTINGS)" FLOW_SDC=$(FAST_SDC) \
    STITCH_INPUT=3_1_anchor DESIGN_JSON=$(LOWPOWER_DESIGN) CLOCK_PERIOD_PS=909 \
    CONFIG=$(LOWPOWER_CONFIG) HANDOFF_DIR=$(LOWPOWER_HANDOFF) CHECKS_DIR=$(LOWPOWER_DIR)/verif \
    SIGNOFF_OUT=$(LOWPOWER_SIGNOFF_OUT)

.PHONY: lowpower-synth lowpower-floorplan lowpower-place lowpower-route lowpower-flow lowpower-ci lowpower-early

ifeq ($(abspath $(FLOW_DIR)),$(abspath $(LOWPOWER_FLOW)))
$(FLOW_DIR)/3_1_spares.odb: $(FLOW_DIR)/3_1_global_place.odb flow/compact_spares.tcl $(FLOW_COMMON)
	$(call run_layout,flow/compact_spares.tcl,$(FLOW_DIR)/3_1_spares.log)

$(FLOW_DIR)/3_1_anchor.odb: $(FLOW_DIR)/3_1_spares.odb flow/anchor.tcl $(FLOW_COMMON)
	$(call run_layout,flow/anchor.tcl,$(FLOW_DIR)/3_1_anchor.log)
endif

lowpower-synth: lowpower-sources
	$(LOWPOWER_MAKE) flow-synth

lowpower-floorplan: lowpower-sources
	$(LOWPOWER_MAKE) $(LOWPOWER_FLOW)/2_5_pdn.odb

lowpower-place: lowpower-sources
	$(LOWPOWER_MAKE) flow-place

lowpower-route: lowpower-sources
	$(LOWPOWER_MAKE) flow-route

lowpower-flow: lowpower-sources
	$(LOWPOWER_MAKE) flow-final

# continuous integration: through global placement with the equivalence proof, the
# floorplan check and its failing case, and sign-off's early checks
lowpower-ci: lowpower-sources
	$(LOWPOWER_MAKE) flow-ci
	$(MAKE) --no-print-directory lowpower-check-floorplan-test

lowpower-early: lowpower-ci
	signoff run $(LOWPOWER_CONFIG) --early $(LOWPOWER_FLOW)/apiary_mce.placed.def --out build/signoff/$(LOWPOWER_NAME)_early

# The faulty compact floorplan must fail 4.1's outline, utilization and spare checks too.
lowpower-check-floorplan-test:
	mkdir -p $(LOWPOWER_FLOW)
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan_faults_compact_placed.def \
	    --floorplan tests/cases/floorplan_faults_compact_start.def $(foreach file,flow/settings.tcl $(LOWPOWER_SETTINGS),--settings $(file)) \
	    $(FLOORPLAN_LEFS) > $(LOWPOWER_FLOW)/floorplan_faults_lowpower.log; then echo "the faulty floorplan passed 4.1's check"; exit 1; fi
	for pattern in '^FAIL outline: .*126.198' '^FAIL utilization:' '^FAIL spares: group x1y2 lacks' \
	    '^FAIL spares: .* cells lie farther than'; do \
	    grep -q "$$pattern" $(LOWPOWER_FLOW)/floorplan_faults_lowpower.log || { echo "no match for $$pattern"; exit 1; }; done
	echo "faulty floorplan rejected with 4.1's settings"

# spare cells of the routed database, for the hand-off
$(LOWPOWER_HANDOFF)/apiary_mce_spares.txt: $(LOWPOWER_FLOW)/6_final.odb scripts/spare_report.py scripts/check_floorplan.py $(LOWPOWER_SETTINGS)
	mkdir -p $(@D)
	python3 scripts/spare_report.py --def $(LOWPOWER_FLOW)/6_final.def $(foreach file,flow/settings.tcl $(LOWPOWER_SETTINGS),--settings $(file)) \
	    $(FLOORPLAN_LEFS) --out $@

# The routed results are marked old in the checks below, so that no stage is run again there.
LOWPOWER_CHECK_MAKE = $(LOWPOWER_MAKE) \
    $(foreach file,6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef,-o $(LOWPOWER_FLOW)/$(file))

.PHONY: lowpower-views lowpower-picture lowpower-checks lowpower-signoff lowpower-check-floorplan-test lowpower-sram-lead

lowpower-views: lowpower-flow $(LOWPOWER_HANDOFF)/apiary_mce_spares.txt
	$(LOWPOWER_CHECK_MAKE) views

lowpower-sram-lead:
	$(LOWPOWER_CHECK_MAKE) flow-sram-lead

LOWPOWER_PICTURE ?= doc/layout_lowpower.png

lowpower-picture: $(LOWPOWER_FLOW)/6_final.odb scripts/layout_picture.tcl
	FLOW_DIR=$(LOWPOWER_FLOW) QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(LOWPOWER_FLOW)/picture.log 2>&1
	convert $(LOWPOWER_FLOW)/layout_full.png -colors 16 PNG8:$(LOWPOWER_PICTURE)
	python3 -c 'import os, sys; size = os.path.getsize(sys.argv[1]); print(f"{sys.argv[1]} {size} bytes"); sys.exit(size >= 200000)' $(LOWPOWER_PICTURE)

lowpower-checks: lowpower-flow lowpower-sources
	status=0; \
	$(LOWPOWER_CHECK_MAKE) -k flow-check-floorplan flow-targets flow-ports-test views-check views-check-test scan-shift scan-shift-test || status=1; \
	$(MAKE) --no-print-directory -k lowpower-reset-xcheck lowpower-reset-xcheck-netlist lowpower-reset-xcheck-test lowpower-check-floorplan-test \
	    compact-spares-test lowpower-gate-share lowpower-gate-share-test lowpower-vectors-check-test lowpower-p2-test lowpower-clock-mutant-test || status=1; \
	exit $$status

# The frozen interface and outline are compared with the routed 4.0 layout.
lowpower-signoff: lowpower-views lanes8-flow
	status=0; \
	$(PINNED) signoff run $(LOWPOWER_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(LOWPOWER_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k lowpower-checks || status=1; \
	exit $$status

ifeq ($(filter $(abspath $(FLOW_DIR)),$(abspath $(LOWPOWER_FLOW)) $(abspath $(LANES8_FLOW)) $(abspath $(FAST_FLOW)) $(abspath $(COMPACT_FLOW)) $(abspath $(ECO2_FLOW))),)
SIGNOFF_SIDE += lowpower-signoff
SIGNOFF_FIRST += eco1-sources eco2-sources fast-sources lanes8-sources lowpower-sources compact-flow
endif
