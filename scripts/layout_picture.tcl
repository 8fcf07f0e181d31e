# Picture of the placed layout for the documents
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_def $::env(FLOW_DIR)/3_3_place.def

# About 0.4 um a pixel keeps the picture small enough to commit.
save_image -resolution 0.4 doc/layout.png
