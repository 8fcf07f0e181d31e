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
set moved 0
foreach {port patterns} $anchored_registers {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "anchor: no port $port" }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # inward from the nearest edge
    set distances [list [expr {$x - [$core xMin]}] [expr {[$core xMax] - $x}] [expr {$y - [$core yMin]}] [expr {[$core yMax] - $y}]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    lassign [lindex {{1 0} {-1 0} {0 1} {0 -1}} $edge] dx dy
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    while {[inside_macro $x $y]} {
        set x [expr {$x + $dx * $step}]
        set y [expr {$y + $dy * $step}]
    }
    set x [expr {$x + $dx * $depth}]
    set y [expr {$y + $dy * $depth}]
    set found 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr found
            puts [format "anchor: %s at %.3f %.3f for %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $port]
            break
        }
    }
    if {!$found} { error "anchor: nothing matches $patterns" }
    incr moved $found
}
puts "anchor: $moved registers moved next to their pins"

close_stage 3_1_anchor
