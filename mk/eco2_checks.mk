# Four-state reset check of release 2.1 on the RTL of build/eco2/src

ECO2_CHECKS := $(ECO2_DIR)/verif

.PHONY: eco2-reset-xcheck eco2-reset-xcheck-test

# The harness comes from the folder given with --root, so the 2.1 harness of the copy
# runs, which enables the engine before its commands. The failing case keeps it by
# copying tests/ beside its RTL.
eco2-reset-xcheck: eco2-sources
	python3 scripts/reset_xcheck.py prepare $(ECO2_CHECKS)/reset_rtl --root $(ECO2_SRC)
	( $(call run_untimed_simulation,$(ECO2_CHECKS)/reset_rtl/files.f,reset_tb,$(ECO2_CHECKS)/reset_rtl/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(ECO2_CHECKS)/reset_rtl

# A copy of the 2.1 RTL whose status valid has lost its reset must fail, for that reason.
eco2-reset-xcheck-test: eco2-sources
	rm -rf $(ECO2_CHECKS)/reset_bad
	mkdir -p $(ECO2_CHECKS)/reset_bad
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tests $(ECO2_CHECKS)/reset_bad/
	patch -s -d $(ECO2_CHECKS)/reset_bad -p1 < tests/reset/drop_status_reset.patch
	python3 scripts/reset_xcheck.py prepare $(ECO2_CHECKS)/reset_bad/sim --root $(ECO2_CHECKS)/reset_bad
	( $(call run_untimed_simulation,$(ECO2_CHECKS)/reset_bad/sim/files.f,reset_tb,$(ECO2_CHECKS)/reset_bad/sim/reset.log) ) > /dev/null || true
	if python3 scripts/reset_xcheck.py judge $(ECO2_CHECKS)/reset_bad/sim > $(ECO2_CHECKS)/reset_bad/verdict.txt; then \
	    echo "the 2.1 RTL without the status reset passed"; exit 1; fi
	cat $(ECO2_CHECKS)/reset_bad/verdict.txt
	grep -q "sts_valid unknown" $(ECO2_CHECKS)/reset_bad/verdict.txt
	echo "missing reset found"
