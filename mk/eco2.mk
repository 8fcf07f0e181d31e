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
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_mutants

$(ECO2_SRC)/rtl/%.sv: $(ECO2_SRC)/applied.txt
	@test -f $@

.PHONY: eco2-model-test

ECO2_FLOW := $(ECO2_DIR)/flow

# The ECO's own stages; the 1.0 and 2.0 stage rules are left out when make runs again
# in the ECO's folder.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO2_FLOW)))

# synthesis of the 2.1 RTL: the reference of the equivalence check
# The list and the RTL's checksum are rewritten only when they change, so that a bench
# patch does not run synthesis again.
$(ECO2_FLOW)/files.txt: $(ECO2_DESIGN)
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_FLOW)/rtl.sha256: $(ECO2_SRC)/applied.txt
	mkdir -p $(@D)
	cd $(ECO2_SRC) && sha256sum rtl/*.sv sram/*.sv > $(abspath $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_FLOW)/1_synth.v: $(ECO2_FLOW)/files.txt $(ECO2_FLOW)/rtl.sha256 tools/synth.tcl constraints/func.sdc
	$(call run_synthesis,$@,$(ECO2_FLOW)/files.txt,constraints/func.sdc)

endif

# ECO stages on the routed 2.0 database
ECO2_COMMON := flow/eco2_settings.tcl $(COMPACT_SETTINGS) $(FLOW_COMMON)
ECO2_ENV := FLOW_DIR=$(ECO2_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS)

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO2_FLOW)))

$(ECO2_FLOW)/e2_1_logic.odb: $(COMPACT_FLOW)/6_final.odb flow/eco2_logic.tcl $(ECO2_COMMON)
	mkdir -p $(@D)
	ECO_START=$(COMPACT_FLOW) $(ECO2_ENV) $(call run_layout,flow/eco2_logic.tcl,$(ECO2_FLOW)/e2_1_logic.log)

endif

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO2_FLOW)))

$(ECO2_FLOW)/e2_2_scratch.def: $(ECO2_FLOW)/e2_1_logic.odb flow/eco2_route.tcl $(ECO2_COMMON)
	$(ECO2_ENV) $(call run_layout,flow/eco2_route.tcl,$(ECO2_FLOW)/e2_2_route.log)

$(ECO2_FLOW)/e2_2_route.def: $(ECO2_FLOW)/e2_2_scratch.def flow/eco2_splice.py
	python3 flow/eco2_splice.py --logic $(ECO2_FLOW)/e2_1_logic.def --routed $< --nets $(ECO2_FLOW)/e2_nets.txt --out $@

$(ECO2_FLOW)/6_final.odb: $(ECO2_FLOW)/e2_2_route.def flow/eco2_final.tcl $(ECO2_COMMON)
	$(ECO2_ENV) $(call run_layout,flow/eco2_final.tcl,$(ECO2_FLOW)/6_final.log)

$(ECO2_FLOW)/6_final.gds: $(ECO2_FLOW)/6_final.odb flow/gds.py
	python3 flow/gds.py --def $(ECO2_FLOW)/6_final.def --out $@ > $(ECO2_FLOW)/6_final_gds.log 2>&1 || { tail -20 $(ECO2_FLOW)/6_final_gds.log; exit 1; }

endif

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO2_FLOW)))

# The targets check reads the starting utilization from the floorplan log, which the
# ECO keeps from 2.0.
$(ECO2_FLOW)/2_1_floorplan.log: $(COMPACT_FLOW)/2_1_floorplan.log
	mkdir -p $(@D)
	cp $< $@

endif

ECO2_HANDOFF := $(ECO2_DIR)/handoff

.PHONY: eco2-flow eco2-views eco2-targets eco2-checks eco2-signoff eco2-start-check eco2-start-check-test \
        eco2-picture eco2-spares-test

eco2-flow: compact-flow eco2-sources
	$(MAKE) --no-print-directory $(ECO2_FLOW)/6_final.gds $(ECO2_FLOW)/1_synth.v $(ECO2_FLOW)/2_1_floorplan.log

# The project's checks on the ECO database, with the 1.0 rules pointed at the ECO's
# folders. The ECO's own results are marked old, so no earlier stage is run there.
ECO2_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO2_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
    HANDOFF_DIR=$(ECO2_HANDOFF) CHECKS_DIR=$(ECO2_DIR)/verif DESIGN_JSON=$(ECO2_DESIGN) CONFIG=$(ECO2_CONFIG) \
    $(foreach file,6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef 1_synth.v 2_1_floorplan.log,-o $(ECO2_FLOW)/$(file))

# spares of the ECO database: each one used, with its function and net, and each one left
$(ECO2_HANDOFF)/apiary_mce_spares.txt: $(ECO2_FLOW)/6_final.odb scripts/spare_report.py scripts/check_floorplan.py $(COMPACT_SETTINGS)
	mkdir -p $(@D)
	python3 scripts/spare_report.py --def $(ECO2_FLOW)/6_final.def --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
	    $(FLOORPLAN_LEFS) --functions $(ECO2_FLOW)/e2_spares.txt --out $@

# A list that names a spare on a net it does not reach must be refused.
eco2-spares-test: $(ECO2_FLOW)/6_final.odb
	sed '1s/ [^ ]*$$/ net_not_there/' $(ECO2_FLOW)/e2_spares.txt > $(ECO2_FLOW)/spares_wrong_net.txt
	if python3 scripts/spare_report.py --def $(ECO2_FLOW)/6_final.def --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
	    $(FLOORPLAN_LEFS) --functions $(ECO2_FLOW)/spares_wrong_net.txt --out $(ECO2_FLOW)/spares_wrong.txt \
	    > $(ECO2_FLOW)/spares_faults.log; then echo "a spare on a wrong net passed"; exit 1; fi
	grep '^spare report: FAIL: .* does not reach net net_not_there' $(ECO2_FLOW)/spares_faults.log
	echo "wrong spare net rejected"

eco2-views: eco2-flow $(ECO2_HANDOFF)/apiary_mce_spares.txt
	$(ECO2_MAKE) views

eco2-targets: eco2-flow
	$(ECO2_MAKE) flow-targets

# four-state reset check of the 2.1 harness on the final netlist
eco2-reset-xcheck-netlist: eco2-flow eco2-sources
	python3 scripts/reset_xcheck.py prepare $(ECO2_DIR)/verif/reset_netlist --root $(ECO2_SRC) --netlist $(ECO2_FLOW)/6_final.v
	( $(call run_untimed_simulation,$(ECO2_DIR)/verif/reset_netlist/files.f,reset_tb,$(ECO2_DIR)/verif/reset_netlist/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(ECO2_DIR)/verif/reset_netlist

eco2-checks: eco2-flow eco2-sources
	status=0; \
	$(ECO2_MAKE) -k flow-targets flow-ports-test views-check views-check-test scan-shift scan-shift-test || status=1; \
	$(MAKE) --no-print-directory -k eco2-reset-xcheck-netlist eco2-reset-xcheck eco2-reset-xcheck-test eco2-spares-test || status=1; \
	exit $$status

# The ECO starts from the routed database of release 2.0, so the rebuilt 2.0 DEF must
# have the released checksum, and the ECO's own DEF must fail the comparison.
ECO2_START_SHA256 := $(shell cat eco/eco2/start.sha256)

eco2-start-check: compact-flow
	echo "$(ECO2_START_SHA256)  $(COMPACT_FLOW)/6_final.def" | sha256sum --check --strict

eco2-start-check-test: $(ECO2_FLOW)/6_final.odb
	if echo "$(ECO2_START_SHA256)  $(ECO2_FLOW)/6_final.def" | sha256sum --check --strict; then \
	    echo "a DEF other than the released one passed"; exit 1; fi
	echo "other DEF rejected"

# Sign-off of release 2.1, run by make signoff after the sign-off of 2.0
ECO2_SIGNOFF_OUT ?= build/signoff/apiary_mce_eco2

eco2-signoff: eco2-views
	status=0; \
	$(MAKE) --no-print-directory eco2-start-check eco2-start-check-test || status=1; \
	$(PINNED) signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco2-checks || status=1; \
	exit $$status

ifeq ($(filter $(abspath $(FLOW_DIR)),$(abspath $(ECO2_FLOW)) $(abspath $(COMPACT_FLOW))),)
SIGNOFF_CHECKS += eco2-signoff
endif

# picture of the used spares and the ECO's nets, for the documents
eco2-picture: $(ECO2_FLOW)/6_final.odb scripts/eco2_picture.py
	python3 scripts/eco2_picture.py --def $(ECO2_FLOW)/6_final.def --spares $(ECO2_FLOW)/e2_spares.txt \
	    --nets $(ECO2_FLOW)/e2_nets.txt $(subst --lef ,--lef=,$(FLOORPLAN_LEFS)) --scale 3 --out doc/eco2_spares.png
