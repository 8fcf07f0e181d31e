# Release 4.0 function checks: vector regeneration and the four-state reset check

LANES8_VECTORS := $(LANES8_DIR)/vectors

.PHONY: lanes8-vectors-check lanes8-vectors-check-test \
        lanes8-reset-xcheck lanes8-reset-xcheck-netlist lanes8-reset-xcheck-test

# Vector files of folder $(1) against those of folder $(2), byte for byte. Both must
# hold the same names, and a folder without vector files fails.
define compare_vectors
names=$$(cd $(1) && ls *.hex 2> /dev/null | sort); \
wanted=$$(cd $(2) && ls *.hex 2> /dev/null | sort); \
if [ -z "$$wanted" ] || [ "$$names" != "$$wanted" ]; then \
    echo "vector files of $(1) and $(2) differ in name:" $$names "/" $$wanted; exit 1; fi; \
for name in $$names; do cmp $(1)/$$name $(2)/$$name || exit 1; done; \
echo "$(1): $$(echo $$names | wc -w) vector files equal to $(2)"
endef

# generator output: $(1) folder, $(2) options
define generate_vectors
rm -rf $(1)
mkdir -p $(1)
cp $(LANES8_SRC)/tests/cases/murphi_cases.txt $(1)/
cd $(LANES8_SRC) && python3 -B -m model.gen_cases --out $(abspath $(1)) $(2) > $(abspath $(1))/generate.log
endef

# The 4.0 generator at its default must write the 3.0 vectors, and at eight lanes
# those of the 4.0 copy.
lanes8-vectors-check: lanes8-sources fast-sources
	$(call generate_vectors,$(LANES8_VECTORS)/default,)
	$(call generate_vectors,$(LANES8_VECTORS)/lanes8,--lanes 8)
	@$(call compare_vectors,$(LANES8_VECTORS)/default,$(FAST_SRC)/tests/cases)
	@$(call compare_vectors,$(LANES8_VECTORS)/lanes8,$(LANES8_SRC)/tests/cases)

# A copy of the eight-lane output with one byte changed must fail the comparison.
lanes8-vectors-check-test: lanes8-vectors-check
	rm -rf $(LANES8_VECTORS)/bad
	cp -r $(LANES8_VECTORS)/lanes8 $(LANES8_VECTORS)/bad
	sed -i '300s/^0b/0c/' $(LANES8_VECTORS)/bad/replicas.hex
	! cmp -s $(LANES8_VECTORS)/bad/replicas.hex $(LANES8_VECTORS)/lanes8/replicas.hex
	if ( $(call compare_vectors,$(LANES8_VECTORS)/bad,$(LANES8_SRC)/tests/cases) ) > $(LANES8_VECTORS)/bad/verdict.txt 2>&1; then \
	    echo "a changed replicas.hex passed the comparison"; exit 1; fi
	cat $(LANES8_VECTORS)/bad/verdict.txt
	grep -q "replicas.hex differ" $(LANES8_VECTORS)/bad/verdict.txt
	echo "changed byte found"

# four-state reset check of the 2.1 harness on the 4.0 RTL and on its final netlist
LANES8_CHECKS := $(LANES8_DIR)/verif

lanes8-reset-xcheck: lanes8-sources
	python3 scripts/reset_xcheck.py prepare $(LANES8_CHECKS)/reset_rtl --root $(LANES8_SRC)
	( $(call run_untimed_simulation,$(LANES8_CHECKS)/reset_rtl/files.f,reset_tb,$(LANES8_CHECKS)/reset_rtl/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(LANES8_CHECKS)/reset_rtl

lanes8-reset-xcheck-netlist: lanes8-flow lanes8-sources
	python3 scripts/reset_xcheck.py prepare $(LANES8_CHECKS)/reset_netlist --root $(LANES8_SRC) --netlist $(LANES8_FLOW)/6_final.v
	( $(call run_untimed_simulation,$(LANES8_CHECKS)/reset_netlist/files.f,reset_tb,$(LANES8_CHECKS)/reset_netlist/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(LANES8_CHECKS)/reset_netlist

# A copy of the 4.0 RTL whose status valid has lost its reset must fail, for that reason.
lanes8-reset-xcheck-test: lanes8-sources
	rm -rf $(LANES8_CHECKS)/reset_bad
	mkdir -p $(LANES8_CHECKS)/reset_bad
	cp -r $(LANES8_SRC)/rtl $(LANES8_SRC)/tests $(LANES8_CHECKS)/reset_bad/
	patch -s -d $(LANES8_CHECKS)/reset_bad -p1 < tests/reset/drop_status_reset.patch
	python3 scripts/reset_xcheck.py prepare $(LANES8_CHECKS)/reset_bad/sim --root $(LANES8_CHECKS)/reset_bad
	( $(call run_untimed_simulation,$(LANES8_CHECKS)/reset_bad/sim/files.f,reset_tb,$(LANES8_CHECKS)/reset_bad/sim/reset.log) ) > /dev/null || true
	if python3 scripts/reset_xcheck.py judge $(LANES8_CHECKS)/reset_bad/sim > $(LANES8_CHECKS)/reset_bad/verdict.txt; then \
	    echo "the 4.0 RTL without the status reset passed"; exit 1; fi
	cat $(LANES8_CHECKS)/reset_bad/verdict.txt
	grep -q "sts_valid unknown" $(LANES8_CHECKS)/reset_bad/verdict.txt
	echo "missing reset found"
