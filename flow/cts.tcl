# Clock tree, SRAM clocks, root latency and repair with the tree built
source [file join [file dirname [info script]] load.tcl]
open_stage 3_3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked far ahead of their
# registers, so their clock pins are taken off here and hung on the register tree below.
#
# A gated macro's clock gate is its tap stage, so the gate's clock input comes off instead.
set srams [concat [sram_instances fakeram7_64x256] [sram_instances fakeram7_256x32]]
set sram_gates [dict create]
foreach inst $srams {
    set iterm [$inst findITerm $sram_clock_pin]
    if {[[$iterm getNet] getName] eq "clk"} {
        $iterm disconnect
        continue
    }
    set gate ""
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} { set gate [$candidate getInst] }
    }
    if {$gate eq "" || [[[$gate findITerm CLK] getNet] getName] ne "clk"} { error "cts: [$inst getName] is not clocked by clk or by a gate on clk" }
    if {[llength [[$iterm getNet] getITerms]] != 2} { error "cts: the clock gate of [$inst getName] drives other pins" }
    [$gate findITerm CLK] disconnect
    dict set sram_gates $inst $gate
}
puts "cts: [dict size $sram_gates] SRAM clock gates taken off the tree"

proc location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock gate copies
# A gate that drives a wide group of registers sits high in the tree, so its enable must
# arrive about 150 ps ahead of the registers' clock (st_ready into the store-port gate
# missed by 190 ps). Each such gate is copied for every group of nearby registers, so
# that each copy stands by its group and drives it without a buffer, near the leaves.
proc split_by_location {iterms size} {
    if {[llength $iterms] <= $size} { return [list $iterms] }
    set xs [lmap iterm $iterms { lindex [location $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [location $iterm] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap iterm $iterms { list [lindex [location $iterm] $axis] $iterm }]
    set sorted [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_location [lrange $sorted $half end] $size]
}

set gate_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not [$gated_net getITerms] [$inst findITerm GCLK]]
    if {[llength $sinks] <= $clock_gate_group} continue
    set groups [split_by_location $sinks $clock_gate_group]
    $inst swapMaster [$db findMaster $clock_gate_master]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$db findMaster $clock_gate_master] "[$inst getName]_copy$index"]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
            lassign [location $iterm] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
    set x 0
    set y 0
    foreach iterm [lindex $groups 0] {
        lassign [location $iterm] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    $inst setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
}
puts "cts: $gate_copies clock gate copies"
detailed_placement

# tree
file mkdir $flow_dir/reports
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $flow_dir/reports/4_1_cts_tree.txt

# The SRAM clocks and the root latency are set on the tree's own delays, at the slow and
# the fast corner without derates, which is how the insertion limit is measured.
set ::clock_tree_built 1
read_constraints
unset_timing_derate
estimate_parasitics -placement

proc late_arrival {pin} { get_property $pin arrival_max_rise }
proc early_arrival {pin} { get_property $pin arrival_min_rise }

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [late_arrival $pin]}] }
    expr {$total / max(1, [llength $pins])}
}

proc sink_spread {what} {
    set values [lsort -real [lmap pin [all_registers -clock clk -clock_pins] { late_arrival $pin }]]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    puts [format "cts: %s, clk sinks at the slow corner %.1f to %.1f ps, mean %.1f ps" $what \
              [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]]
    lindex $values end
}
sink_spread "tree as built"

# A long wire hung on a tree net delays the sinks below it, which shows at the inputs of
# the tree's own cells.
set tree_inputs {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} continue
    set input [$inst findITerm [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    lappend tree_inputs [sta::db_to_sta_pin $input]
}
proc tree_arrivals {} { lmap pin $::tree_inputs { late_arrival $pin } }
proc pushed {before} {
    set most 0.0
    foreach old $before new [tree_arrivals] { set most [expr {max($most, $new - $old)}] }
    return $most
}

# The tree nets above a clock pin, leaf first, up to the clk port.
proc tree_ancestors {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        lappend found $net
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $found
}

# A net behind a clock gate would gate the macro with an unrelated enable.
proc gated {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# SRAM clocks on the register tree
# Each macro gets a clock buffer of its own, hung on an ungated tree net near its clock
# pin, that gives the lead wanted over the earliest of the registers that drive the
# macro's inputs. The lead buys hold on the macro inputs (55 ps).
set lead_low [lindex $sram_clock_lead 0]
set lead_high [lindex $sram_clock_lead 1]
set lead_aim [expr {($lead_low + $lead_high) / 2.0}]

# Ungated tree nets, from the clock port down through the tree's buffers. In run R2 only
# the branches above the input registers were tried, and the east operand macros, whose
# registers sit in the middle, took a trunk net 100 um away and a slow stage whose
# extracted lead missed the estimate by 13 ps. A net near the pin keeps the stage short.
set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend tree_nets $output
            lappend next $output
        }
    }
    set frontier $next
}
puts "cts: [llength $tree_nets] ungated tree nets"

