# Hand-off views of the routed block: LEF abstract, a mode's SDC, or a corner's timing model
source [file join [file dirname [info script]] load.tcl]

set view $::env(VIEW)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set ::clock_tree_built 1

if {$view eq "abstract"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_db $flow_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $handoff/apiary_mce.lef
    exit
}

# A mode's constraints as the timer resolved them, with port delays as plain numbers.
if {$view in {func shift}} {
    read_libraries
    read_db $flow_dir/6_final.odb
    read_sdc constraints/$view.sdc
    write_sdc $handoff/apiary_mce_$view.sdc
    exit
}

# One corner a session, so that the fast model keeps the fast clock to output, and
# constraints without a driving cell, which would otherwise count into every arc.
set tag [dict get {slow SS fast FF} $view]
open_corner $view 6_final
read_sdc $handoff/apiary_mce_views.sdc
read_spef $flow_dir/6_final.spef
write_timing_model -library_name apiary_mce_$tag -cell_name apiary_mce $handoff/apiary_mce_$tag.lib
