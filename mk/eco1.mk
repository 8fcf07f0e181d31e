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
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_mutants

$(ECO1_SRC)/rtl/%.sv: $(ECO1_SRC)/applied.txt
	@test -f $@

ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_COMMON := flow/eco1_settings.tcl $(FLOW_COMMON)

# The checks below run make again with FLOW_DIR set to the ECO's folder, where these rules
# would stand in for the 1.0 stages of the same names.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO1_FLOW)))

# synthesis of the patched RTL: the reference of the equivalence check
# The list is only rewritten when the RTL files change, so that a bench change in the
# design description does not run synthesis again.
$(ECO1_FLOW)/files.txt: eco/design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_FLOW)/1_synth.v: $(ECO1_FLOW)/files.txt $(ECO1_SRC)/applied.txt tools/synth.tcl constraints/func.sdc
	$(call run_synthesis,$@,$(ECO1_FLOW)/files.txt,constraints/func.sdc)

# ECO stages on the routed 1.0 database
$(ECO1_FLOW)/e1_1_logic.odb: $(FLOW_DIR)/6_final.odb flow/eco1_logic.tcl $(ECO1_COMMON)
	mkdir -p $(@D)
	ECO_START=$(FLOW_DIR) FLOW_DIR=$(ECO1_FLOW) $(call run_layout,flow/eco1_logic.tcl,$(ECO1_FLOW)/e1_1_logic.log)

$(ECO1_FLOW)/e1_2_route.odb: $(ECO1_FLOW)/e1_1_logic.odb flow/eco1_route.tcl $(ECO1_COMMON)
	FLOW_DIR=$(ECO1_FLOW) $(call run_layout,flow/eco1_route.tcl,$(ECO1_FLOW)/e1_2_route.log)

$(ECO1_FLOW)/6_final.odb: $(ECO1_FLOW)/e1_2_route.odb flow/eco1_final.tcl $(ECO1_COMMON)
	FLOW_DIR=$(ECO1_FLOW) $(call run_layout,flow/eco1_final.tcl,$(ECO1_FLOW)/6_final.log)

$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/6_final.odb flow/gds.py
	python3 flow/gds.py --def $(ECO1_FLOW)/6_final.def --out $@ > $(ECO1_FLOW)/6_final_gds.log 2>&1 || { tail -20 $(ECO1_FLOW)/6_final_gds.log; exit 1; }

# The targets check reads the starting utilization from the floorplan log, which the
# ECO keeps from 1.0.
$(ECO1_FLOW)/2_1_floorplan.log: $(FLOW_DIR)/2_1_floorplan.log
	mkdir -p $(@D)
	cp $< $@

endif

eco1-flow: $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/1_synth.v $(ECO1_FLOW)/2_1_floorplan.log

# The project's checks on the ECO database, with the 1.0 rules pointed at the ECO's
# folders. The ECO's own results are marked old, so no 1.0 stage is run there.
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) HANDOFF_DIR=$(ECO1_DIR)/handoff \
    CHECKS_DIR=$(ECO1_DIR)/verif DESIGN_JSON=eco/design.json \
    $(foreach file,6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef 1_synth.v 2_1_floorplan.log,-o $(ECO1_FLOW)/$(file))

.PHONY: eco1-flow eco1-views eco1-targets eco1-checks eco1-signoff eco1-reset-xcheck

eco1-views: eco1-flow
	$(ECO1_MAKE) views

eco1-targets: eco1-flow
	$(ECO1_MAKE) flow-targets

# four-state reset simulation of the patched RTL
eco1-reset-xcheck: eco1-sources
	python3 scripts/reset_xcheck.py prepare $(ECO1_DIR)/verif/reset_rtl --root $(ECO1_SRC)
	( $(call run_untimed_simulation,$(ECO1_DIR)/verif/reset_rtl/files.f,reset_tb,$(ECO1_DIR)/verif/reset_rtl/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(ECO1_DIR)/verif/reset_rtl

eco1-checks: eco1-flow eco1-sources
	status=0; \
	$(ECO1_MAKE) -k flow-targets flow-ports-test views-check views-check-test scan-shift scan-shift-test reset-xcheck-netlist || status=1; \
	$(MAKE) --no-print-directory eco1-reset-xcheck || status=1; \
	exit $$status

# The ECO starts from the routed 1.0 database of release 1.0, so the rebuilt 1.0 DEF must
# have the released checksum.
ECO1_START_SHA256 := $(shell cat eco/start.sha256)

.PHONY: eco1-start-check eco1-start-check-test

eco1-start-check: $(FLOW_DIR)/6_final.odb
	echo "$(ECO1_START_SHA256)  $(FLOW_DIR)/6_final.def" | sha256sum --check --strict

# The ECO's own DEF must fail the comparison.
eco1-start-check-test: $(ECO1_FLOW)/6_final.odb
	if echo "$(ECO1_START_SHA256)  $(ECO1_FLOW)/6_final.def" | sha256sum --check --strict; then \
	    echo "a DEF other than the released one passed"; exit 1; fi
	echo "other DEF rejected"

# Sign-off of release 1.1, run by make signoff after the sign-off of 1.0
ECO1_SIGNOFF_OUT ?= build/signoff/apiary_mce_eco1

eco1-signoff: eco1-views
	status=0; \
	$(MAKE) --no-print-directory eco1-start-check eco1-start-check-test || status=1; \
	$(PINNED) signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco1-checks || status=1; \
	exit $$status

SIGNOFF_CHECKS += eco1-signoff

# picture of the ECO's cells under and over the table row, for the documents
.PHONY: eco1-picture

eco1-picture: $(ECO1_FLOW)/6_final.odb scripts/eco1_picture.py
	python3 scripts/eco1_picture.py --def $(ECO1_FLOW)/6_final.def --cells $(ECO1_FLOW)/reports/e1_added.txt \
	    $(subst --lef ,--lef=,$(FLOORPLAN_LEFS)) --window 0 18 145.368 78 --scale 6 --out doc/eco1_cells.png
