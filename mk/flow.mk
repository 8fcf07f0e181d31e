# Synthesis and layout through placement, by stage

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
FLOW_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
# A derivative passes its own settings file, read after flow/settings.tcl, and the
# stage that the stitcher starts from.
FLOW_SETTINGS ?=
STITCH_INPUT ?= 3_1_global_place
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(FLOW_SETTINGS)
SETTINGS_ARGS := $(foreach file,flow/settings.tcl $(FLOW_SETTINGS),--settings $(file))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

export FLOW_DIR
export FLOW_NETLIST := $(FLOW_DIR)/1_synth.v
FLOW_SDC ?= constraints/func.sdc
export FLOW_SDC
export FLOW_THREADS := $(THREADS)
export FLOW_SETTINGS

.PHONY: flow-drop flow-synth flow-place flow-cts flow-route flow-final flow-targets flow-targets-test flow-ports-test signoff flow-ci flow-early flow-check-floorplan flow-check-floorplan-test flow-picture flow-runtime flow-sram-lead

# synthesis
$(FLOW_DIR)/files.txt: $(DESIGN_JSON)
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["include " + i for i in d.get("inc") or []] + d["files"]))' $< > $@

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/files.txt $(RTL_FILES) tools/synth.tcl $(FLOW_SDC)
	$(call run_synthesis,$@,$(FLOW_DIR)/files.txt,$(FLOW_SDC))

flow-synth: $(FLOW_DIR)/1_synth.v

# floorplan, scan swap, pins, taps and power grid
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC)
	$(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/2_1_floorplan.log)

$(FLOW_DIR)/2_2_scan_swap.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_layout,flow/scan_swap.tcl,$(FLOW_DIR)/2_2_scan_swap.log)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_scan_swap.odb flow/pins.tcl flow/pin_order.cfg $(FLOW_COMMON)
	$(call run_layout,flow/pins.tcl,$(FLOW_DIR)/2_3_pins.log)

$(FLOW_DIR)/2_4_taps.odb: $(FLOW_DIR)/2_3_pins.odb flow/taps.tcl $(FLOW_COMMON)
	$(call run_layout,flow/taps.tcl,$(FLOW_DIR)/2_4_taps.log)

$(FLOW_DIR)/2_5_pdn.odb: $(FLOW_DIR)/2_4_taps.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_layout,flow/pdn.tcl,$(FLOW_DIR)/2_5_pdn.log)

# placement
$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_5_pdn.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call run_layout,flow/global_place.tcl,$(FLOW_DIR)/3_1_global_place.log)

$(FLOW_DIR)/3_2_scan_stitch.odb: $(FLOW_DIR)/$(STITCH_INPUT).odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_layout,flow/scan_stitch.tcl,$(FLOW_DIR)/3_2_scan_stitch.log)

$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_2_scan_stitch.odb flow/place.tcl $(FLOW_COMMON)
	$(call run_layout,flow/place.tcl,$(FLOW_DIR)/3_3_place.log)

flow-place: $(FLOW_DIR)/3_3_place.odb

# clock tree, routing, ECO and GDS
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_3_place.odb flow/cts.tcl $(FLOW_COMMON)
	$(call run_layout,flow/cts.tcl,$(FLOW_DIR)/4_1_cts.log)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/4_1_cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call run_layout,flow/route.tcl,$(FLOW_DIR)/5_2_route.log)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_2_route.odb flow/eco.tcl $(FLOW_COMMON)
	$(call run_layout,flow/eco.tcl,$(FLOW_DIR)/6_final.log)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	python3 flow/gds.py --def $(FLOW_DIR)/6_final.def --out $@ > $(FLOW_DIR)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final_gds.log; exit 1; }

# clock report and port paths against the neighbours' clocks, one corner a session
$(FLOW_DIR)/reports/clock_%.tsv: $(FLOW_DIR)/6_final.odb scripts/clock_report.tcl
	CLOCK_CORNER=$* CLOCK_STAGE=6_final $(call run_layout,scripts/clock_report.tcl,$(FLOW_DIR)/clock_$*.log)

