# Timing on extracted parasitics, an ECO for what is left, and the final views
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 5_2_route

set reports $flow_dir/reports
set rc_rules $platform_dir/rcx_patterns.rules

proc extract {name} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::flow_dir/$name.spef
    foreach corner {slow fast} { read_spef -corner $corner $::flow_dir/$name.spef }
}

proc report_stage {name} {
    set reports $::flow_dir/reports
    set_case_analysis 0 [get_ports scan_en]
    report_worst_slack -max > $reports/${name}_wns.txt
    report_tns >> $reports/${name}_wns.txt
    report_worst_slack -min >> $reports/${name}_wns.txt
    set handle [open $reports/${name}_wns.txt a]
    foreach corner {slow fast} {
        puts $handle [format "%s: setup %.2f ps, hold %.2f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    close $handle
    report_checks -path_delay max -group_path_count 20 -format end > $reports/${name}_ends.txt
    report_checks -path_delay min -group_path_count 20 -format end > $reports/${name}_hold_ends.txt
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/${name}_paths.txt
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $reports/${name}_paths.txt
    unset_case_analysis [get_ports scan_en]
}

extract 5_2_route
report_stage 5_3_routed

# SRAM clock buffers on extracted leads
# The placement estimate that chose the SRAM clock buffers strays by up to 18 ps on a long
# tap wire (run K2). A buffer whose extracted lead lies outside the window takes the size
# and threshold flavour that bring it nearest the middle and keep it ahead at the fast
# corner. A flavour keeps the footprint; a new size is legalized and routed below.
unset_timing_derate
set_case_analysis 0 [get_ports scan_en]
set lead_low [lindex $sram_clock_lead 0]
set lead_high [lindex $sram_clock_lead 1]
set lead_aim [expr {($lead_low + $lead_high) / 2.0}]
set db [ord::get_db]

proc sram_clock_state {inst} {
    set name [$inst getName]
    set sram_pin [get_pins $name/$::sram_clock_pin]
    set clock_iterm [$inst findITerm $::sram_clock_pin]
    set buffer [[lindex [lsearch -all -inline -not [[$clock_iterm getNet] getITerms] $clock_iterm] 0] getInst]
    set inputs [lsearch -all -inline -not -glob [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] { get_full_name $pin }] */$::sram_clock_pin]
    set registers {}
    foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend registers $pin }
    }
    set lead [expr {[tcl::mathfunc::min {*}[lmap pin $registers { get_property $pin arrival_max_rise }]] - [get_property $sram_pin arrival_max_rise]}]
    set fast_lead [expr {[tcl::mathfunc::min {*}[lmap pin $registers { get_property $pin arrival_min_rise }]] - [get_property $sram_pin arrival_min_rise]}]
    list $buffer $lead $fast_lead
}

proc lead_cost {lead fast_lead} {
    expr {max(0, $::lead_low - $lead) + max(0, $lead - $::lead_high) + max(0, -$fast_lead) + 0.01 * abs($lead - $::lead_aim)}
}

set srams [concat [sram_instances fakeram7_64x256] [sram_instances fakeram7_256x32]]
set swaps 0
set resized {}
set lead_changes {}
foreach inst $srams {
    lassign [sram_clock_state $inst] buffer lead fast_lead
    set original [[$buffer getMaster] getName]
    set best $original
    set best_cost [lead_cost $lead $fast_lead]
    set best_leads [list $lead $fast_lead]
    if {$best_cost >= 0.2} {
        $buffer setDoNotTouch 0
        set masters [expr {[string match ICG* $original] ? $sram_clock_gates : $sram_eco_buffers}]
        foreach master_name $masters {
            $buffer swapMaster [$db findMaster $master_name]
            lassign [sram_clock_state $inst] - lead fast_lead
            set cost [lead_cost $lead $fast_lead]
            if {$cost < $best_cost} { set best_cost $cost; set best $master_name; set best_leads [list $lead $fast_lead] }
        }
        $buffer swapMaster [$db findMaster $best]
        $buffer setDoNotTouch 1
    }
    if {$best ne $original} {
        incr swaps
        regsub {_ASAP7_75t_[A-Z]+$} $original {} original_size
        regsub {_ASAP7_75t_[A-Z]+$} $best {} best_size
        if {$original_size ne $best_size} { lappend resized $buffer }
    }
    dict set lead_changes [$inst getName] [list $original $best {*}$best_leads]
}
puts "eco: $swaps SRAM clock buffers changed, [llength $resized] of them in size"
read_constraints
unset_case_analysis [get_ports scan_en]