proc sram_registers {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */$::sram_clock_pin]
    set found {}
    foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend found $pin }
    }
    if {![llength $found]} { error "cts: no register drives $name" }
    return $found
}

proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [late_arrival [sta::db_to_sta_pin $iterm]] }
    }
    return 0
}

# Each candidate net in reach, beside the macro or at the net's nearest pin, and each
# buffer is timed at both corners. Wire and cells scale apart between the corners, so a
# lead that suits the slow corner alone can turn into a late clock at the fast one.
proc stage_input {stage} {
    expr {[string match ICG* [[$stage getMaster] getName]] ? "CLK" : "A"}
}

proc choose_sram_buffer {inst buffer} {
    global block db dbu tree_nets sram_clock_pin sram_clock_buffers sram_clock_reach sram_clock_candidates
    global sram_clock_fast_lead sram_clock_wire_cost sram_clock_stage_error lead_low lead_high lead_aim
    set name [$inst getName]
    set register_clocks [sram_registers $name]
    set sram_pin [get_pins $name/$sram_clock_pin]
    set input_pin [stage_input $buffer]
    set masters [expr {$input_pin eq "CLK" ? $::sram_clock_gates : $sram_clock_buffers}]
    set input [$buffer findITerm $input_pin]
    set buffer_input [get_pins [$buffer getName]/$input_pin]
    if {[$input getNet] ne "NULL"} { $input disconnect; estimate_parasitics -placement }
    set target [expr {[tcl::mathfunc::min {*}[lmap pin $register_clocks { late_arrival $pin }]] - $lead_aim}]

    set clock_iterm [$inst findITerm $sram_clock_pin]
    lassign [location $clock_iterm] pin_x pin_y
    set macro_box [$inst getBBox]
    set step [expr {int(3.0 * $dbu)}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set beside [list [expr {[$macro_box xMin] - $step}] $pin_y]
    } else {
        set beside [list [expr {[$macro_box xMax] + $step}] $pin_y]
    }

    # nearest nets whose driver arrives early enough for one buffer stage
    foreach reach [list $sram_clock_reach [expr {2 * $sram_clock_reach}]] {
        set nearby {}
        foreach net $tree_nets {
            set arrival [driver_arrival $net]
            if {$arrival > $target - 10 || $arrival < $target - 90} continue
            set nearest 1e12
            foreach iterm [$net getITerms] {
                lassign [location $iterm] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $nearest} { set nearest $distance; set spot [list $x $y] }
            }
            if {$nearest <= $reach * $dbu} { lappend nearby [list $nearest $net $spot] }
        }
        if {[llength $nearby]} break
    }
    set nearby [lrange [lsort -real -index 0 $nearby] 0 [expr {$sram_clock_candidates - 1}]]
    if {![llength $nearby]} { error "cts: no tree net in reach of $name" }

    set tree_before [tree_arrivals]
    set best {}
    set best_cost 1e9
    foreach entry $nearby {
        lassign $entry nearest net spot
        foreach place [list $spot $beside] {
            $buffer setLocation {*}$place
            foreach master_name $masters {
                $buffer swapMaster [$db findMaster $master_name]
                $input connect $net
                estimate_parasitics -placement
                set arrival [late_arrival $sram_pin]
                set margin [expr {$sram_clock_stage_error * ($arrival - [late_arrival $buffer_input])}]
                set register_low [tcl::mathfunc::min {*}[lmap pin $register_clocks { late_arrival $pin }]]
                set register_fast [tcl::mathfunc::min {*}[lmap pin $register_clocks { early_arrival $pin }]]
                set lead [expr {$register_low - $arrival}]
                set fast_lead [expr {$register_fast - [early_arrival $sram_pin]}]
                set pushed [pushed $tree_before]
                lassign $place place_x place_y
                lassign $spot spot_x spot_y
                set wire [expr {double(abs($place_x - $spot_x) + abs($place_y - $spot_y) + abs($place_x - $pin_x) + abs($place_y - $pin_y)) / $dbu}]
                set miss [expr {max(0, $lead_low + $margin - $lead) + max(0, $lead - $lead_high + $margin) + max(0, $sram_clock_fast_lead - $fast_lead)}]
                set cost [expr {4 * $miss + 2 * max(0, $pushed - 2) + 0.05 * abs($lead - $lead_aim) + $sram_clock_wire_cost * $wire}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $net $master_name $place]
                }
                $input disconnect
            }
        }
    }
    lassign $best net master_name place
    $buffer setLocation {*}$place
    $buffer swapMaster [$db findMaster $master_name]
    $input connect $net
    estimate_parasitics -placement
    return $best_cost
}