# The outside clock's arrival at FF is scaled from our own mean clk arrival at both corners.
$(FLOW_DIR)/reports/ports_%.txt: $(FLOW_DIR)/6_final.odb scripts/port_timing.tcl $(FLOW_DIR)/reports/clock_slow.tsv \
    $(FLOW_DIR)/reports/clock_fast.tsv
	PORT_CORNER=$* PORT_STAGE=6_final $(call run_layout,scripts/port_timing.tcl,$(FLOW_DIR)/ports_$*.log)

# worst paths of the forwarding loop and out of the SRAMs
$(FLOW_DIR)/reports/named_paths_%.txt: $(FLOW_DIR)/6_final.odb scripts/named_paths.tcl
	PATHS_CORNER=$* PATHS_STAGE=6_final $(call run_layout,scripts/named_paths.tcl,$(FLOW_DIR)/named_paths_$*.log)
	head -2 $@

# worst paths into and out of each SRAM with its clock lead, and the lead window they allow
$(FLOW_DIR)/reports/sram_lead_paths_%.txt: $(FLOW_DIR)/6_final.odb scripts/sram_lead_paths.tcl
	LEAD_CORNER=$* LEAD_STAGE=6_final $(call run_layout,scripts/sram_lead_paths.tcl,$(FLOW_DIR)/sram_lead_paths_$*.log)

