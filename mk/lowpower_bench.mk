# Release 4.1 function checks: vector regeneration and the core reset during a store stall

LOWPOWER_VECTORS := $(LOWPOWER_DIR)/vectors

.PHONY: lowpower-vectors-check lowpower-vectors-check-test lowpower-p2-test

# generator output of the 4.1 copy: $(1) folder, $(2) options
define generate_lowpower_vectors
rm -rf $(1)
mkdir -p $(1)
cp $(LOWPOWER_SRC)/tests/cases/murphi_cases.txt $(1)/
cd $(LOWPOWER_SRC) && python3 -B -m model.gen_cases --out $(abspath $(1)) $(2) > $(abspath $(1))/generate.log
endef

# The 4.1 generator at its default must write the 2.1 and 3.0 vectors, at eight lanes
# those of 4.0, and with the store-stall reset added those of the 4.1 copy.
lowpower-vectors-check: lowpower-sources lanes8-sources fast-sources
	$(call generate_lowpower_vectors,$(LOWPOWER_VECTORS)/default,)
	$(call generate_lowpower_vectors,$(LOWPOWER_VECTORS)/lanes8,--lanes 8)
	$(call generate_lowpower_vectors,$(LOWPOWER_VECTORS)/lowpower,--lanes 8 --store-stall-reset)
	@$(call compare_vectors,$(LOWPOWER_VECTORS)/default,$(ECO2_SRC)/tests/cases)
	@$(call compare_vectors,$(LOWPOWER_VECTORS)/default,$(FAST_SRC)/tests/cases)
	@$(call compare_vectors,$(LOWPOWER_VECTORS)/lanes8,$(LANES8_SRC)/tests/cases)
	@$(call compare_vectors,$(LOWPOWER_VECTORS)/lowpower,$(LOWPOWER_SRC)/tests/cases)

# One changed byte in the new case of the 4.1 resets.hex must fail the comparison.
# Line 4000 lies in the MVCL held on the store port (lines 3,181 to 4,199).
lowpower-vectors-check-test: lowpower-vectors-check
	rm -rf $(LOWPOWER_VECTORS)/bad
	cp -r $(LOWPOWER_VECTORS)/lowpower $(LOWPOWER_VECTORS)/bad
	sed -i -E '4000{s/0$$/1/;t;s/.$$/0/}' $(LOWPOWER_VECTORS)/bad/resets.hex
	! cmp -s $(LOWPOWER_VECTORS)/bad/resets.hex $(LOWPOWER_VECTORS)/lowpower/resets.hex
	if ( $(call compare_vectors,$(LOWPOWER_VECTORS)/bad,$(LOWPOWER_SRC)/tests/cases) ) > $(LOWPOWER_VECTORS)/bad/verdict.txt 2>&1; then \
	    echo "a changed resets.hex passed the comparison"; exit 1; fi
	cat $(LOWPOWER_VECTORS)/bad/verdict.txt
	grep -q "resets.hex differ: .* line 4000" $(LOWPOWER_VECTORS)/bad/verdict.txt
	echo "changed byte found"

# The resets run on a copy of the 4.1 RTL whose slot valid gate leaves the core reset
# out of its enable must fail, and first at the MVC after the reset during a store
# stall, the run's last case, with a stored byte or a status that the model does not
# give. The copy's design description keeps the 4.1 bench and vectors.
LOWPOWER_P2 := $(LOWPOWER_DIR)/p2_bad
LOWPOWER_P2_OUT := build/signoff/lowpower_p2_bad

lowpower-p2-test: lowpower-sources
	rm -rf $(LOWPOWER_P2)
	mkdir -p $(LOWPOWER_P2)
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_P2)/
	sed -i 's/^  assign slot_clock_enable = flush || ret_valid || (access.valid \&\& access.free) || reset;$$/  assign slot_clock_enable = flush || ret_valid || (access.valid \&\& access.free);/' \
	    $(LOWPOWER_P2)/rtl/mce_opbuf.sv
	test "$$(diff $(LOWPOWER_SRC)/rtl/mce_opbuf.sv $(LOWPOWER_P2)/rtl/mce_opbuf.sv | grep -c '^[<>]')" = 2
	grep -qxF '  assign slot_clock_enable = flush || ret_valid || (access.valid && access.free);' $(LOWPOWER_P2)/rtl/mce_opbuf.sv

	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [name.replace(sys.argv[2] + "/rtl/", sys.argv[3] + "/rtl/") for name in design["files"]]; \
	    design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=resets"]; \
	    assert len(design["bench"]["plusargs"]) == 1 and sum(sys.argv[3] in name for name in design["files"]) > 10; \
	    json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	    $(LOWPOWER_DESIGN) $(LOWPOWER_SRC) $(LOWPOWER_P2) $(LOWPOWER_P2)/design.json
	sed 's|^design = .*|design = "$(LOWPOWER_P2)/design.json"|' $(LOWPOWER_CONFIG) > $(LOWPOWER_P2)/apiary_mce_lowpower_p2.toml
	grep -qx 'design = "$(LOWPOWER_P2)/design.json"' $(LOWPOWER_P2)/apiary_mce_lowpower_p2.toml

	if signoff run $(LOWPOWER_P2)/apiary_mce_lowpower_p2.toml --only design,bench --out $(LOWPOWER_P2_OUT) \
	    > $(LOWPOWER_P2)/signoff.log 2>&1; then echo "the 4.1 RTL without reset in the slot valid gate passed"; exit 1; fi
	cat $(LOWPOWER_P2)/signoff.log
	grep -q '^PASS  design' $(LOWPOWER_P2)/signoff.log
	grep -q '^FAIL  bench' $(LOWPOWER_P2)/signoff.log
	cases=$$(sed -n '1s/.*, \([0-9]*\) cases;.*/\1/p' $(LOWPOWER_SRC)/tests/cases/resets.hex); \
	log='$(LOWPOWER_P2_OUT)/bench/run.test=resets.log'; \
	test -n "$$cases" && grep -q '^BENCH FAIL: [0-9]* errors in run resets' "$$log" && \
	grep -m 1 '^ERROR' "$$log" | grep -qE "^ERROR cycle [0-9]+: case $$((cases - 1)) : (byte|status) "
	echo "slot valid bits kept over the core reset found"
