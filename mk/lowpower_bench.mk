# Release 4.1 function checks: vector regeneration and the core reset during a store stall

LOWPOWER_VECTORS := $(LOWPOWER_DIR)/vectors
# generator options that a later release adds to the 4.1 copy's
LOWPOWER_VECTOR_FLAGS ?=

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
	$(call generate_lowpower_vectors,$(LOWPOWER_VECTORS)/lowpower,--lanes 8 --store-stall-reset $(LOWPOWER_VECTOR_FLAGS))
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

# Survivor 10 of the 4.1 mutants puts u_op2_buf0's macro gate on the inverted clk, so
# that macro reads half a cycle early. A read then changes rd_out before the read
# register takes the line of the read one cycle earlier, which matters only when the
# macro is read in two consecutive cycles. The 4.1 sequencer never does that. After a
# load or history read, jumped2 holds the next operand 2 read back a cycle, and the
# streaming reads alternate the two macros. We check instead that the overlap run
# catches the early clock once the load read gives up that cycle. A copy without it
# must pass the overlap run, and the same copy with the early gate must fail it at a
# byte of an MVC from 32 to 255 bytes above its source (history or read-back steps).
LOWPOWER_CLOCK := $(LOWPOWER_DIR)/clock_bad
LOWPOWER_CLOCK_OUT := build/signoff/lowpower_clock_bad

.PHONY: lowpower-clock-mutant-test

# design description and configuration of an RTL copy, with the overlap run alone:
# $(1) folder, $(2) files added after mce_sram_64x256.sv
define describe_lowpower_copy
python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    files = [name.replace(sys.argv[2] + "/rtl/", sys.argv[3] + "/rtl/") for name in design["files"]]; \
    at = files.index(sys.argv[3] + "/rtl/mce_sram_64x256.sv") + 1; \
    design["files"] = files[:at] + sys.argv[5:] + files[at:]; \
    design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=overlap"]; \
    assert len(design["bench"]["plusargs"]) == 1 and sum(sys.argv[3] in name for name in design["files"]) > 10; \
    json.dump(design, open(sys.argv[4], "w"), indent=2)' \
    $(LOWPOWER_DESIGN) $(LOWPOWER_SRC) $(1) $(1)/design.json $(2)
sed 's|^design = .*|design = "$(1)/design.json"|' $(LOWPOWER_CONFIG) > $(1)/apiary_mce_lowpower.toml
grep -qx 'design = "$(1)/design.json"' $(1)/apiary_mce_lowpower.toml
endef

lowpower-clock-mutant-test: lowpower-sources
	rm -rf $(LOWPOWER_CLOCK)
	mkdir -p $(LOWPOWER_CLOCK)/early $(LOWPOWER_CLOCK)/back_to_back $(LOWPOWER_CLOCK)/early_back_to_back

# stand-in for survivor 10
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_CLOCK)/early/
	sed -e 's/^module mce_sram_64x256 (/module mce_sram_64x256_early (/' -e 's/^    \.clk         (clk),$$/    .clk         (~clk),/' \
	    $(LOWPOWER_SRC)/rtl/mce_sram_64x256.sv > $(LOWPOWER_CLOCK)/early/rtl/mce_sram_64x256_early.sv
	test "$$(diff $(LOWPOWER_SRC)/rtl/mce_sram_64x256.sv $(LOWPOWER_CLOCK)/early/rtl/mce_sram_64x256_early.sv | grep -c '^[<>]')" = 4
	sed -i 's/^  mce_sram_64x256 u_op2_buf0 (/  mce_sram_64x256_early u_op2_buf0 (/' $(LOWPOWER_CLOCK)/early/rtl/apiary_mce.sv
	test "$$(diff $(LOWPOWER_SRC)/rtl/apiary_mce.sv $(LOWPOWER_CLOCK)/early/rtl/apiary_mce.sv | grep -c '^[<>]')" = 2
	$(call describe_lowpower_copy,$(LOWPOWER_CLOCK)/early,$(LOWPOWER_CLOCK)/early/rtl/mce_sram_64x256_early.sv)

# load reads without the cycle after them, with and without the early gate
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_CLOCK)/back_to_back/
	sed -i 's/(go && (phase == PHASE_LOAD || phase == PHASE_FETCH_H2));$$/(go \&\& phase == PHASE_FETCH_H2);/' \
	    $(LOWPOWER_CLOCK)/back_to_back/rtl/mce_seq.sv
	test "$$(diff $(LOWPOWER_SRC)/rtl/mce_seq.sv $(LOWPOWER_CLOCK)/back_to_back/rtl/mce_seq.sv | grep -c '^[<>]')" = 2
	$(call describe_lowpower_copy,$(LOWPOWER_CLOCK)/back_to_back,)
	cp -r $(LOWPOWER_CLOCK)/early/rtl $(LOWPOWER_CLOCK)/early_back_to_back/
	cp $(LOWPOWER_CLOCK)/back_to_back/rtl/mce_seq.sv $(LOWPOWER_CLOCK)/early_back_to_back/rtl/
	$(call describe_lowpower_copy,$(LOWPOWER_CLOCK)/early_back_to_back,$(LOWPOWER_CLOCK)/early_back_to_back/rtl/mce_sram_64x256_early.sv)

# control, then the early gate
	signoff run $(LOWPOWER_CLOCK)/back_to_back/apiary_mce_lowpower.toml --only design,bench \
	    --out $(LOWPOWER_CLOCK_OUT)/back_to_back > $(LOWPOWER_CLOCK)/back_to_back/signoff.log 2>&1 || \
	    { cat $(LOWPOWER_CLOCK)/back_to_back/signoff.log; echo "the overlap run failed without the early gate"; exit 1; }
	grep -q '^PASS  bench' $(LOWPOWER_CLOCK)/back_to_back/signoff.log
	if signoff run $(LOWPOWER_CLOCK)/early_back_to_back/apiary_mce_lowpower.toml --only design,bench \
	    --out $(LOWPOWER_CLOCK_OUT)/early_back_to_back > $(LOWPOWER_CLOCK)/early_back_to_back/signoff.log 2>&1; then \
	    echo "the overlap run passed with the early gate"; exit 1; fi
	cat $(LOWPOWER_CLOCK)/early_back_to_back/signoff.log
	grep -q '^PASS  design' $(LOWPOWER_CLOCK)/early_back_to_back/signoff.log
	grep -q '^FAIL  bench' $(LOWPOWER_CLOCK)/early_back_to_back/signoff.log
	log='$(LOWPOWER_CLOCK_OUT)/early_back_to_back/bench/run.test=overlap.log'; \
	grep -q '^BENCH FAIL: [0-9]* errors in run overlap' "$$log" && grep -m 1 '^ERROR' "$$log" | tee $(LOWPOWER_CLOCK)/first_error.txt
	python3 -c 'import re, sys; line = open(sys.argv[1]).read(); \
	    found = re.search(r": byte \S+ is \S+, expected \S+, for op 1 addr1 (\S+) addr2 (\S+) ", line); \
	    sys.exit(not found or not 32 <= int(found[1], 16) - int(found[2], 16) < 256)' $(LOWPOWER_CLOCK)/first_error.txt
	echo "early clock of u_op2_buf0 found once its reads come back to back"
