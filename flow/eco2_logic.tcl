# Release 2.1 ECO, logic: CONTROL.enable reset to 0 and ERRORS bit 4, built from the
# spare cells of the routed 2.0 database
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)/6_final.odb
read_constraints

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set changed_nets {}
set used {}

proc find_one {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] { $inst getName }] $pattern]
    if {[llength $found] != 1} { error "eco2: $pattern matches [llength $found] instances" }
    return [$::block findInst [lindex $found 0]]
}

proc find_all {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {![llength $found]} { error "eco2: no instance matches $pattern" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco2: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco2: net [$net getName] has no driving cell"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc note_changed {net} {
    if {[$net getName] ni $::changed_nets} { lappend ::changed_nets [$net getName] }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: [[$inst getMaster] getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_changed $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    note_changed $net
}

# Nets of a register's or a port's repeater tree, each with its polarity
proc tree_nets {net inverted} {
    set found [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} continue
        set flip [string match INV* $master]
        lappend found {*}[tree_nets [pin_net $inst Y] [expr {$inverted ^ $flip}]]
    }
    return $found
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    error "eco2: net [$net getName] has no driver"
}

# Highest routing level of a net's wires
proc top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set top 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $top} { set top $level }
    }
    return $top
}

# The net of the wanted polarity whose driver lies nearest to the new load, among
# those routed on the ECO's layers alone, since a net that is tapped is routed again
proc nearest_net {entries inverted place} {
    set best ""
    set best_distance 1e9
    foreach entry $entries {
        lassign $entry net polarity
        if {$polarity != $inverted || [top_level $net] > $::eco2_top_level} continue
        set span [distance [driver_place $net] $place]
        if {$span < $best_distance} { set best $net; set best_distance $span }
    }
    if {$best eq ""} { error "eco2: no net of polarity $inverted on the ECO's layers in the tree of [[lindex $entries 0 0] getName]" }
    return $best
}

proc register_net {inst polarity place} {
    nearest_net [tree_nets [pin_net $inst QN] 1] [expr {$polarity eq "inverted"}] $place
}

# Spares
# A spare is taken from the group nearest to where its function is needed. Its inputs
# leave the group's tie-low net only where they get a signal, so an unused input of an
# AO21 still reads 0.
set spares {}
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} { lappend spares $inst }
}
if {![llength $spares]} { error "eco2: the database has no spare cells" }

proc take_spare {role place {take 1}} {
    set best ""
    set best_distance 1e9
    foreach inst $::spares {
        if {$inst in $::used} continue
        if {![regexp "^${::spare_prefix}x\\d+y\\d+_${role}(_\\d+)?\$" [$inst getName]]} continue
        set span [distance [location $inst] $place]
        if {$span < $best_distance} { set best $inst; set best_distance $span }
    }
    if {$best eq ""} { error "eco2: no unused spare $role" }
    if {!$take} { return $best }
    lappend ::used $best
    $best setDoNotTouch 0
    return $best
}

set spare_report {}
proc use_gate {role label inputs place} {
    set inst [take_spare $role $place]
    foreach {pin net} $inputs { connect $inst $pin $net }
    set out [odb::dbNet_create $::block $::eco2_prefix$label]
    connect $inst Y $out
    $inst setDoNotTouch 1
    lappend ::spare_report [list [$inst getName] [[$inst getMaster] getName] $label \
        [join [lmap {pin net} $inputs { format "%s=%s" $pin [$net getName] }] " "] [format "%.1f" [distance [location $inst] $place]]]
    return $out
}

# core reset, active low, from its nearest branch on the ECO's layers
# A branch of the active-high polarity gets a spare inverter, shared by every new load
# near it.
set reset_register [find_one $eco2_reset_register]
set reset_tree [tree_nets [pin_net $reset_register QN] 1]
set reset_inverted [dict create]
proc reset_low {place} {
    set best ""
    set best_distance 1e9
    foreach entry $::reset_tree {
        lassign $entry net inverted
        if {[top_level $net] > $::eco2_top_level} continue
        set span [distance [driver_place $net] $place]
        if {$span < $best_distance} { set best $entry; set best_distance $span }
    }
    if {$best eq ""} { error "eco2: no branch of the core reset on the ECO's layers" }
    lassign $best net inverted
    if {$inverted} { return $net }
    set name [$net getName]
    if {![dict exists $::reset_inverted $name]} {
        dict set ::reset_inverted $name [use_gate inv reset_n_[string trim $name _] [list A $net] $place]
    }
    return [dict get $::reset_inverted $name]
}

# ERRORS bit 4: the spare flop nearest to the other ERRORS bits
set error_registers [find_all $eco2_error_registers]
set error_place [location [find_one $eco2_error_neighbour]]
set bit [take_spare flop $error_place]
set bit_place [location $bit]
set bit_qn [pin_net $bit QN]

