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
# The placement estimate that chose the SRAM clock taps strays by up to 13 ps on a lead.
# A buffer whose extracted lead lies outside the window takes the threshold flavour that
# brings it nearest the middle and keeps it ahead at the fast corner. The flavours share
# one footprint, so no wire changes.
unset_timing_derate
set_case_analysis 0 [get_ports scan_en]
set lead_low [lindex $sram_clock_lead 0]
set lead_high [lindex $sram_clock_lead 1]
set lead_aim [expr {($lead_low + $lead_high) / 2.0}]
set db [ord::get_db]
set swaps 0
set lead_report [open $reports/6_1_sram_leads.txt w]
puts $lead_report [format "%-30s %-22s %-22s %7s %7s" macro before after lead ff_lead]
foreach inst [concat [sram_instances fakeram7_64x256] [sram_instances fakeram7_256x32]] {
    set name [$inst getName]
    set sram_pin [get_pins $name/$sram_clock_pin]
    set buffer [[lindex [lsearch -all -inline -not [[[$inst findITerm $sram_clock_pin] getNet] getITerms] [$inst findITerm $sram_clock_pin]] 0] getInst]
    set inputs [lsearch -all -inline -not -glob [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] { get_full_name $pin }] */$sram_clock_pin]
    set register_clocks {}
    foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend register_clocks $pin }
    }
    set original [[$buffer getMaster] getName]
    $buffer setDoNotTouch 0
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} $original -> stem
    set best $original
    set best_cost 1e9
    foreach flavour [concat [string range $original [string length $stem] end] $threshold_flavours] {
        $buffer swapMaster [$db findMaster $stem$flavour]
        set lead [expr {[tcl::mathfunc::min {*}[lmap pin $register_clocks { get_property $pin arrival_max_rise }]] - [get_property $sram_pin arrival_max_rise]}]
        set fast_lead [expr {[tcl::mathfunc::min {*}[lmap pin $register_clocks { get_property $pin arrival_min_rise }]] - [get_property $sram_pin arrival_min_rise]}]
        set cost [expr {max(0, $lead_low - $lead) + max(0, $lead - $lead_high) + max(0, -$fast_lead) + 0.01 * abs($lead - $lead_aim)}]
        if {$cost < $best_cost} { set best_cost $cost; set best $stem$flavour; set best_leads [list $lead $fast_lead] }
        if {$flavour eq [string range $original [string length $stem] end] && $cost < 0.2} break
    }
    $buffer swapMaster [$db findMaster $best]
    $buffer setDoNotTouch 1
    if {$best ne $original} { incr swaps }
    puts $lead_report [format "%-30s %-22s %-22s %7.1f %7.1f" [string map {\\ {}} $name] $original $best {*}$best_leads]
}
close $lead_report
puts "eco: $swaps SRAM clock buffers changed flavour"
read_constraints
unset_case_analysis [get_ports scan_en]

# ECO
# Only what still misses on the extracted wires is repaired: the fillers make way, the
# changed nets are routed again from their old guides, and the fillers come back.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: setup %.2f ps, hold %.2f ps before the ECO" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    remove_fillers
    global_route -start_incremental
    repair_setup_and_hold $eco_hold_margin
    detailed_placement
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
report_stage 6_final

write_verilog -remove_cells [concat $physical_cells $fill_cells] $flow_dir/6_final.v
close_stage 6_final 1
