# Checks that stop the flow: constraints, macros and supplies
source [file join [file dirname [info script]] load.tcl]
set failures 0
proc fail {what} {
    puts "check: FAIL $what"
    incr ::failures
}

# constraints that match nothing
# Each query of the constraints is wrapped while they are read, so that an empty match is counted.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [unchecked_QUERY {*}$args]
        if {![llength $found]} { fail "QUERY $args matches nothing" }
        return $found
    }]
}
read_libraries
read_db $flow_dir/$::env(CHECK_STAGE).odb
set ::scan_enable_free 0
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
foreach query $queries {
    rename $query {}
    rename unchecked_$query $query
}

# unconstrained endpoints
# In shift the clock gates' test pins are high, which OpenSTA takes as a stopped clock,
# so that mode is only held to its matches.
if {$::env(CHECK_MODE) eq "func"} {
    estimate_parasitics -placement
    report_worst_slack -max
    with_output_to_variable setup_report { check_setup }
    if {[string trim $setup_report] ne ""} { fail "constraints leave paths out:\n$setup_report" }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed ([$inst getPlacementStatus])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr unconnected }
    }
}
if {$unconnected} { fail "$unconnected supply pins are not on a supply net" }

if {$failures} { error "check: $failures failures" }
puts "check: pass"
