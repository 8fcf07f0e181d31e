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
