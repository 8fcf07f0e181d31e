# Apiary-MCE: checks, flow and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/apiary_mce.toml

include tools/tools.mk
include mk/flow.mk
-include mk/model.mk
include mk/checks.mk
include mk/views.mk
include mk/eco1.mk
include mk/compact.mk
include mk/eco2.mk
-include mk/eco2_checks.mk
include mk/fast.mk
include mk/lanes8.mk
include mk/lanes8_bench.mk
include mk/lowpower.mk
include mk/lowpower_checks.mk
include mk/lowpower_bench.mk
include mk/mend.mk

.PHONY: help ci ci-steps-test bench mutants early signoff clean-signoff

help:
	@echo "make ci       checks run on every landing"
	@echo "make bench    testbench on the RTL through sign-off"
	@echo "make model    Murphi models (outside CI)"
	@echo "make signoff  full rebuild to GDS and the whole sign-off"

# testbench, lock and design description
bench:
	signoff run $(CONFIG) --only lock,design,bench

# coverage joins at RTL freeze
mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# constraints and taps of the placed design
early: flow-ci
	signoff run $(CONFIG) --early $(FLOW_DIR)/apiary_mce.placed.def --out build/signoff/early

# every landing
# The source copies are made first, since several lanes read them. Lanes share no build
# folder or sign-off output, and the 2.0 and 3.0 flows share one lane because both write
# the compact floorplan's failing case.
ci:
	python3 scripts/ci_steps.py --logs build/ci_logs \
	    "source copies=$(MAKE) --no-print-directory eco1-sources eco2-sources fast-sources lanes8-sources lowpower-sources mend-sources" \
	    "failing case of the CI runner=$(MAKE) --no-print-directory ci-steps-test" \
	    @0-3:4 \
	    "sign-off function checks=$(MAKE) --no-print-directory mutants" \
	    "release 1.1 function checks=$(MAKE) --no-print-directory eco1-mutants" \
	    "release 2.1 function checks=$(MAKE) --no-print-directory eco2-mutants eco2-reset-xcheck eco2-reset-xcheck-test" \
	    "release 4.2 flow through global placement=$(MAKE) --no-print-directory mend-ci" \
	    "release 4.2 early sign-off=$(MAKE) --no-print-directory mend-early" \
	    @4-6:3 \
	    "release 3.0 function checks=$(MAKE) --no-print-directory fast-mutants fast-reset-xcheck fast-reset-xcheck-test" \
	    "release 4.0 function checks=$(MAKE) --no-print-directory lanes8-mutants lanes8-vectors-check-test lanes8-reset-xcheck lanes8-reset-xcheck-test" \
	    "release 4.2 function checks=$(MAKE) --no-print-directory mend-mutants mend-vectors-check-test mend-reset-xcheck mend-reset-xcheck-test mend-p2-test" \
	    @7-10:4 \
	    "flow through global placement=$(MAKE) --no-print-directory flow-ci" \
	    "early sign-off on the placed design=$(MAKE) --no-print-directory early" \
	    "release 4.0 flow through global placement=$(MAKE) --no-print-directory lanes8-ci" \
	    "release 4.0 early sign-off=$(MAKE) --no-print-directory lanes8-early" \
	    "release 4.1 function checks=$(MAKE) --no-print-directory lowpower-mutants lowpower-vectors-check-test lowpower-reset-xcheck lowpower-reset-xcheck-test lowpower-p2-test" \
	    @11-14:4 \
	    "release 2.0 flow through global placement=$(MAKE) --no-print-directory compact-ci" \
	    "release 2.0 early sign-off=$(MAKE) --no-print-directory compact-early" \
	    "release 3.0 flow through global placement=$(MAKE) --no-print-directory fast-ci" \
	    "release 3.0 early sign-off=$(MAKE) --no-print-directory fast-early" \
	    "release 4.1 flow through global placement=$(MAKE) --no-print-directory lowpower-ci" \
	    "release 4.1 early sign-off=$(MAKE) --no-print-directory lowpower-early"

# The runner must count a failing step in a lane and exit with an error.
ci-steps-test:
	mkdir -p build/ci_logs
	if python3 scripts/ci_steps.py --logs build/ci_logs/runner_test "passing step=true" @0:1 "failing step=false" \
	    "second step=true" > build/ci_logs/runner_test.log; then echo "the runner passed a failing step"; exit 1; fi
	grep -q "^=== failing step: FAIL (exit 1)" build/ci_logs/runner_test.log
	grep -q "^2 passed, 1 failed" build/ci_logs/runner_test.log
	echo "failing step counted"
