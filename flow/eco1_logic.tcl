# Release 1.1 ECO, logic: the table_lane field, the access-stage lane registers, the
# per-replica chip enables and the replica read select, added to the routed 1.0 database
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)/6_final.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set added {}
set changed_nets {}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc note_changed {net} {
    if {[$net getName] ni $::changed_nets} { lappend ::changed_nets [$net getName] }
}

# new cells and nets
proc new_cell {name master x y} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell_master $name]
    set site 54
    set row 270
    $inst setLocation [expr {round($x * 1000 / $site) * $site}] [expr {round($y * 1000 / $row) * $row}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        note_changed [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    note_changed $net
}

# A gate with its inputs as {pin net ...}, driving a new net of the gate's name. The cell
# takes a suffix, since a netlist reader refuses a cell and a net of one name.
proc gate {name master inputs x y} {
    set inst [new_cell $::eco_prefix${name}_cell $master $x $y]
    foreach {pin net} $inputs { connect $inst $pin $net }
    set out [odb::dbNet_create $::block $::eco_prefix$name]
    connect $inst Y $out
    return $out
}

# Register outputs through their repeaters
# A register's value is taken from the net of its repeater tree that lies nearest to the
# new load and carries the wanted polarity, so no long branch is hung on a far net. An
# inverter is added where the tree has no net of that polarity.
proc tree_nets {net inverted} {
    set found [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} continue
        set out [pin_net $inst Y]
        set flip [string match INV* $master]
        lappend found {*}[tree_nets $out [expr {$inverted ^ $flip}]]
    }
    return $found
}

