# Picture of the routed layout for the documents: cells, macros and the clock tree
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_def $::env(FLOW_DIR)/6_final.def

# Supply and signal wires and the fill are left out, so that the clock nets stand out over
# the cells. Below about 0.27 um a pixel the cells are no longer drawn.
save_image -resolution 0.27 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/V0 false} -display_option {Layers/V1 false} -display_option {Layers/V2 false} \
    -display_option {Layers/V3 false} \
    $::env(FLOW_DIR)/layout_full.png