proc sram_lead {inst} {
    set name [$inst getName]
    set register_clocks [sram_registers $name]
    set sram_pin [get_pins $name/$::sram_clock_pin]
    list [expr {[tcl::mathfunc::min {*}[lmap pin $register_clocks { late_arrival $pin }]] - [late_arrival $sram_pin]}] \
         [expr {[tcl::mathfunc::min {*}[lmap pin $register_clocks { early_arrival $pin }]] - [early_arrival $sram_pin]}]
}

set sram_buffers [dict create]
foreach inst $srams {
    if {[dict exists $sram_gates $inst]} {
        set gate [dict get $sram_gates $inst]
        dict set sram_buffers $inst $gate
        choose_sram_buffer $inst $gate
        continue
    }
    set safe_name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $sram_clock_buffers 0]] "sram_clock_buffer_$safe_name"]
    set sram_net [odb::dbNet_create $block "sram_clock_$safe_name"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    [$inst findITerm $sram_clock_pin] connect $sram_net
    $buffer setPlacementStatus PLACED
    dict set sram_buffers $inst $buffer
    choose_sram_buffer $inst $buffer
}

# Buffers hung later load the tree and move the leads of the earlier ones, so each macro
# that left the window is chosen once more with all the others in place.
set second 0
foreach inst $srams {
    lassign [sram_lead $inst] lead fast_lead
    if {$lead >= $lead_low + 2 && $lead <= $lead_high - 2 && $fast_lead >= $sram_clock_fast_lead} continue
    choose_sram_buffer $inst [dict get $sram_buffers $inst]
    incr second
}
puts "cts: $second SRAM clock buffers chosen again"

set sram_report [open $flow_dir/reports/4_1_cts_sram_clocks.txt w]
puts $sram_report [format "%-30s %8s %8s %6s %6s  %s" macro reg_min sram lead ff_lead from]
foreach inst $srams {
    set name [$inst getName]
    set buffer [dict get $sram_buffers $inst]
    set_dont_touch [get_cells [$buffer getName]]
    lassign [sram_lead $inst] lead fast_lead
    set arrival [late_arrival [get_pins $name/$sram_clock_pin]]
    puts $sram_report [format "%-30s %8.1f %8.1f %6.1f %6.1f  %s %s" [string map {\\ {}} $name] [expr {$arrival + $lead}] $arrival \
                           $lead $fast_lead [[[$buffer findITerm [stage_input $buffer]] getNet] getName] [[$buffer getMaster] getName]]
    if {$lead < $lead_low || $lead > $lead_high || $fast_lead < 0} {
        puts [format "cts: warning: %s leads its registers by %.1f ps (%.1f ps fast), outside %s ps" $name $lead $fast_lead $sram_clock_lead]
    }
}
close $sram_report
estimate_parasitics -placement

# gated groups
# The SRAM buffers load the trunk nets, and the groups behind the clock gate copies come
# out late, by 25 ps in run R1. A gate whose group arrives over 8 ps after the ungated
# registers is moved to the tree net one level up, where that brings it nearer.
proc gate_lateness {inst mean} {
    set pins {}
    set output [$inst findITerm GCLK]
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} { lappend pins [sta::db_to_sta_pin $iterm] }
    }
    expr {[mean_arrival $pins] - $mean}
}

set ungated {}
foreach pin [all_registers -clock clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![gated $net]} { lappend ungated $pin }
}
set ungated_mean [mean_arrival $ungated]
set gates_moved 0
set macro_gates [dict values $sram_gates]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
    set late [gate_lateness $inst $ungated_mean]
    if {$late < $gate_balance_threshold} continue
    set clock_input [$inst findITerm CLK]
    set ancestors [tree_ancestors $clock_input]
    if {[llength $ancestors] < 2} continue
    set leaf [lindex $ancestors 0]
    $clock_input disconnect
    $clock_input connect [lindex $ancestors 1]
    estimate_parasitics -placement
    set moved [gate_lateness $inst $ungated_mean]
    if {abs($moved) < abs($late)} {
        incr gates_moved
    } else {
        $clock_input disconnect
        $clock_input connect $leaf
    }
}
estimate_parasitics -placement
puts [format "cts: %d clock gates moved up a level, ungated registers at %.1f ps" $gates_moved [mean_arrival $ungated]]
sink_spread "gated groups balanced"