proc register_net {register polarity x y} {
    set inst [find_inst $register]
    set want [expr {$polarity eq "inverted"}]
    set best ""
    set best_distance 1e9
    set any ""
    foreach entry [tree_nets [pin_net $inst QN] 1] {
        lassign $entry net inverted
        set any $net
        if {$inverted != $want} continue
        lassign [location [[net_driver $net] getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best ne ""} { return $best }
    regsub -all {[^A-Za-z0-9]+} $register _ label
    return [gate ${label}_${polarity} INVx1_ASAP7_75t_R [list A [pin_net $inst QN]] $x $y]
}

# anchors
lassign $eco_lane_anchors control_name access_name
set control_reg [find_inst $control_name]
set access_reg [find_inst $access_name]
lassign [location $control_reg] control_x control_y
lassign [location $access_reg] access_x access_y
set tables {}
foreach inst [sram_instances $eco_table_master] {
    if {![regexp {u_table\\?\[([0-9]+)\\?\]} [$inst getName] - lane]} { error "eco: [$inst getName] has no lane number" }
    dict set tables $lane $inst
}
if {[lsort -integer [dict keys $tables]] ne [lsearch -all [lrepeat $eco_lanes x] x]} { error "eco: table macros [dict keys $tables]" }
set tables [lmap lane [lsort -integer [dict keys $tables]] { dict get $tables $lane }]

# CONTROL write and read decode
proc control_net {name polarity} { register_net $name $polarity $::control_x $::control_y }
set address_low [gate control_address_low AND5x1_ASAP7_75t_R [concat {*}[lmap bit {1 2 3 4 5} {
    list [lindex {A B C D E} [expr {$bit - 1}]] [control_net "u_regport.acc_addr\[$bit\]\$_DFFE_PP_" inverted] }]] \
    $control_x [expr {$control_y + 0.54}]]
set address_high [gate control_address_high AND4x1_ASAP7_75t_R [concat {*}[lmap bit {6 7 8 9} {
    list [lindex {A B C D} [expr {$bit - 6}]] [control_net "u_regport.acc_addr\[$bit\]\$_DFFE_PP_" inverted] }]] \
    $control_x [expr {$control_y + 0.54}]]
set table_busy [gate control_table_busy NAND2x1_ASAP7_75t_R [list \
    A [control_net {u_regs.table_state[0]$_DFFE_PP_} inverted] B [control_net {u_regs.table_state[1]$_DFFE_PP_} inverted]] \
    $control_x [expr {$control_y - 0.54}]]
set control_start [gate control_start NOR3x1_ASAP7_75t_R [list \
    A [control_net {u_regport.acc_addr[0]$_DFFE_PP_} inverted] B [control_net {u_regport.acc_valid$_DFF_P_} inverted] C $table_busy] \
    $control_x [expr {$control_y - 0.54}]]
set control_access_n [gate control_access_n NAND3x1_ASAP7_75t_R [list A $address_low B $address_high C $control_start] \
    $control_x $control_y]
set control_load [gate control_load NOR2x1_ASAP7_75t_R [list \
    A $control_access_n B [control_net {u_regport.acc_we$_DFFE_PP_} inverted]] $control_x $control_y]
set control_load_n [gate control_load_n INVx1_ASAP7_75t_R [list A $control_load] $control_x $control_y]
set control_read_n [gate control_read_n OR2x2_ASAP7_75t_R [list \
    A $control_access_n B [control_net {u_regport.acc_we$_DFFE_PP_} true]] $control_x $control_y]
set core_reset [control_net {u_rst_sync.reset$_DFF_PN1_} true]

# table_lane registers beside CONTROL, on its clock leaf
lassign $eco_lane_registers field_name access_lane_name
set field_flops {}
set field_n {}
for {set bit 0} {$bit < $eco_lane_bits} {incr bit} {
    set x [expr {$control_x + 1.5 * ($bit - 1.5)}]
    set flop [new_cell "$field_name\\\[$bit\\\]\$_DFFE_PP_" $eco_flop $x [expr {$control_y + 0.27}]]
    lappend field_flops $flop
    set q_n [odb::dbNet_create $block "${eco_prefix}table_lane_n_$bit"]
    connect $flop QN $q_n
    lappend field_n $q_n
    connect $flop CLK [pin_net $control_reg CLK]
    connect $flop SE [pin_net $control_reg SE]

    # next state: reset, CONTROL write, or hold
    set wdata_n [control_net "u_regport.acc_wdata\[[lindex $eco_control_bits $bit]\]\$_DFFE_PP_" inverted]
    set hold_n [gate table_lane_hold_n_$bit AO22x1_ASAP7_75t_R [list A1 $control_load A2 $wdata_n B1 $control_load_n B2 $q_n] $x $control_y]
    connect $flop D [gate table_lane_d_$bit NOR2x1_ASAP7_75t_R [list A $core_reset B $hold_n] $x $control_y]

    # CONTROL read data: bits 7:4 read table_lane where 1.0 read 0
    set read_reg [find_inst "u_regs.acc_rdata\[[lindex $eco_control_bits $bit]\]\$_DFFE_PP_"]
    lassign [location $read_reg] read_x read_y
    set old_d [pin_net $read_reg D]
    set term [gate control_read_lane_$bit NOR2x1_ASAP7_75t_R [list A $control_read_n B $q_n] $read_x $read_y]
    connect $read_reg D [gate control_read_d_$bit OR2x2_ASAP7_75t_R [list A $old_d B $term] $read_x $read_y]
}

# access-stage lane registers on the leaf of access_re and access_index
# They drive the chip enables of all twelve macros, so they take the clock that the SRAM
# clock taps already lead.
set access_flops {}
set lane_true {}
set lane_false {}
for {set bit 0} {$bit < $eco_lane_bits} {incr bit} {
    set x [expr {$access_x + 1.5 * ($bit - 1.5)}]
    set flop [new_cell "$access_lane_name\\\[$bit\\\]\$_DFF_P_" $eco_flop $x [expr {$access_y - 0.27}]]
    lappend access_flops $flop
    connect $flop CLK [pin_net $access_reg CLK]
    connect $flop SE [pin_net $access_reg SE]
    connect $flop D [gate access_lane_d_$bit INVx1_ASAP7_75t_R [list A [lindex $field_n $bit]] $x $access_y]
    set q_n [odb::dbNet_create $block "${eco_prefix}access_lane_n_$bit"]
    connect $flop QN $q_n
    lappend lane_false $q_n
    lappend lane_true [gate access_lane_$bit INVx1_ASAP7_75t_R [list A $q_n] $x $access_y]
}

# lane decode, one AND of four literals a lane, under the lane's select group
set select_y [expr {[[[lindex $tables 0] getBBox] yMin] / 1000.0 - $eco_select_margin}]
proc group_x {group} {
    set middle [lindex $::tables [expr {$group * $::eco_select_group + $::eco_select_group / 2}]]
    expr {[[$middle getBBox] xMin] / 1000.0}
}
set decode {}
for {set lane 0} {$lane < $eco_lanes} {incr lane} {
    set inputs {}
    foreach pin {A B C D} bit {0 1 2 3} {
        lappend inputs $pin [lindex [expr {($lane >> $bit) & 1 ? $lane_true : $lane_false}] $bit]
    }
    lappend decode [gate lane_select_$lane AND4x1_ASAP7_75t_R $inputs [group_x [expr {$lane / $eco_select_group}]] [expr {$select_y - 2.0}]]
}

# replica read select into the table read-data register
# Each group of three replicas is reduced under its own macros, and the four group
# results meet at the register, which stays where 1.0 placed it beside replica 0.
set width [llength [lsearch -all [lmap iterm [[lindex $tables 0] getITerms] { [$iterm getMTerm] getName }] {rd_out*}]]
set groups [expr {$eco_lanes / $eco_select_group}]
set reconnected 0
for {set bit 0} {$bit < $width} {incr bit} {
    set parts {}
    for {set group 0} {$group < $groups} {incr group} {
        set inputs {}
        foreach pair {{A1 A2} {B1 B2} {C1 C2}} offset {0 1 2} {
            set lane [expr {$group * $eco_select_group + $offset}]
            lappend inputs [lindex $pair 0] [lindex $decode $lane] [lindex $pair 1] [pin_net [lindex $tables $lane] "rd_out\[$bit\]"]
        }
        set x [expr {[group_x $group] + 0.6 * (($bit % 8) - 3.5)}]
        set y [expr {$select_y - 0.27 * ($bit / 8)}]
        lappend parts [gate read_group_${group}_$bit AO222x2_ASAP7_75t_R $inputs $x $y]
    }
    set read_reg [find_inst "u_xlate.tbl_rdata\[$bit\]\$_DFFE_PP_"]
    set mux [[net_driver [pin_net $read_reg D]] getInst]
    lassign [location $mux] mux_x mux_y
    set selected [gate read_select_$bit OR4x1_ASAP7_75t_R [list A [lindex $parts 0] B [lindex $parts 1] C [lindex $parts 2] D [lindex $parts 3]] $mux_x [expr {$mux_y - 0.27}]]
    set replica0 [pin_net [lindex $tables 0] "rd_out\[$bit\]"]
    set hits [lsearch -all -inline [lmap iterm [$mux getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] eq $replica0 ? [[$iterm getMTerm] getName] : [continue]} }] *]
    if {[llength $hits] != 1} { error "eco: [$mux getName] takes replica 0 bit $bit on [llength $hits] pins" }
    connect $mux [lindex $hits 0] $selected
    incr reconnected
}

