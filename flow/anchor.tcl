# Registers that a ready input or a reset pin reaches, moved next to their pin
source [file join [file dirname [info script]] load.tcl]
open_stage 3_1_spares

# Each register goes to the point nearest its pin that lies outside every macro and its
# halo, anchor_depth inside the core. The detailed placement of the next stage makes
# it legal there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list \
        [expr {[$box xMin] - [lindex $macro_halo 0] * $dbu}] [expr {[$box yMin] - [lindex $macro_halo 1] * $dbu}] \
        [expr {[$box xMax] + [lindex $macro_halo 0] * $dbu}] [expr {[$box yMax] + [lindex $macro_halo 1] * $dbu}]]
}

proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

set step [expr {round($site_width * $dbu)}]
set depth [expr {round($anchor_depth * $dbu)}]
# the point for a pin, moved inward from the nearest edge past any macro
proc anchor_point {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list [expr {$x - [$core xMin]}] [expr {[$core xMax] - $x}] [expr {$y - [$core yMin]}] [expr {[$core yMax] - $y}]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    lassign [lindex {{1 0} {-1 0} {0 1} {0 -1}} $edge] dx dy
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    while {[inside_macro $x $y]} {
        set x [expr {$x + $dx * $::step}]
        set y [expr {$y + $dy * $::step}]
    }
    return [list [expr {$x + $dx * $::depth}] [expr {$y + $dy * $::depth}]]
}

# Instance names are matched without their escapes.
set instances {}
foreach inst [$block getInsts] { lappend instances [string map {\\ {}} [$inst getName]] $inst }

proc anchor {port patterns} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "anchor: no port $port" }
    lassign [anchor_point $bterm] x y
    set found 0
    foreach {name inst} $::instances {
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr found
            break
        }
    }
    if {!$found} { error "anchor: nothing matches $patterns" }
    puts [format "anchor: %d registers at %.3f %.3f for %s" $found [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $port]
    return $found
}

set moved 0
foreach {port patterns} $anchored_registers {
    incr moved [anchor $port $patterns]
}

# Bit i of a bus anchors the register bit i of the same width.
foreach {bus register} $anchored_buses {
    set width 0
    while {[[ord::get_db_block] findBTerm "$bus\[$width\]"] ne "NULL"} { incr width }
    if {!$width} { error "anchor: no bus $bus" }
    for {set bit 0} {$bit < $width} {incr bit} {
        incr moved [anchor "$bus\[$bit\]" [list "$register\\\[$bit\\\]*"]]
    }
}
puts "anchor: $moved registers moved next to their pins"

# The spare groups are legalized first, among the other cells held where global
# placement left them, and locked there, so that legalizing the crowd of registers
# near the east pins moves other cells instead (run H7 pushed group x5y2 7.1 um off
# its point).
set others {}
set spares {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend others $inst
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
foreach inst $spares { $inst setPlacementStatus LOCKED }
foreach inst $others { $inst setPlacementStatus PLACED }
puts "anchor: [llength $spares] spare cells legalized and locked"

close_stage 3_1_anchor
