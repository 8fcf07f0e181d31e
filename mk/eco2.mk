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
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants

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
