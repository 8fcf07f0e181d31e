# Hand-off views of the routed block

.PHONY: views

HANDOFF_DIR ?= build/handoff
export HANDOFF_DIR

$(HANDOFF_DIR)/apiary_mce_views.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/apiary_mce.lef: $(FLOW_DIR)/6_final.odb flow/views.tcl
	VIEW=abstract $(call run_layout,flow/views.tcl,$(FLOW_DIR)/views_abstract.log)

$(HANDOFF_DIR)/apiary_mce_%.sdc: $(FLOW_DIR)/6_final.odb flow/views.tcl constraints/%.sdc
	VIEW=$* $(call run_layout,flow/views.tcl,$(FLOW_DIR)/views_$*.log)

$(HANDOFF_DIR)/apiary_mce_SS.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl $(HANDOFF_DIR)/apiary_mce_views.sdc
	VIEW=slow $(call run_layout,flow/views.tcl,$(FLOW_DIR)/views_slow.log)

$(HANDOFF_DIR)/apiary_mce_FF.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl $(HANDOFF_DIR)/apiary_mce_views.sdc
	VIEW=fast $(call run_layout,flow/views.tcl,$(FLOW_DIR)/views_fast.log)

views: $(HANDOFF_DIR)/apiary_mce.lef $(HANDOFF_DIR)/apiary_mce_func.sdc $(HANDOFF_DIR)/apiary_mce_shift.sdc \
       $(HANDOFF_DIR)/apiary_mce_SS.lib $(HANDOFF_DIR)/apiary_mce_FF.lib $(FLOW_REPORTS)
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/apiary_mce.gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/apiary_mce.v
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/apiary_mce.spef
	cp $(FLOW_DIR)/pins.txt $(HANDOFF_DIR)/apiary_mce_pins.txt
	cp flow/pin_order.cfg $(HANDOFF_DIR)/apiary_mce_pin_order.cfg
	cp $(foreach corner,slow fast,$(FLOW_DIR)/reports/clock_$(corner).txt $(FLOW_DIR)/reports/clock_$(corner).tsv) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

