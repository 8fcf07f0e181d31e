# Scan chains stitched by location
source [file join [file dirname [info script]] load.tcl]
open_stage $stitch_input

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { set input CLK } else { set input A }
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    return [clock_root [$iterm getNet]]
}

# The flops in the fan-in of a data pin, up to a few gates back.
proc source_flops {net depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return [list $inst] }
    if {$depth == 0} { return {} }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        lappend found {*}[source_flops [$iterm getNet] [expr {$depth - 1}]]
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# domains
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk reg_clk}} { error "scan: [$inst getName] is clocked from '$root'" }
    dict set domain $inst $root
    lappend flops $inst
}

# A flop that samples a flop of the other clock within a few gates is taken for a
# synchronizer's first stage, or a crossing's capture register, and must not end a chain.
set first_stage [dict create]
foreach inst $flops {
    foreach source [source_flops [[$inst findITerm D] getNet] $scan_crossing_depth] {
        if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
            dict set first_stage $inst 1
        }
    }
}

# order by location
# Each domain is cut into horizontal bands, walked west to east and back, and the walk is
# cut into chains of equal length. Falling-edge flops lead their chain.
set core [$block getCoreArea]
set bands_per_chain 4
proc snake_order {members chains} {
    global core bands_per_chain
    set bands [expr {$chains * $bands_per_chain}]
    set band_height [expr {double([$core dy]) / $bands}]
    set keyed {}
    foreach inst $members {
        lassign [centre $inst] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $item 2 }
}

proc split_chains {members chains} {
    set count [llength $members]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        lappend result [lrange $members $first $last]
    }
    return $result
}

proc arrange {chain} {
    global first_stage
    set falling {}
    set rising {}
    foreach inst $chain {
        if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
    }
    set chain [concat $falling $rising]
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stage [lindex $chain $index]]} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer first stages" }
    if {$index != $end} {
        set last [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $last]]
    }
    return $chain
}

set core_flops [lmap inst $flops { expr {[dict get $domain $inst] eq "clk" ? $inst : [continue]} }]
set register_flops [lmap inst $flops { expr {[dict get $domain $inst] eq "reg_clk" ? $inst : [continue]} }]
set core_chains [split_chains [snake_order $core_flops [expr {$scan_chains - 1}]] [expr {$scan_chains - 1}]]
set chains {}
set index 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_register_chain} {
        lappend chains [arrange [snake_order $register_flops 1]]
    } else {
        lappend chains [arrange [lindex $core_chains $index]]
        incr index
    }
}

# stitch
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} { error "scan: chain $chain is empty" }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The tie-off of the scan output gives way to a buffer from the chain's last flop.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set old_driver [driver_of $out_net]
    if {$old_driver ne ""} {
        set old_inst [$old_driver getInst]
        $old_driver disconnect
        foreach iterm [$old_inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isInputSignal] == 0} continue
            set tie [driver_of $net]
            $iterm disconnect
            if {$tie ne "" && [llength [$net getITerms]] == 1} {
                set tie_inst [$tie getInst]
                odb::dbInst_destroy $tie_inst
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $old_inst
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre [lindex $members end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain [dict get $domain [lindex $members 0]] [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
puts "scan: [llength $flops] flops in $scan_chains chains, [llength $register_flops] on reg_clk, [dict size $first_stage] synchronizer first stages"

# The scan output buffers need legal places, and a legal placement lets the checks
# of the floorplan and the taps judge this stage.
detailed_placement
check_placement
connect_supplies
write_verilog -remove_cells $physical_cells $flow_dir/3_2_scan_stitch.v
close_stage 3_2_scan_stitch 1