# root latency
# The L1 and the load-store unit balance their trees to 350 ps at their pins, so delay cells
# at the root bring our port registers to about the same arrival. A tree that lands earlier
# passes sign-off's mean-arrival check but loses setup on the L1 return data.
set port_registers {}
foreach prefix $port_prefixes {
    foreach port [get_ports -quiet ${prefix}*] {
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set found [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $found {
            if {[get_full_name $cell] eq ""} continue
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock_pin]} { dict set port_registers [get_full_name $clock_pin] $clock_pin }
        }
    }
}
set port_clock_pins [dict values $port_registers]
set port_mean [mean_arrival $port_clock_pins]
puts [format "cts: %d port registers at %.1f ps before the root delay" [llength $port_clock_pins] $port_mean]

# Each cell stands beside the one that the clock port drives, at the channel edge.
proc root_spot {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    set load [lindex [$net getITerms] 0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [location $load] { expr {double($value) / $dbu} }
}

# The cells are kept from repair once the chain is complete, since a dont_touch cell
# cannot give up its input to the next one.
set root_delays 0
set delay_cells {}
set step $clock_delay_step
set latest [sink_spread "SRAM clocks hung"]
while {$port_mean + $step <= $port_clock_target && $latest + $step <= $clock_insertion_aim} {
    set root_net [[[$block findBTerm clk] getNet] getName]
    set delay_cell [insert_buffer -buffer_cell [lindex $clock_delay_cells end] -net $root_net -location [root_spot] \
                        -buffer_name clock_root_delay -net_name clock_root]
    lappend delay_cells $delay_cell
    incr root_delays
    estimate_parasitics -placement
    set shifted [mean_arrival $port_clock_pins]
    set step [expr {$shifted - $port_mean}]
    set port_mean $shifted
    set latest [sink_spread "root delay cell $root_delays"]
}

# The last gap is closed by one more cell, of the size that comes nearest the target, or
# by none if that is nearer.
set root_net [[[$block findBTerm clk] getNet] getName]
set delay_cell [insert_buffer -buffer_cell [lindex $clock_delay_cells end] -net $root_net -location [root_spot] \
                    -buffer_name clock_root_delay -net_name clock_root]
set delay_inst [$block findInst [get_full_name $delay_cell]]
set best_master ""
set best_error [expr {abs($port_mean - $port_clock_target)}]
foreach master_name $clock_delay_cells {
    $delay_inst swapMaster [$db findMaster $master_name]
    estimate_parasitics -placement
    set shifted [mean_arrival $port_clock_pins]
    set latest [sink_spread "last root delay cell $master_name"]
    puts [format "cts: last root delay cell %s puts the port registers at %.1f ps" $master_name $shifted]
    if {abs($shifted - $port_clock_target) < $best_error && $latest <= $clock_insertion_aim} {
        set best_error [expr {abs($shifted - $port_clock_target)}]
        set best_master $master_name
    }
}
if {$best_master ne ""} {
    $delay_inst swapMaster [$db findMaster $best_master]
    lappend delay_cells $delay_cell
    incr root_delays
} else {
    set delay_output [[$delay_inst findITerm Y] getNet]
    set delay_input [[$delay_inst findITerm A] getNet]
    foreach iterm [$delay_output getITerms] {
        if {[$iterm getInst] eq $delay_inst} continue
        $iterm disconnect
        $iterm connect $delay_input
    }
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $delay_output
}
foreach delay_cell $delay_cells { set_dont_touch $delay_cell }
estimate_parasitics -placement
set port_mean [mean_arrival $port_clock_pins]
puts [format "cts: %d root delay cells, port registers at %.1f ps" $root_delays $port_mean]

detailed_placement
estimate_parasitics -placement
sink_spread "root delay placed"
read_constraints
estimate_parasitics -placement
report_clock_latency > $flow_dir/reports/4_1_cts_latency.txt
report_clock_skew >> $flow_dir/reports/4_1_cts_latency.txt

# repair at both corners
repair_setup_and_hold $hold_margin

detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
unset_timing_derate
sink_spread "after repair"
read_constraints
estimate_parasitics -placement

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
set reports $flow_dir/reports
report_worst_slack -max > $reports/4_1_cts_wns.txt
report_tns >> $reports/4_1_cts_wns.txt
report_worst_slack -min >> $reports/4_1_cts_wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_1_cts_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/4_1_cts_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/4_1_cts_paths.txt
report_clock_latency >> $reports/4_1_cts_latency.txt

write_verilog -remove_cells $physical_cells $flow_dir/4_1_cts.v
close_stage 4_1_cts 1
