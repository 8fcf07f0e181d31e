# Spare cell groups on a lattice over the standard-cell area
source [file join [file dirname [info script]] load.tcl]
open_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
                   [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# keep-outs: every macro with its halo and a margin for the group's own width
set group_half_width 1.2
set group_half_height [expr {2 * $row_height}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {double([$box xMin]) / $dbu - [lindex $macro_halo 0] - $group_half_width}] \
        [expr {double([$box yMin]) / $dbu - [lindex $macro_halo 1] - $group_half_height}] \
        [expr {double([$box xMax]) / $dbu + [lindex $macro_halo 0] + $group_half_width}] \
        [expr {double([$box yMax]) / $dbu + [lindex $macro_halo 1] + $group_half_height}]]
}

proc free_spot {x y} {
    lassign $::core_box left bottom right top
    if {$x - $::group_half_width < $left || $x + $::group_half_width > $right} { return 0 }
    if {$y - $::group_half_height < $bottom || $y + $::group_half_height > $top} { return 0 }
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# A lattice point on a macro moves to the nearest free spot within a quarter pitch, and
# is dropped when there is none: the neighbouring groups reach the cells around it.
lassign $spare_pitch pitch_x pitch_y
lassign $spare_origin origin_x origin_y
set reach [expr {min($pitch_x, $pitch_y) / 4}]
set steps [expr {int($reach / 0.25)}]
set offsets {}
for {set step_x -$steps} {$step_x <= $steps} {incr step_x} {
    for {set step_y -$steps} {$step_y <= $steps} {incr step_y} {
        set dx [expr {0.25 * $step_x}]
        set dy [expr {0.25 * $step_y}]
        if {hypot($dx, $dy) <= $reach} { lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy] }
    }
}
set offsets [lsort -real -index 0 $offsets]

set spots {}
for {set j 0} {$origin_y + $j * $pitch_y < [lindex $core_box 3]} {incr j} {
    for {set i 0} {$origin_x + $i * $pitch_x < [lindex $core_box 2]} {incr i} {
        set x [expr {$origin_x + $i * $pitch_x}]
        set y [expr {$origin_y + $j * $pitch_y}]
        foreach offset $offsets {
            lassign $offset distance dx dy
            if {[free_spot [expr {$x + $dx}] [expr {$y + $dy}]]} {
                lappend spots [list $i $j [expr {$x + $dx}] [expr {$y + $dy}]]
                break
            }
        }
    }
}

# groups
# Every logic input is tied low. The flop is left free of dont_touch, since the tree
# builder must connect its clock, and the stitcher chains it like any other flop.
set scan_enable [$block findNet scan_en]
set clock [$block findNet clk]
if {$scan_enable eq "NULL" || $clock eq "NULL"} { error "spares: no scan_en or clk net" }
set roles {}
foreach {master count} $spare_mix {
    set role [dict get {TIEHI tie_hi TIELO tie_lo INV inv BUF buf NAND2 nand2 NOR2 nor2 AO21 ao21 OA21 oa21 SDFH flop} \
                  [lindex [regexp -inline {^(TIEHI|TIELO|INV|BUF|NAND2|NOR2|AO21|OA21|SDFH)} $master] 1]]
    for {set index 0} {$index < $count} {incr index} {
        lappend roles [list [expr {$role in {tie_hi tie_lo flop} ? $role : "${role}_$index"}] $master]
    }
}

set created 0
foreach spot $spots {
    lassign $spot i j x y
    set prefix [format "%sx%dy%02d_" $spare_prefix $i $j]
    set tie_net [odb::dbNet_create $block "${prefix}tie_lo_net"]
    set cursor [expr {$x - $group_half_width}]
    set row 0
    foreach entry $roles {
        lassign $entry role master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set inst [odb::dbInst_create $block $master "$prefix$role"]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getIoType] eq "INPUT"} {
                switch $pin {
                    CLK { $iterm connect $clock }
                    SE { $iterm connect $scan_enable }
                    SI { }
                    default { $iterm connect $tie_net }
                }
            } elseif {$role eq "tie_lo"} {
                $iterm connect $tie_net
            }
        }
        if {$role eq "flop"} {
            set q_net [odb::dbNet_create $block "${prefix}flop_q"]
            [$inst findITerm QN] connect $q_net
            [$inst findITerm SI] connect $q_net
        } else {
            $inst setDoNotTouch 1
        }

        # two rows, left to right; the stitcher's legalization puts them on sites
        set width [expr {double([$master getWidth]) / $dbu}]
        if {$cursor + $width > $x + $group_half_width} {
            set cursor [expr {$x - $group_half_width}]
            incr row
        }
        $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($y - $row_height + $row * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
        incr created
    }
    $tie_net setDoNotTouch 1
}
connect_supplies
puts "spares: [llength $spots] groups, $created cells"

set handle [open $flow_dir/reports/3_1_spares.txt w]
foreach spot $spots {
    lassign $spot i j x y
    puts $handle [format "x%d y%02d %8.3f %8.3f" $i $j $x $y]
}
close $handle

close_stage 3_1_spares 1