# ECO
# Only what still misses on the extracted wires is repaired, and the SRAM clock buffers
# that changed size are legalized: the fillers make way, the nets of every cell that was
# changed or moved are routed again from their old guides, and the fillers come back.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: setup %.2f ps, hold %.2f ps before the ECO" $setup_slack $hold_slack]

# Input ports whose net reaches logic other than one buffer, which repair can leave
# behind when it takes the port buffer out.
proc unbuffered_inputs {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::eco_unbuffered_skip} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set sinks [$net getITerms]
        if {[llength $sinks] == 1 && [regexp {^(BUF|HB)} [[[[lindex $sinks 0] getInst] getMaster] getName]]} continue
        lappend found $bterm
    }
    return $found
}

# A derivative may ask for the design rules and the port buffers to be mended here too.
set electrical [expr {[info exists eco_electrical] && $eco_electrical}]
if {$setup_slack < 0 || $hold_slack < 0 || [llength $resized] || $electrical} {
    remove_fillers
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
    global_route -start_incremental
    if {$electrical} {
        # The buffer goes right inside the pin, so that it drives the wire that the port
        # drove before.
        set core [$block getCoreArea]
        set dbu [$block getDbUnitsPerMicron]
        foreach bterm [unbuffered_inputs] {
            set pin [$bterm getBBox]
            set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
            set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
            set buffer [insert_buffer -buffer_cell $eco_port_buffer -net [$bterm getNet] -buffer_name [$bterm getName]_eco \
                            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
            puts "eco: buffer [$buffer getName] on input [$bterm getName]"
        }
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {$setup_slack < 0 || $hold_slack < 0 || $electrical} { repair_setup_and_hold $eco_hold_margin }
    if {$electrical && [info exists eco_outside_latency]} {
        # The neighbours' clocks reach their pins at eco_outside_latency, later than our
        # mean arrival, so each input has that much less time than the constraints give.
        # For one setup repair the inputs' delays grow by the gap, and the constraints
        # are then read again.
        set gap [expr {$eco_outside_latency - [mean_clock_arrival clk slow]}]
        set written $flow_dir/6_1_outside.sdc
        write_sdc $written
        set handle [open $written]
        set moved 0
        foreach line [split [read $handle] "\n"] {
            if {![regexp {^set_input_delay ([-0-9.]+) (.*get_clocks \{clk\}.* -max .*)$} $line -> delay rest]} continue
            eval set_input_delay [expr {$delay + $gap}] $rest
            incr moved
        }
        close $handle
        puts [format "eco: %d input delays %.1f ps later, for the neighbours' clocks" $moved $gap]
        unset_dont_use $slvt_cells
        repair_timing -setup -setup_margin $setup_margin
        set_dont_use $slvt_cells
        read_constraints
        unset_case_analysis [get_ports scan_en]
    }
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] && $inst ni $resized} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/6_1_eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    connect_supplies
    check_placement
    extract 6_final
    puts [format "eco: setup %.2f ps, hold %.2f ps after the ECO" [worst_slack -max] [worst_slack -min]]
} else {
    write_spef $flow_dir/6_final.spef
}

# SRAM clock leads as routed
unset_timing_derate
set_case_analysis 0 [get_ports scan_en]
set lead_report [open $reports/6_1_sram_leads.txt w]
puts $lead_report [format "%-30s %-22s %-22s %7s %7s %7s %7s" macro before after eco_lead eco_ff lead ff_lead]
foreach inst $srams {
    lassign [sram_clock_state $inst] buffer lead fast_lead
    puts $lead_report [format "%-30s %-22s %-22s %7.1f %7.1f %7.1f %7.1f" [string map {\\ {}} [$inst getName]] {*}[dict get $lead_changes [$inst getName]] $lead $fast_lead]
}
close $lead_report
read_constraints
unset_case_analysis [get_ports scan_en]
report_stage 6_final

write_verilog -remove_cells [concat $physical_cells $fill_cells] $flow_dir/6_final.v
close_stage 6_final 1