# write strobe: the one net, reset apart, that the or-and next-state gates of the
# ERRORS bits all read
set reset_names [lmap entry $reset_tree { [lindex $entry 0] getName }]
set common ""
foreach register $error_registers {
    set gate [[net_driver [pin_net $register D]] getInst]
    if {![string match OA* [[$gate getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {$name ni $reset_names && $name ni $inputs} { lappend inputs $name }
    }
    set common [expr {$common eq "" ? $inputs : [lmap name $common { expr {$name in $inputs ? $name : [continue]} }]}]
}
if {[llength $common] != 1} { error "eco2: ERRORS write strobe not found ($common)" }
set no_strobe [$block findNet [lindex $common 0]]
set data_qn [pin_net [find_one $eco2_write_data] QN]
set clear [use_gate nor2 errors_clear_4 [list A $no_strobe B $data_qn] $bit_place]
set kept [use_gate inv errors_kept_4 [list A $clear] $bit_place]
set bit_true [use_gate inv errors_bit_4 [list A $bit_qn] $bit_place]
set held [use_gate ao21 errors_held_4 [list A1 $bit_true A2 $kept] $bit_place]

# read data bit 4
# The ERRORS read select is the pair of nets that share an OR group with ERRORS bit 3
# in the bit 3 read-data gate. Bit 4's load value is anded into the data input of its
# hold gate, whose other inputs are the register's own output and the load enable.
set read [find_one $eco2_read_register]
set read_place [location $read]
set neighbour_qn [pin_net [find_one $eco2_error_neighbour] QN]
set select {}
foreach iterm [$neighbour_qn getITerms] {
    set gate [$iterm getInst]
    set master [[$gate getMaster] getName]
    if {![string match OA* $master]} continue
    regexp {^([A-Z])} [[$iterm getMTerm] getName] -> group
    foreach other [$gate getITerms] {
        set pin [[$other getMTerm] getName]
        if {$other eq $iterm || ![$other isInputSignal] || ![string match ${group}* $pin]} continue
        lappend select [$other getNet]
    }
}
if {[llength $select] != 2} { error "eco2: ERRORS read select not found ([llength $select] nets)" }
set hold_gate [[net_driver [pin_net $read D]] getInst]
if {![string match OAI21* [[$hold_gate getMaster] getName]]} { error "eco2: read data bit 4 is not held by an OAI21" }
set read_qn [pin_net $read QN]
if {[pin_net $hold_gate A1] ne $read_qn && [pin_net $hold_gate A2] ne $read_qn} { error "eco2: the OAI21 does not hold read data bit 4" }
set load_value [pin_net $hold_gate B]
set selected [use_gate nor2 errors_read_4 [list A [lindex $select 0] B [lindex $select 1]] $read_place]
set unselected [use_gate inv errors_read_4_n [list A $selected] $read_place]
set read_d [use_gate oa21 read_data_4_n [list A1 $unselected A2 $bit_qn B $load_value] $read_place]
connect $hold_gate B $read_d

# CONTROL.enable
# The old next state still forces 1 at reset. An AO21 ands it with the active-low
# reset, and its B input stays on the tie-low net.
set control [find_one $eco2_control_register]
set control_place [location $control]
set control_next [pin_net $control D]
set control_d [use_gate ao21 control_enable_next [list A1 $control_next A2 [reset_low $control_place]] $control_place]
connect $control D $control_d

# event
# cmd_valid and cmd_ready meet by the sequencer, where the port's ready is formed, and
# the waiting command is sent down to the register block, where it meets the enable.
# The enable's own long net climbs to M7, so it is not tapped.
set ready_register [find_one $eco2_ready_register]
set ready_place [location $ready_register]
set ready_port [[$block findBTerm cmd_ready] getNet]
set ready_net [pin_net [[net_driver $ready_port] getInst] A]
set valid_net [nearest_net [tree_nets [[$block findBTerm cmd_valid] getNet] 0] 0 $ready_place]
foreach net [list $ready_net $valid_net] {
    if {[top_level $net] > $eco2_top_level} { error "eco2: [$net getName] is routed above the ECO's layers" }
}
set not_ready [use_gate inv offered_not_ready [list A $ready_net] $ready_place]
set waiting [use_gate nand2 offered_waiting_n [list A $valid_net B $not_ready] $ready_place]
set waiting_place [driver_place $waiting]

set event_gate_place [location [take_spare nor2 $bit_place 0]]
set enable_net [register_net $control true $event_gate_place]

# repeaters: pairs of inverters, and a buffer where the count is odd
set span [distance $waiting_place $event_gate_place]
set count [expr {int(ceil($span / $eco2_repeater_reach))}]
set roles [lrepeat [expr {$count - $count % 2}] inv]
if {$count % 2} { lappend roles buf }
lassign $waiting_place x0 y0
lassign $event_gate_place x1 y1
set index 0
foreach role $roles {
    incr index
    set share [expr {double($index) / ($count + 1)}]
    set spot [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    set waiting [use_gate $role offered_waiting_$index [list A $waiting] $spot]
}
set event [use_gate nor2 offered_event [list A $waiting B $enable_net] $event_gate_place]

set bit_d [use_gate oa21 offered_disabled_next [list A1 $event A2 $held B [reset_low $bit_place]] $bit_place]
connect $bit D $bit_d

# The changed nets lose their wires, which now end on pins of other nets.
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# tie nets keep dont_touch
foreach inst $used {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match "${spare_prefix}*" [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# record
set handle [open $reports/e2_logic.txt w]
puts $handle "spares used: [llength $used]"
puts $handle "nets changed or added: [llength $changed_nets]"
puts $handle [format "ERRORS bit 4: %s, %.1f um from %s" [$bit getName] [distance $bit_place $error_place] [[find_one $eco2_error_neighbour] getName]]
puts $handle [format "waiting net: %.1f um, %d repeaters" $span [llength $roles]]
foreach entry $spare_report { puts $handle [format "  %-22s %-22s %-26s %6s um  %s" {*}[lrange $entry 0 2] [lindex $entry 4] [lindex $entry 3]] }
close $handle
set handle [open $flow_dir/e2_nets.txt w]
puts $handle [join $changed_nets "\n"]
close $handle
set handle [open $flow_dir/e2_spares.txt w]
puts $handle [format "%s offered_disabled %s" [$bit getName] [$bit_qn getName]]
foreach entry $spare_report { puts $handle [format "%s %s %s%s" [lindex $entry 0] [lindex $entry 2] $eco2_prefix [lindex $entry 2]] }
close $handle

puts "eco2: [llength $used] spares used, [llength $changed_nets] nets added or changed"
close_stage e2_1_logic 1
