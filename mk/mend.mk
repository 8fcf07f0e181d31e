# Release 4.2: release 4.1 with the register-port crossing and the first store of equal
# offsets mended. Its patches follow those of 4.1 on a copy of the sources, and the 4.1
# rules build and check it in folders of its own.

MEND_DIR := build/mend
MEND_PATCHES := $(LOWPOWER_PATCHES) $(wildcard eco/mend/rtl.patch eco/mend/bench.patch)
MEND_SIGNOFF_OUT := build/signoff/apiary_mce_mend

MEND_MAKE = $(MAKE) --no-print-directory LOWPOWER_DIR=$(MEND_DIR) LOWPOWER_CONFIG=signoff/apiary_mce_mend.toml \
    LOWPOWER_NAME=mend LOWPOWER_DESIGN=eco/mend/design.json LOWPOWER_PATCHES="$(MEND_PATCHES)" LOWPOWER_SIGNOFF_OUT=$(MEND_SIGNOFF_OUT) \
    LOWPOWER_CHECKS=$(MEND_DIR)/verif LOWPOWER_P2_OUT=build/signoff/mend_p2_bad \
    LOWPOWER_CLOCK_OUT=build/signoff/mend_clock_bad LOWPOWER_PICTURE=doc/layout_mend.png \
    LOWPOWER_VECTOR_FLAGS="--first-store --reset-sweep"

MEND_GOALS := sources bench mutants synth floorplan place route flow ci early views picture checks sram-lead \
    reset-xcheck reset-xcheck-netlist reset-xcheck-test gate-share gate-share-test p2-test clock-mutant-test \
    vectors-check vectors-check-test check-floorplan-test

.PHONY: $(MEND_GOALS:%=mend-%) mend-signoff

$(MEND_GOALS:%=mend-%):
	$(MEND_MAKE) $(@:mend-%=lowpower-%)

# The frozen interface and outline are compared with the routed 4.1 layout.
mend-signoff: lowpower-flow
	$(MEND_MAKE) lowpower-signoff

ifeq ($(filter $(abspath $(FLOW_DIR)),$(abspath $(MEND_DIR)/flow) $(abspath $(LOWPOWER_FLOW)) $(abspath $(LANES8_FLOW)) $(abspath $(FAST_FLOW)) $(abspath $(COMPACT_FLOW)) $(abspath $(ECO2_FLOW))),)
ifeq ($(LOWPOWER_DIR),build/lowpower)
SIGNOFF_SIDE += mend-signoff
SIGNOFF_FIRST += mend-sources
endif
endif
