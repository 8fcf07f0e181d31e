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

.PHONY: help ci bench mutants early signoff clean-signoff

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
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# constraints and taps of the placed design
early: flow-ci
	signoff run $(CONFIG) --early $(FLOW_DIR)/apiary_mce.placed.def

# every landing
ci:
	python3 scripts/ci_steps.py \
	    "sign-off function checks=$(MAKE) --no-print-directory mutants" \
	    "release 1.1 function checks=$(MAKE) --no-print-directory eco1-mutants" \
	    "release 2.1 function checks=$(MAKE) --no-print-directory eco2-mutants eco2-reset-xcheck eco2-reset-xcheck-test" \
	    "release 3.0 function checks=$(MAKE) --no-print-directory fast-mutants fast-reset-xcheck fast-reset-xcheck-test" \
	    "flow through global placement=$(MAKE) --no-print-directory flow-ci" \
	    "early sign-off on the placed design=$(MAKE) --no-print-directory early" \
	    "release 2.0 flow through global placement=$(MAKE) --no-print-directory compact-ci" \
	    "release 2.0 early sign-off=$(MAKE) --no-print-directory compact-early" \
	    "release 3.0 flow through global placement=$(MAKE) --no-print-directory fast-ci" \
	    "release 3.0 early sign-off=$(MAKE) --no-print-directory fast-early"
