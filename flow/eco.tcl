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
