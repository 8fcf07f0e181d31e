# Scan shift and four-state reset simulations, with their faulty inputs

FLOW_DIR ?= build/flow
CHECKS_DIR ?= build/verif
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.v) $(FLOW_DIR)/3_3_place.v)
RESET_NETLIST ?= $(SCAN_NETLIST)

.PHONY: scan-shift scan-shift-test reset-xcheck reset-xcheck-netlist reset-xcheck-test reset-xcheck-payload-test checks checks-test

# The simulation recipe exits on a failure, so it runs in a subshell and the judge
# step gives the verdict, also when the simulation never ran.

# scan shift through every chain
scan-shift:
	python3 scripts/scan_shift.py prepare $(SCAN_NETLIST) $(CHECKS_DIR)/scan
	( $(call run_untimed_simulation,$(CHECKS_DIR)/scan/files.f,scan_tb,$(CHECKS_DIR)/scan/shift.log) ) || true
	python3 scripts/scan_shift.py judge $(CHECKS_DIR)/scan

# A chain whose middle flop does not shift must fail in simulation, and a cut chain
# in the trace.
scan-shift-test:
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_enable/broken.v --chain 5 --fault enable
	python3 scripts/scan_shift.py prepare $(CHECKS_DIR)/scan_enable/broken.v $(CHECKS_DIR)/scan_enable
	( $(call run_untimed_simulation,$(CHECKS_DIR)/scan_enable/files.f,scan_tb,$(CHECKS_DIR)/scan_enable/shift.log) ) > /dev/null || true
	if python3 scripts/scan_shift.py judge $(CHECKS_DIR)/scan_enable > $(CHECKS_DIR)/scan_enable/verdict.txt; then \
	    echo "the chain with a flop out of shift passed"; exit 1; fi
	grep -q "^FAIL scan shift: chains 5 failed" $(CHECKS_DIR)/scan_enable/verdict.txt
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_cut/broken.v --chain 5 --fault cut
	if python3 scripts/scan_shift.py prepare $(CHECKS_DIR)/scan_cut/broken.v $(CHECKS_DIR)/scan_cut > $(CHECKS_DIR)/scan_cut/verdict.txt; then \
	    echo "the cut chain passed"; exit 1; fi
	grep -q "^FAIL scan shift: chain 5: " $(CHECKS_DIR)/scan_cut/verdict.txt
	echo "broken chains rejected"

# no control output unknown after reset, on the RTL
reset-xcheck:
	python3 scripts/reset_xcheck.py prepare $(CHECKS_DIR)/reset_rtl
	( $(call run_untimed_simulation,$(CHECKS_DIR)/reset_rtl/files.f,reset_tb,$(CHECKS_DIR)/reset_rtl/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(CHECKS_DIR)/reset_rtl

# the same on the placed or final netlist
reset-xcheck-netlist:
	python3 scripts/reset_xcheck.py prepare $(CHECKS_DIR)/reset_netlist --netlist $(RESET_NETLIST)
	( $(call run_untimed_simulation,$(CHECKS_DIR)/reset_netlist/files.f,reset_tb,$(CHECKS_DIR)/reset_netlist/reset.log) ) || true
	python3 scripts/reset_xcheck.py judge $(CHECKS_DIR)/reset_netlist

# A copy of the RTL whose status valid has lost its reset must fail.
reset-xcheck-test:
	rm -rf $(CHECKS_DIR)/reset_bad
	mkdir -p $(CHECKS_DIR)/reset_bad
	cp -r rtl tests $(CHECKS_DIR)/reset_bad/
	patch -s -d $(CHECKS_DIR)/reset_bad -p1 < tests/reset/drop_status_reset.patch
	python3 scripts/reset_xcheck.py prepare $(CHECKS_DIR)/reset_bad/sim --root $(CHECKS_DIR)/reset_bad
	( $(call run_untimed_simulation,$(CHECKS_DIR)/reset_bad/sim/files.f,reset_tb,$(CHECKS_DIR)/reset_bad/sim/reset.log) ) > /dev/null || true
	if python3 scripts/reset_xcheck.py judge $(CHECKS_DIR)/reset_bad/sim > $(CHECKS_DIR)/reset_bad/verdict.txt; then \
	    echo "the RTL without the status reset passed"; exit 1; fi
	grep -q "sts_valid unknown" $(CHECKS_DIR)/reset_bad/verdict.txt
	echo "missing reset found"

# An unknown page number from the harness's TLB must show on fr_addr and st_addr, and
# an unknown destination address byte on tlb_req_vpn.
reset-xcheck-payload-test:
	for fault in page address; do \
	    folder=$(CHECKS_DIR)/reset_unknown_$$fault; rm -rf $$folder; \
	    python3 scripts/reset_xcheck.py prepare $$folder --unknown $$fault || exit 1; \
	    ( $(call run_untimed_simulation,$$folder/files.f,reset_tb,$$folder/reset.log) ) > /dev/null || true; \
	    if python3 scripts/reset_xcheck.py judge $$folder > $$folder/verdict.txt; then \
	        echo "the unknown $$fault passed"; exit 1; fi; \
	    echo "unknown $$fault found"; \
	done

checks: scan-shift reset-xcheck reset-xcheck-netlist

checks-test: scan-shift-test reset-xcheck-test reset-xcheck-payload-test

# Cycle counts around commands that end at once, core resets and register events, on
# the RTL of each release. Release 2.0 has the 1.1 RTL.
PROBE_DIR ?= build/probes/immediate_status
PROBE_RELEASES := 1.0:24:design.json 1.1:24:eco/design.json 2.1:24:eco/eco2/design.json \
    3.0:25:eco/fast/design.json 4.0:25:eco/lanes8/design.json 4.1:25:eco/lowpower/design.json \
    4.2:25:eco/mend/design.json

.PHONY: immediate-status-probe

immediate-status-probe: eco1-sources eco2-sources fast-sources lanes8-sources lowpower-sources mend-sources
	for entry in $(PROBE_RELEASES); do \
	    IFS=: read name cycles design <<< "$$entry"; folder=$(PROBE_DIR)/$$name; rm -rf $$folder; mkdir -p $$folder; \
	    python3 -c "import sys; sys.path.insert(0, 'scripts'); import sim_files; \
	        sim_files.write_list('$$folder/files.f', sim_files.rtl_sources(design='$$design', folder='$$folder') \
	        + ['tests/probes/immediate_status_probe.sv', '+release=$$name', '+status_cycles=$$cycles'])" || exit 1; \
	    ( $(call run_simulation,$$folder/files.f,immediate_status_probe,1,$$folder/probe.log) ) || exit 1; \
	    grep -q "^PROBE $$name done, 0 misses" $$folder/probe.log || { grep "PROBE MISS" $$folder/probe.log; exit 1; }; \
	done
	grep -h "^PROBE" $(PROBE_DIR)/*/probe.log
