# Picture of the placed layout for the documents
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_def $::env(FLOW_DIR)/3_3_place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.25 doc/layout.png
