# Worst paths into and out of each SRAM macro at one corner, with the macro's clock lead
source [file join [file dirname [info script]] .. flow load.tcl]

set corner $::env(LEAD_CORNER)
set stage $::env(LEAD_STAGE)
open_corner $corner $stage
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
read_spef $flow_dir/$stage.spef

# The same arrival as the clock report, so the leads agree with it.
proc arrival {pin} {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match SDFL* $cell] || [string match DFFL* $cell]} { return [get_property $pin arrival_max_fall] }
    get_property $pin arrival_max_rise
}

proc worst_slack {kind args} {
    set path [lindex [find_timing_paths -path_delay $kind {*}$args] 0]
    if {$path eq ""} { return "" }
    get_property $path slack
}

proc sram_inputs {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    get_pins [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */$::sram_clock_pin]
}

set srams [lmap inst [concat [sram_instances fakeram7_64x256] [sram_instances fakeram7_256x32]] { $inst getName }]
set expected [expr {[info exists sram_macros] ? $sram_macros : 18}]
if {[llength $srams] != $expected} { error "sram lead paths: found [llength $srams] SRAM macros, expected $expected" }

# Slacks are taken with the constraints' derates, and the arrivals after they are
# dropped, so that the leads are the clock report's own.
set slacks {}
foreach name $srams {
    set macro [get_cells $name]
    set inputs [sram_inputs $name]
    dict set slacks $name [list \
        [worst_slack max -to $inputs] [worst_slack min -to $inputs] \
        [worst_slack max -from $macro] [worst_slack min -from $macro]]
    if {"" in [dict get $slacks $name]} { error "sram lead paths: $name has no timed path in [dict get $slacks $name]" }
}
unset_timing_derate

set latest 0
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} continue
    set latest [expr {max($latest, [arrival $pin])}]
}

set report $flow_dir/reports/sram_lead_paths_$corner.txt
set handle [open $report w]
puts $handle [format "SRAM paths of %s at %s, clk period %.0f ps, parasitics extracted" \
    $stage $corner [get_property [get_clocks clk] period]]
puts $handle [format "latest clk flop %.1f ps" $latest]
puts $handle [format "%-28s %8s %8s %8s %8s %9s %9s %9s %9s" macro reg_min sram lead stage in_setup in_hold out_setup out_hold]

set worst {}
foreach name $srams {
    set clock_pin [get_pins $name/$sram_clock_pin]

    # lead over the earliest register that drives an input
    set registers {}
    foreach pin [get_fanin -to [sram_inputs $name] -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend registers [arrival $pin] }
    }
    if {![llength $registers]} { error "sram lead paths: no register drives $name" }
    set register_min [tcl::mathfunc::min {*}$registers]
    set sram_arrival [arrival $clock_pin]

    # The tap stage is the buffer, or the macro's clock gate, and wire from the tree net to
    # the clock pin.
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set stage [get_property $driver instance]
    set stage_pin [expr {[string match ICG* [get_property $stage ref_name]] ? "CLK" : "A"}]
    set buffer_input [get_pins [get_full_name $stage]/$stage_pin]
    set tap_stage [expr {$sram_arrival - [arrival $buffer_input]}]

    set values [dict get $slacks $name]
    puts $handle [format "%-28s %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} $name] \
                      $register_min $sram_arrival [expr {$register_min - $sram_arrival}] $tap_stage {*}$values]
    foreach kind {in_setup in_hold out_setup out_hold} slack $values {
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $name]
        }
    }
}
close $handle

# worst path of each kind over all macros, derated again
read_constraints
set_case_analysis 0 [get_ports scan_en]
dict for {kind entry} $worst {
    lassign $entry slack name
    set delay [dict get {in_setup max in_hold min out_setup max out_hold min} $kind]
    set ends [expr {[string match in_* $kind] ? [list -to [sram_inputs $name]] : [list -from [get_cells $name]]}]
    set handle [open $report a]
    puts $handle "\n$kind [format %.1f $slack] ps at [string map {\\ {}} $name]"
    close $handle
    report_checks -path_delay $delay {*}$ends -fields {fanout} -digits 1 >> $report
}
puts "sram lead paths: $report"
