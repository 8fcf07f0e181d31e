# Release 4.1: open share of the gated clocks on the sign-off workload

LOWPOWER_SIGNOFF_OUT ?= build/signoff/apiary_mce_lowpower
LOWPOWER_SPEC ?= doc/spec.rst
LOWPOWER_CHECKS := build/lowpower/verif
LOWPOWER_ACTIVITY := $(LOWPOWER_SIGNOFF_OUT)/activity/activity.tcl

.PHONY: lowpower-gate-share lowpower-gate-share-test

lowpower-gate-share:
	mkdir -p $(LOWPOWER_CHECKS)
	python3 scripts/gate_share.py $(LOWPOWER_SPEC) $(LOWPOWER_ACTIVITY) --report $(LOWPOWER_CHECKS)/gate_share.txt

# Store buffer 1 with its gate held open must fail. Its GCLK pins are given the clk
# toggle rate and duty in a copy of the activity, and the report must name that group.
lowpower-gate-share-test:
	rm -rf $(LOWPOWER_CHECKS)/gate_share_bad
	mkdir -p $(LOWPOWER_CHECKS)/gate_share_bad
	clock=$$(sed -n 's/^set "::so::activity(clk)" \({[^}]*}\)$$/\1/p' $(LOWPOWER_ACTIVITY)); \
	    test -n "$$clock" || { echo "no clk activity in $(LOWPOWER_ACTIVITY)"; exit 1; }; \
	    sed -E 's/^(set "::so::activity\(u_st_buf1\.u_gate\.u_icg(_copy[0-9]+)?\.GCLK\)") \{[^}]*\}$$/\1 '"$$clock"'/' \
	        $(LOWPOWER_ACTIVITY) > $(LOWPOWER_CHECKS)/gate_share_bad/activity.tcl
	if cmp -s $(LOWPOWER_ACTIVITY) $(LOWPOWER_CHECKS)/gate_share_bad/activity.tcl; then \
	    echo "no store buffer 1 GCLK pin to hold open"; exit 1; fi
	if python3 scripts/gate_share.py $(LOWPOWER_SPEC) $(LOWPOWER_CHECKS)/gate_share_bad/activity.tcl \
	    --report $(LOWPOWER_CHECKS)/gate_share_bad/gate_share.txt > /dev/null; then \
	    echo "store buffer 1 held open passed"; exit 1; fi
	grep ' u_st_buf1\.u_gate  .* FAIL over limit$$' $(LOWPOWER_CHECKS)/gate_share_bad/gate_share.txt
	echo "open store buffer 1 gate found"

# four-state reset check of the 2.1 harness on the 4.1 RTL and on its final netlist
.PHONY: lowpower-reset-xcheck lowpower-reset-xcheck-netlist lowpower-reset-xcheck-test

lowpower-reset-xcheck: lowpower-sources
	python3 scripts/reset_xcheck.py prepare $(LOWPOWER_CHECKS)/reset_rtl --root $(LOWPOWER_SRC) --design $(LOWPOWER_DESIGN)
	( $(call run_untimed_simulation,$(LOWPOWER_CHECKS)/reset_rtl/files.f,reset_tb,$(LOWPOWER_CHECKS)/reset_rtl/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(LOWPOWER_CHECKS)/reset_rtl

lowpower-reset-xcheck-netlist: lowpower-flow lowpower-sources
	python3 scripts/reset_xcheck.py prepare $(LOWPOWER_CHECKS)/reset_netlist --root $(LOWPOWER_SRC) --netlist $(LOWPOWER_FLOW)/6_final.v
	( $(call run_untimed_simulation,$(LOWPOWER_CHECKS)/reset_netlist/files.f,reset_tb,$(LOWPOWER_CHECKS)/reset_netlist/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(LOWPOWER_CHECKS)/reset_netlist

# A copy of the 4.1 RTL whose status valid has lost its reset must fail, for that reason.
lowpower-reset-xcheck-test: lowpower-sources
	rm -rf $(LOWPOWER_CHECKS)/reset_bad
	mkdir -p $(LOWPOWER_CHECKS)/reset_bad
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/tests $(LOWPOWER_CHECKS)/reset_bad/
	patch -s -d $(LOWPOWER_CHECKS)/reset_bad -p1 < tests/reset/drop_status_reset.patch
	sed 's#$(LOWPOWER_SRC)/#$(LOWPOWER_CHECKS)/reset_bad/#' $(LOWPOWER_DESIGN) > $(LOWPOWER_CHECKS)/reset_bad/design.json
	python3 scripts/reset_xcheck.py prepare $(LOWPOWER_CHECKS)/reset_bad/sim --root $(LOWPOWER_CHECKS)/reset_bad --design $(LOWPOWER_CHECKS)/reset_bad/design.json
	( $(call run_untimed_simulation,$(LOWPOWER_CHECKS)/reset_bad/sim/files.f,reset_tb,$(LOWPOWER_CHECKS)/reset_bad/sim/reset.log) ) > /dev/null || true
	if python3 scripts/reset_xcheck.py judge $(LOWPOWER_CHECKS)/reset_bad/sim > $(LOWPOWER_CHECKS)/reset_bad/verdict.txt; then \
	    echo "the 4.1 RTL without the status reset passed"; exit 1; fi
	cat $(LOWPOWER_CHECKS)/reset_bad/verdict.txt
	grep -q "sts_valid unknown" $(LOWPOWER_CHECKS)/reset_bad/verdict.txt
	echo "missing reset found"
