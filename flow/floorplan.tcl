# Outline, rows and macro placement
source [file join [file dirname [info script]] load.tcl]

read_libraries
read_layout_views
read_verilog $::env(FLOW_NETLIST)
link_design apiary_mce
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization of the outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# outline
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
          $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# buffer macros
# Two columns flush with the west and east core edges. Rows from north: operand 1,
# operand 2, store buffer, with the operand 2 row centred on the outline, where the
# clock enters. The west column is mirrored so that both pin edges face the channel.
set buffer_macros [sram_instances fakeram7_64x256]
set table_macros [sram_instances fakeram7_256x32]
if {[llength $buffer_macros] != 6} { error "expected 6 fakeram7_64x256 instances, found [llength $buffer_macros]" }
set buffer_master [[lindex $buffer_macros 0] getMaster]
set table_master [[lindex $table_macros 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]

# Macro corners sit on a 2.16 um grid, a whole number of rows and of M4 tracks, so that
# the macros' M4 pins line up with the routing tracks.
set macro_grid 2.16
proc snap_down {value} { expr {floor($value / $::macro_grid + 1e-6) * $::macro_grid} }
proc snap_up {value} { expr {ceil($value / $::macro_grid - 1e-6) * $::macro_grid} }

set table_gap [expr {2 * [lindex $macro_halo 1]}]
set op2_bottom [snap_down [expr {($core_bottom + $core_top - $buffer_height) / 2}]]
set st_bottom [snap_down [expr {$op2_bottom - $buffer_height}]]

# The table row sits two halos under the store row, so no rows are left between them
# that the straps could not reach. Its corner only keeps to the M4 track pitch.
set table_bottom [expr {floor(($st_bottom - $table_gap - $table_height) / 0.048) * 0.048}]
set lowest [snap_up [expr {$core_bottom + [lindex $macro_halo 1] + 4 * $row_height}]]
if {$table_bottom < $lowest} {
    set lift [snap_up [expr {$lowest - $table_bottom}]]
    set op2_bottom [expr {$op2_bottom + $lift}]
    set st_bottom [expr {$st_bottom + $lift}]
    set table_bottom [expr {$table_bottom + $lift}]
}
set op1_bottom [snap_up [expr {$op2_bottom + $buffer_height}]]
set row_bottom [dict create op1 $op1_bottom op2 $op2_bottom st $st_bottom]

foreach inst $buffer_macros {
    if {![regexp {(op1|op2|st)_buf([01])} [$inst getName] -> row pair_half]} {
        error "cannot tell the row of [$inst getName]"
    }
    set y [dict get $row_bottom $row]
    if {$pair_half == 0} {
        place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $buffer_width}] $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# table macros
proc table_index {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {table\[(\d+)\]} $name -> index]} { return $index }
    if {[regexp {\[(\d+)\]} $name -> index]} { return $index }
    error "cannot tell the lane of $name"
}
set lanes [llength $table_macros]

if {$table_arrangement eq "row"} {
    # One row under the store row, evenly spread, each with a pin channel on its west side.
    set table_pitch [expr {$core_width / $lanes}]
    set table_y $table_bottom
    set channel_width [expr {$table_pitch - $table_width}]
    foreach inst $table_macros {
        set lane [table_index [$inst getName]]
        set x [expr {$core_left + ($lane + 1) * $table_pitch - $table_width}]
        set x [expr {round($x / $site_width) * $site_width}]
        if {$lane == $lanes - 1} { set x [expr {$core_right - $table_width}] }
        place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation R0 -exact
        $inst setPlacementStatus FIRM

        # The narrow channel in front of the pins is kept free in global placement, so that the
        # lane's address and data wires reach the pins. Repair buffers may still go there.
        set channel_left [expr {$x - $channel_width + [lindex $macro_halo 0]}]
        set channel_right [expr {$x - [lindex $macro_halo 0]}]
        if {$channel_left < $core_left} { set channel_left $core_left }
        create_blockage -region [list $channel_left $table_y $channel_right [expr {$table_y + $table_height}]] -soft
    }
    puts [format "floorplan: table pitch %.2f um, pin channel %.2f um" $table_pitch $channel_width]
} elseif {$table_arrangement eq "pairs"} {
    # Facing pairs: the even lane mirrored with its pins to the east, the odd lane with its
    # pins to the west, and each pair back to back with the next.
    if {$lanes % 2} { error "floorplan: an odd number of table macros ($lanes)" }
    set pairs [expr {$lanes / 2}]
    set pair_width [expr {round($table_pair_pitch / $site_width) * $site_width}]
    if {$pairs * $pair_width > $core_width + 1e-6} { error "floorplan: $pairs table pairs of $pair_width um exceed the core" }
    set channel_width 0.0
    foreach inst $table_macros {
        set lane [table_index [$inst getName]]
        set pair_left [expr {$core_left + ($lane / 2) * $pair_width}]
        if {$lane % 2 == 0} {
            set x $pair_left
            set orientation MY
        } else {
            set x [expr {floor(($pair_left + $pair_width - $table_width - $table_back_gap) / $site_width + 1e-6) * $site_width}]
            set orientation R0
            set channel_width [expr {$x - $pair_left - $table_width}]

            # The shared pin channel is kept free in global placement like a single one.
            set channel_left [expr {$pair_left + $table_width + [lindex $macro_halo 0]}]
            set channel_right [expr {$x - [lindex $macro_halo 0]}]
            create_blockage -region [list $channel_left $table_bottom $channel_right [expr {$table_bottom + $table_height}]] -soft
        }
        place_macro -macro_name [$inst getName] -location [list $x $table_bottom] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
    puts [format "floorplan: table pairs %d at %.3f um, pin channel %.3f um, %.3f um between halos" \
              $pairs $pair_width $channel_width [expr {$channel_width - 2 * [lindex $macro_halo 0]}]]
} else {
    error "floorplan: unknown table arrangement '$table_arrangement'"
}

close_stage 2_1_floorplan 1
