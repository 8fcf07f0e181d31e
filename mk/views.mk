# Hand-off views of the routed block

.PHONY: views views-check views-check-test

HANDOFF_DIR ?= build/handoff
export HANDOFF_DIR
VIEWS_CHECK_DIR ?= $(HANDOFF_DIR)/check
# clk period of the model read-back, in ps
CLOCK_PERIOD_PS ?= 1000
corner_SS := slow
corner_FF := fast

# text views, committed under handoff/ and compared with a fresh build at sign-off
HANDOFF_TEXT := apiary_mce.lef apiary_mce_SS.lib apiary_mce_FF.lib apiary_mce_func.sdc apiary_mce_shift.sdc \
                apiary_mce_pins.txt $(foreach tag,SS FF,apiary_mce_clock_$(tag).txt apiary_mce_clock_$(tag).tsv)
HANDOFF_COPIES := apiary_mce.gds apiary_mce.v apiary_mce_SS.spef apiary_mce_FF.spef

# model constraints
$(HANDOFF_DIR)/apiary_mce_views.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/apiary_mce.lef: $(FLOW_DIR)/6_final.odb flow/views.tcl
	VIEW=abstract $(call run_layout,flow/views.tcl,$(FLOW_DIR)/views_abstract.log)

$(HANDOFF_DIR)/apiary_mce_pins.txt: $(FLOW_DIR)/6_final.odb flow/views.tcl
	VIEW=pins $(call run_layout,flow/views.tcl,$(FLOW_DIR)/views_pins.log)

$(HANDOFF_DIR)/apiary_mce_%.sdc: $(FLOW_DIR)/6_final.odb flow/views.tcl constraints/%.sdc
	VIEW=$* VIEW_SDC=$(if $(filter func,$*),$(FLOW_SDC),constraints/$*.sdc) $(call run_layout,flow/views.tcl,$(FLOW_DIR)/views_$*.log)

$(HANDOFF_DIR)/apiary_mce_%.lib: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/views.tcl $(HANDOFF_DIR)/apiary_mce_views.sdc
	VIEW=$(corner_$*) $(call run_layout,flow/views.tcl,$(FLOW_DIR)/views_$(corner_$*).log)

# clock report, one corner a session
$(HANDOFF_DIR)/apiary_mce_clock_%.tsv $(HANDOFF_DIR)/apiary_mce_clock_%.txt: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef scripts/clock_report.tcl
	mkdir -p $(@D)
	CLOCK_CORNER=$(corner_$*) CLOCK_STAGE=6_final CLOCK_REPORT_DIR=$(HANDOFF_DIR) \
	    $(call run_layout,scripts/clock_report.tcl,$(FLOW_DIR)/views_clock_$*.log)

# layout, netlist and parasitics, copied as the flow wrote them
$(HANDOFF_DIR)/apiary_mce.gds: $(FLOW_DIR)/6_final.gds
	cp $< $@

$(HANDOFF_DIR)/apiary_mce.v: $(FLOW_DIR)/6_final.v
	cp $< $@

# The kit's extraction rules hold one RC corner, so the SS and FF files are the same
# extraction. Each corner still gets a file of its own, for the top's scripts.
$(HANDOFF_DIR)/apiary_mce_%.spef: $(FLOW_DIR)/6_final.spef
	cp $< $@

views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT) $(HANDOFF_COPIES))
	ls -l $^

# Sign-off compares the committed text views with the ones built here.
signoff: views
SIGNOFF_CHECKS += views-check views-check-test

# read-back of the models against flat timing
VIEWS_CHECK_FLAGS := --slack 5 --share 0.02

