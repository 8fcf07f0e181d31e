# Failing endpoints of one mode and corner, grouped by the port or register group that feeds them
source [file join [file dirname [info script]] .. flow load.tcl]

# GROUP_BASIS "signoff" times the port delays from our mean clock arrival, as the
# constraints give them; "outside" moves them onto a clock that reaches the neighbours'
# pins at 350 ps, as the port check does.
set corner $::env(GROUP_CORNER)
set stage $::env(GROUP_STAGE)
set mode $::env(GROUP_MODE)
set basis $::env(GROUP_BASIS)
set out $::env(GROUP_OUT)
open_corner $corner $stage
# GROUP_PARASITICS names the wires' source: the stage's SPEF, or an estimate from the
# placement or the global routes. Clocks are propagated once the tree is built.
set parasitics $::env(GROUP_PARASITICS)
set ::clock_tree_built [expr {$parasitics ne "placement" || [string match 4_* $stage]}]
read_constraints
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
switch $parasitics {
    spef { read_spef $flow_dir/$stage.spef }
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { error "endpoint groups: unknown parasitics $parasitics" }
}

if {$basis eq "outside"} {
    set written $out.sdc
    write_sdc $written
    set moved {}
    set handle [open $written]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^set_(input_delay|output_delay|clock_uncertainty) } $line]} continue
        if {![string match {*get_clocks {clk}*} $line]} continue
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        regsub {get_clocks \{clk\}} $line {get_clocks {clk_outside}} line
        lappend moved $line
    }
    close $handle
    if {![llength $moved]} { error "endpoint groups: no port delay on clk in $written" }
    create_clock -name clk_outside -period [get_property [get_clocks clk] period]
    set_clock_latency -source 350 [get_clocks clk_outside]
    foreach line $moved { eval $line }
} elseif {$basis ne "signoff"} {
    error "endpoint groups: unknown basis $basis"
}

# A port stands for its bus; a register for its unit and base name without bit or
# synthesis suffix.
proc group_name {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} { return [regsub {\[[0-9]+\]$} $name {[*]}] }
    set inst [regsub {/[^/]+$} $name {}]
    set inst [regsub {\$.*$} $inst {}]
    set inst [regsub -all {\\?\[[0-9]+\\?\]} $inst {[*]}]
    return $inst
}

set report [open $out w]
puts $report "Failing endpoints of $stage, $mode at $corner, $basis basis, period [get_property [get_clocks clk] period] ps"
foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set groups [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        set from [group_name [get_property $path startpoint]]
        set to [group_name [get_property $path endpoint]]
        set key "$from -> $to"
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] worst count
            dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
        } else {
            dict set groups $key [list $slack 1]
        }
    }
    set rows {}
    dict for {key value} $groups { lappend rows [list $key {*}$value] }
    puts $report "$check: [llength $paths] failing endpoints in [llength $rows] groups"
    foreach row [lsort -real -index 1 $rows] {
        lassign $row key worst count
        puts $report [format "  %8.1f ps %6d  %s" $worst $count $key]
    }
}
close $report
puts "endpoint groups: $out"