$(FLOW_DIR)/reports/sram_lead_window.txt: $(foreach corner,slow fast,$(FLOW_DIR)/reports/sram_lead_paths_$(corner).txt) \
    scripts/sram_lead_window.py flow/settings.tcl $(FLOW_SETTINGS)
	python3 scripts/sram_lead_window.py --reports $(FLOW_DIR)/reports $(SETTINGS_ARGS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -8 $@

flow-sram-lead: $(FLOW_DIR)/reports/sram_lead_window.txt

FLOW_REPORTS := $(foreach corner,slow fast,$(FLOW_DIR)/reports/clock_$(corner).tsv $(FLOW_DIR)/reports/ports_$(corner).txt \
    $(FLOW_DIR)/reports/named_paths_$(corner).txt)
TARGET_LEFS = $(FLOORPLAN_LEFS)

# targets that sign-off does not measure
flow-targets: $(FLOW_REPORTS) scripts/check_targets.py flow/settings.tcl $(FLOW_SETTINGS)
	python3 scripts/check_targets.py --def $(FLOW_DIR)/6_final.def $(TARGET_LEFS) $(SETTINGS_ARGS) \
	    --floorplan-log $(FLOW_DIR)/2_1_floorplan.log --reports $(FLOW_DIR)/reports

# The faulty case must fail, and name each of its faults.
flow-targets-test:
	if python3 scripts/check_targets.py --def tests/cases/targets/faulty.def $(TARGET_LEFS) \
	    --floorplan-log tests/cases/targets/floorplan.log --reports tests/cases/targets > $(FLOW_DIR)/targets_faults.log; then \
	    echo "the faulty targets passed"; exit 1; fi
	for check in "hold buffers" slvt utilization "insertion clk slow" "skew clk slow" "sram lead slow" "sram lead fast" "ports slow" "ports fast"; do \
	    grep -q "^FAIL $$check:" $(FLOW_DIR)/targets_faults.log || { echo "no $$check fault found"; exit 1; }; done
	echo "faulty targets rejected"

# The port check must fail on output hold at FF once the outside clock is held at its SS
# arrival of 350 ps there.
PORTS_TEST_DIR := $(FLOW_DIR)/ports_test

flow-ports-test: $(FLOW_DIR)/6_final.odb scripts/port_timing.tcl scripts/check_targets.py $(FLOW_DIR)/reports/clock_slow.tsv \
    $(FLOW_DIR)/reports/clock_fast.tsv $(FLOW_DIR)/reports/ports_slow.txt
	rm -rf $(PORTS_TEST_DIR)
	mkdir -p $(PORTS_TEST_DIR)
	cp $(FLOW_DIR)/reports/clock_slow.* $(FLOW_DIR)/reports/clock_fast.* $(FLOW_DIR)/reports/ports_slow.txt $(PORTS_TEST_DIR)/
	PORT_CORNER=fast PORT_STAGE=6_final PORT_OUTSIDE_PS=350 PORT_REPORT_DIR=$(PORTS_TEST_DIR) \
	    $(call run_layout,scripts/port_timing.tcl,$(PORTS_TEST_DIR)/ports_fast.log)
	head -1 $(PORTS_TEST_DIR)/ports_fast.txt
	if python3 scripts/check_targets.py --def $(FLOW_DIR)/6_final.def $(TARGET_LEFS) $(SETTINGS_ARGS) \
	    --floorplan-log $(FLOW_DIR)/2_1_floorplan.log --reports $(PORTS_TEST_DIR) > $(PORTS_TEST_DIR)/targets.log; then \
	    echo "the outside clock at 350 ps passed at FF"; exit 1; fi
	grep '^FAIL ports fast: against clk_outside at 350.0 ps .*, hold -[0-9.]* ps at [a-z_]*\* out ' $(PORTS_TEST_DIR)/targets.log \
	    || { echo "no output hold fault at FF found"; exit 1; }
	echo "outside clock at 350 ps rejected at FF"

flow-cts: $(FLOW_DIR)/4_1_cts.odb
flow-route: $(FLOW_DIR)/5_2_route.odb
flow-final: $(FLOW_DIR)/6_final.gds

# checks of the placed design: constraints in both modes, macros, supplies
$(FLOW_DIR)/check_%.ok: $(FLOW_DIR)/3_2_scan_stitch.odb flow/check_design.tcl constraints/%.sdc $(FLOW_COMMON)
	CHECK_STAGE=3_2_scan_stitch CHECK_MODE=$* FLOW_SDC=$(if $(filter func,$*),$(FLOW_SDC),constraints/$*.sdc) \
	    $(call run_layout,flow/check_design.tcl,$(FLOW_DIR)/check_$*.log)
	touch $@

# The design check must fail on constraints that name a missing port and leave outputs
# without a delay.
$(FLOW_DIR)/check_design_test.ok: $(FLOW_DIR)/check_func.ok
	sed -e 's/\$$north_outputs$$/[get_ports no_such_port]/' $(FLOW_SDC) > $(FLOW_DIR)/faulty_func.sdc
	if CHECK_STAGE=3_2_scan_stitch CHECK_MODE=func FLOW_SDC=$(FLOW_DIR)/faulty_func.sdc \
	    $(PNR) flow/check_design.tcl > $(FLOW_DIR)/check_design_test.log 2>&1; then echo "the faulty constraints passed"; exit 1; fi
	grep -q "no_such_port matches nothing" $(FLOW_DIR)/check_design_test.log
	grep -q "constraints leave paths out" $(FLOW_DIR)/check_design_test.log
	touch $@

# equivalence of the stitched netlist with the RTL, scan held off
$(FLOW_DIR)/equivalence.ok: $(FLOW_DIR)/3_2_scan_stitch.odb $(FLOW_DIR)/files.txt $(EQUIVALENCE_SCRIPTS)
	$(call run_equivalence,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/3_2_scan_stitch.v,$(FLOW_DIR)/files.txt,$(FLOW_DIR)/1_synth/stages)
	touch $@

# floorplan and scan targets
FLOORPLAN_LEFS := $(foreach flavour,R L SL,--lef $(FLOW_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    --lef $(FLOW_LEF_DIR)/fakeram7_64x256.lef --lef $(FLOW_LEF_DIR)/fakeram7_256x32.lef

$(FLOW_DIR)/floorplan.ok: $(FLOW_DIR)/3_2_scan_stitch.odb scripts/check_floorplan.py flow/settings.tcl $(FLOW_SETTINGS)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_2_scan_stitch.def --floorplan $(FLOW_DIR)/2_1_floorplan.def \
	    $(SETTINGS_ARGS) $(FLOORPLAN_LEFS)
	touch $@

flow-check-floorplan: $(FLOW_DIR)/floorplan.ok

# The faulty case must fail, and name each of its faults.
flow-check-floorplan-test:
	python3 tests/cases/make_floorplan_cases.py $(FLOW_DIR)
	cmp $(FLOW_DIR)/floorplan_faults_placed.def tests/cases/floorplan_faults_placed.def
	cmp $(FLOW_DIR)/floorplan_faults_start.def tests/cases/floorplan_faults_start.def
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan_faults_placed.def \
	    --floorplan tests/cases/floorplan_faults_start.def --settings flow/settings.tcl $(FLOORPLAN_LEFS) \
	    > $(FLOW_DIR)/floorplan_faults.log; then echo "the faulty floorplan passed"; exit 1; fi
	for group in outline utilization keep-out pins orientation scan layers; do \
	    grep -q "^FAIL $$group:" $(FLOW_DIR)/floorplan_faults.log || { echo "no $$group fault found"; exit 1; }; done
	echo "faulty floorplan rejected"

# continuous integration: synthesis to global placement, checks, equivalence and the placed DEF
flow-ci: $(FLOW_DIR)/check_func.ok $(FLOW_DIR)/check_shift.ok $(FLOW_DIR)/check_design_test.ok \
         $(FLOW_DIR)/equivalence.ok $(FLOW_DIR)/floorplan.ok flow-check-floorplan-test
	cp $(FLOW_DIR)/3_2_scan_stitch.def $(FLOW_DIR)/apiary_mce.placed.def

# sign-off's early checks of the constraints and taps on the placed DEF
flow-early: flow-ci
	signoff run signoff/apiary_mce.toml --early $(FLOW_DIR)/apiary_mce.placed.def

# static drop with the router's own analysis, fed at the bump points, from the instance
# power of the last sign-off run
DROP_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
export DROP_POWER

$(FLOW_DIR)/reports/drop.txt: $(FLOW_DIR)/6_final.odb flow/drop.tcl scripts/bump_sources.py
	mkdir -p $(@D)
	python3 scripts/bump_sources.py $(FLOW_DIR)/6_final.def --vsrc $(@D) > $(@D)/bump_sources.toml
	$(call run_layout,flow/drop.tcl,$(FLOW_DIR)/drop.log)
	cat $@

flow-drop: $(FLOW_DIR)/reports/drop.txt

# layout picture
# The full picture is cut to 16 colours, which keeps it small enough to commit.
flow-picture: $(FLOW_DIR)/6_final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/layout_full.png -colors 16 PNG8:doc/layout.png
	python3 -c 'import os, sys; size = os.path.getsize("doc/layout.png"); print(f"doc/layout.png {size} bytes"); sys.exit(size >= 200000)'

flow-runtime:
	cat $(FLOW_DIR)/*.time

# Full sign-off from a clean checkout: the layout to GDS, the sign-off command and the
# project's own checks. Other checks join by adding their targets to SIGNOFF_CHECKS.
# SIGNOFF_FLAGS passes --release or --record to the command.
SIGNOFF_OUT ?= build/signoff/apiary_mce
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS += flow-targets flow-targets-test flow-ports-test checks checks-test

# The 3.0, 4.0 and 4.1 configurations run beside the others on cores of their own, with
# the same thread count. Every source copy and the 2.0 layout, which both sides start
# from, are made first.
SIDE_CPUS ?= 8-14
SIGNOFF_SIDE ?=
SIGNOFF_FIRST ?=

signoff: $(FLOW_DIR)/6_final.gds
	$(if $(SIGNOFF_FIRST),$(MAKE) --no-print-directory $(SIGNOFF_FIRST))
	mkdir -p build/signoff
	status=0; \
	( $(if $(SIGNOFF_SIDE),$(MAKE) --no-print-directory -k CPUS=$(SIDE_CPUS) $(SIGNOFF_SIDE),true) > build/signoff/side.log 2>&1 ) & side=$$!; \
	$(PINNED) signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	wait $$side || status=1; \
	echo "=== configurations run beside, on cores $(SIDE_CPUS)"; cat build/signoff/side.log; \
	exit $$status
