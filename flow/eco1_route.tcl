# Release 1.1 ECO, placement and routing: repair of the ECO's own nets, legalization among
# the fillers without moving a 1.0 cell, and routing of the new and changed nets only
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
set ::clock_tree_built 1
open_stage e1_1_logic

set block [ord::get_db_block]
set reports $flow_dir/reports

proc read_list {path} {
    set handle [open $path]
    set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    return $names
}
set eco_nets [read_list $flow_dir/e1_nets.txt]
set eco_cells [dict create]
foreach name [read_list $flow_dir/e1_cells.txt] { dict set eco_cells $name 1 }

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Every edit from here on marks its nets for the incremental router. The ECO's nets were
# made in the logic stage, so each is reconnected once to mark it, and the changed 1.0
# nets lose their old wires.
global_route -start_incremental
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}

# 1.0 cells and nets stay as they are
set start_cells [dict create]
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name]} continue
    dict set start_cells $name [list [$inst getLocation] [$inst getPlacementStatus]]
    if {[[$inst getMaster] getName] in $fill_cells} continue
    if {![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held $inst }
}
set new_nets [dict create]
foreach name $eco_nets { dict set new_nets $name 1 }
foreach inst [lmap name [dict keys $eco_cells] { $block findInst $name }] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match "$eco_prefix*" [$net getName]]} { dict set new_nets [$net getName] 1 }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $new_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# repair of the ECO's nets on placement estimates
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set handle [open $reports/e1_2_repair.txt w]
puts $handle [format "before repair: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/e1_2_paths_before.txt
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup_and_hold $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
puts $handle [format "after repair: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/e1_2_paths_after.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $reports/e1_2_paths_after.txt
unset_case_analysis [get_ports scan_en]

# legalization among the fillers
# The fillers are taken out, every 1.0 cell is locked, and only the ECO's cells are
# legalized. A filler comes back under its own name where no ECO cell now stands, and
# the gaps left are filled afresh.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] place status
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $place} { lappend moved $name }
}
if {[llength $moved]} { error "eco: legalization moved 1.0 cells: [lrange $moved 0 9]" }

set eco_boxes [dict create]
set eco_names {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend eco_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    lappend eco_names [$inst getName]
}
set eco_count [llength $eco_names]
set added_handle [open $reports/e1_added.txt w]
puts $added_handle [join [lsort -dictionary $eco_names] "\n"]
close $added_handle
set restored 0
set replaced {}
foreach filler $fillers {
    lassign $filler name master x y orient status
    set cell_master [[ord::get_db] findMaster $master]
    set x_end [expr {$x + [$cell_master getWidth]}]
    set covered 0
    if {[dict exists $eco_boxes $y]} {
        foreach span [dict get $eco_boxes $y] {
            lassign $span left right
            if {$left < $x_end && $right > $x} { set covered 1; break }
        }
    }
    if {$covered} { lappend replaced $name; continue }
    set inst [odb::dbInst_create $block $cell_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
puts $handle "ECO cells placed: $eco_count"
puts $handle "fillers restored: $restored, replaced: [llength $replaced]"
close $handle
set handle [open $reports/e1_fillers.txt w]
puts $handle [join [lsort -dictionary $replaced] "\n"]
close $handle

# routing of the marked nets
global_route -end_incremental -congestion_report_file $reports/e1_2_congestion.rpt
detailed_route -output_drc $reports/e1_2_route_drc.rpt -verbose 1
if {[check_antennas -report_file $reports/e1_2_antennas.txt]} { error "eco: antenna violations" }

# fill what the ECO left open
filler_placement -prefix $eco_fill_prefix $fill_cells
connect_supplies
check_placement

foreach inst $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
close_stage e1_2_route 1