# chip enables
# A read now enables the selected replica alone. Lanes 1 to 11 add the read term to the
# 1.0 enable, and lane 0 masks the read out of its 1.0 enable unless it is selected. The
# 1.0 enable paths keep their hold buffers.
set read_true [register_net $access_name true $access_x $access_y]
for {set lane 0} {$lane < $eco_lanes} {incr lane} {
    set macro [lindex $tables $lane]
    set ce_iterm [$macro findITerm ce_in]
    set old_ce [$ce_iterm getNet]
    set ce_x [expr {[[$macro getBBox] xMin] / 1000.0 - $eco_ce_offset}]
    set ce_y [expr {[[$macro getBBox] yMax] / 1000.0 + $eco_ce_offset}]
    if {$lane == 0} {
        set keep [gate chip_enable_keep_0 OR4x1_ASAP7_75t_R [list \
            A [register_net {u_xlate.lane_enable[0]$_DFF_P_} true $ce_x $ce_y] \
            B [register_net {u_xlate.access_we$_DFF_P_} true $ce_x $ce_y] \
            C [lindex $decode 0] \
            D [register_net $access_name inverted $ce_x $ce_y]] $ce_x $ce_y]
        set new_ce [gate chip_enable_0 AND2x2_ASAP7_75t_R [list A $old_ce B $keep] $ce_x $ce_y]
    } else {
        set new_ce [gate chip_enable_$lane AO21x1_ASAP7_75t_R [list A1 $read_true A2 [lindex $decode $lane] B $old_ce] $ce_x $ce_y]
    }
    connect $macro ce_in $new_ce
}

# scan: each group of new flops joins the end of the nearest clk chain
# A chain ends on the output buffer of its scan_out port. The flops go in ahead of that
# buffer, so the chain keeps its port and its polarity (four inverting flops).
proc segment_distance {px py ax ay bx by} {
    set dx [expr {$bx - $ax}]
    set dy [expr {$by - $ay}]
    set length [expr {$dx * $dx + $dy * $dy}]
    set t [expr {$length > 0 ? max(0.0, min(1.0, (($px - $ax) * $dx + ($py - $ay) * $dy) / $length)) : 0.0}]
    expr {hypot($px - $ax - $t * $dx, $py - $ay - $t * $dy)}
}

set chain_report [open $reports/e1_scan.txt w]
set used_chains {}
foreach flops [list $field_flops $access_flops] {
    lassign [location [lindex $flops 0]] px py
    set best ""
    set best_distance 1e9
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain == $scan_register_chain || $chain in $used_chains} continue
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set buffer [[net_driver $port_net] getInst]
        set tail [pin_net $buffer A]
        lassign [location $buffer] bx by
        lassign [location [[net_driver $tail] getInst]] tx ty
        set distance [segment_distance $px $py $tx $ty $bx $by]
        if {$distance < $best_distance} { set best [list $chain $buffer $tail]; set best_distance $distance }
    }
    lassign $best chain buffer tail
    lappend used_chains $chain
    set previous $tail
    foreach flop $flops {
        connect $flop SI $previous
        set previous [pin_net $flop QN]
    }
    connect $buffer A $previous
    puts $chain_report [format "chain %d: %d flops added ahead of %s, %.1f um from the chain's last wire" $chain [llength $flops] [$buffer getName] $best_distance]
}
close $chain_report

connect_supplies

# record
set handle [open $reports/e1_logic.txt w]
puts $handle "cells added: [llength $added]"
puts $handle "nets changed or added: [llength $changed_nets]"
puts $handle "read-data inputs moved to the select: $reconnected"
set counts [dict create]
foreach inst $added { dict incr counts [[$inst getMaster] getName] }
dict for {master count} $counts { puts $handle [format "  %-24s %4d" $master $count] }
close $handle
set handle [open $flow_dir/e1_nets.txt w]
puts $handle [join $changed_nets "\n"]
close $handle
set handle [open $flow_dir/e1_cells.txt w]
puts $handle [join [lmap inst $added { $inst getName }] "\n"]
close $handle

puts "eco: [llength $added] cells added, [llength $changed_nets] nets added or changed"
close_stage e1_1_logic