$(VIEWS_CHECK_DIR)/model_%.rpt: $(HANDOFF_DIR)/apiary_mce_%.lib $(HANDOFF_DIR)/apiary_mce.lef scripts/check_views.tcl
	mkdir -p $(@D)
	CHECK_SIDE=model CHECK_CORNER=$(corner_$*) CHECK_LIB=$< CHECK_LEF=$(HANDOFF_DIR)/apiary_mce.lef CHECK_PERIOD=$(CLOCK_PERIOD_PS) \
	    CHECK_NETLIST=$(FLOW_DIR)/6_final.v CHECK_OUT=$@ \
	    $(call run_layout,scripts/check_views.tcl,$(VIEWS_CHECK_DIR)/model_$*.log)

$(VIEWS_CHECK_DIR)/flat_%.rpt: $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/apiary_mce_views.sdc scripts/check_views.tcl
	mkdir -p $(@D)
	CHECK_SIDE=flat CHECK_CORNER=$(corner_$*) CHECK_NETLIST=$(FLOW_DIR)/6_final.v CHECK_SPEF=$(FLOW_DIR)/6_final.spef \
	    CHECK_SDC=$(HANDOFF_DIR)/apiary_mce_views.sdc CHECK_OUT=$@ \
	    $(call run_layout,scripts/check_views.tcl,$(VIEWS_CHECK_DIR)/flat_$*.log)

views-check: $(foreach tag,SS FF,$(VIEWS_CHECK_DIR)/model_$(tag).rpt $(VIEWS_CHECK_DIR)/flat_$(tag).rpt) scripts/check_views.py
	status=0; \
	for tag in SS FF; do \
	    python3 scripts/check_views.py $(VIEWS_CHECK_FLAGS) --corner $$tag \
	        $(VIEWS_CHECK_DIR)/model_$$tag.rpt $(VIEWS_CHECK_DIR)/flat_$$tag.rpt || status=1; \
	done; \
	exit $$status

# The FF model against SS flat timing must fail and name its pins, and so must a model
# report whose reg_rdata paths are cut out.
views-check-test: $(VIEWS_CHECK_DIR)/model_FF.rpt $(VIEWS_CHECK_DIR)/model_SS.rpt $(VIEWS_CHECK_DIR)/flat_SS.rpt scripts/check_views.py
	if python3 scripts/check_views.py $(VIEWS_CHECK_FLAGS) --corner "FF model, SS flat" \
	    $(VIEWS_CHECK_DIR)/model_FF.rpt $(VIEWS_CHECK_DIR)/flat_SS.rpt > $(VIEWS_CHECK_DIR)/wrong_corner.log; then \
	    cat $(VIEWS_CHECK_DIR)/wrong_corner.log; echo "the FF model passed against SS flat timing"; exit 1; fi
	cat $(VIEWS_CHECK_DIR)/wrong_corner.log
	for bus in sts_data fr_addr st_data tlb_req_vpn reg_rdata; do \
	    grep -q "^FAIL *output *$$bus\[" $(VIEWS_CHECK_DIR)/wrong_corner.log || { echo "no $$bus pin failed"; exit 1; }; done
	awk '/^## / { keep = $$0 !~ /reg_rdata/ } keep || /^## /' $(VIEWS_CHECK_DIR)/model_SS.rpt > $(VIEWS_CHECK_DIR)/model_cut.rpt
	if python3 scripts/check_views.py $(VIEWS_CHECK_FLAGS) --corner "SS, reg_rdata cut out" \
	    $(VIEWS_CHECK_DIR)/model_cut.rpt $(VIEWS_CHECK_DIR)/flat_SS.rpt > $(VIEWS_CHECK_DIR)/missing_pin.log; then \
	    cat $(VIEWS_CHECK_DIR)/missing_pin.log; echo "a model report without reg_rdata paths passed"; exit 1; fi
	grep '^MISSING' $(VIEWS_CHECK_DIR)/missing_pin.log
	test $$(grep -c '^MISSING *output *reg_rdata\[' $(VIEWS_CHECK_DIR)/missing_pin.log) -eq 3
	echo "wrong corner and missing paths rejected"
