# Release 2.0: the function of release 1.1 laid out again in a compact outline, with spares

COMPACT_DIR ?= build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_CONFIG := signoff/apiary_mce_compact.toml
COMPACT_SETTINGS := flow/compact_settings.tcl
COMPACT_SIGNOFF_OUT ?= build/signoff/apiary_mce_compact

# The 1.0 stage rules serve the derivative with its folders, settings and scripts.
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
    FLOORPLAN_SCRIPT=flow/compact_floorplan.tcl STITCH_INPUT=3_1_spares DESIGN_JSON=eco/design.json \
    CONFIG=$(COMPACT_CONFIG) HANDOFF_DIR=$(COMPACT_DIR)/handoff CHECKS_DIR=$(COMPACT_DIR)/verif \
    SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT)

.PHONY: compact-flow compact-place compact-route compact-ci compact-early compact-views compact-targets \
        compact-checks compact-signoff compact-picture

# spares, after global placement and ahead of the stitcher
ifeq ($(abspath $(FLOW_DIR)),$(abspath $(COMPACT_FLOW)))
$(FLOW_DIR)/3_1_spares.odb: $(FLOW_DIR)/3_1_global_place.odb flow/compact_spares.tcl $(FLOW_COMMON)
	$(call run_layout,flow/compact_spares.tcl,$(FLOW_DIR)/3_1_spares.log)
endif

compact-place: eco1-sources
	$(COMPACT_MAKE) flow-place

compact-route: eco1-sources
	$(COMPACT_MAKE) flow-route

compact-flow: eco1-sources
	$(COMPACT_MAKE) flow-final

# continuous integration: through global placement with the equivalence proof, the
# floorplan check and its failing case, and sign-off's early checks
compact-ci: eco1-sources
	$(COMPACT_MAKE) flow-ci

compact-early: compact-ci
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/apiary_mce.placed.def
