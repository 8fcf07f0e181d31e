# Release 1.1 ECO, final: timing on extracted parasitics and the final netlist and parasitics
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
set ::clock_tree_built 1
open_stage e1_2_route

set reports $flow_dir/reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/6_final.spef }

# worst paths, and those through the ECO's cells
set_case_analysis 0 [get_ports scan_en]
set handle [open $reports/6_final_wns.txt w]
foreach corner {slow fast} {
    puts $handle [format "%s: setup %.2f ps, hold %.2f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $handle
report_tns >> $reports/6_final_wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/6_final_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/6_final_hold_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $reports/6_final_paths.txt
set eco_cells [get_cells $eco_prefix*]
report_checks -path_delay max -through [get_pins -of_objects $eco_cells -filter "direction == output"] \
    -group_path_count 5 -fields {slew cap fanout} > $reports/e1_3_eco_paths.txt
report_checks -path_delay min -through [get_pins -of_objects $eco_cells -filter "direction == output"] \
    -group_path_count 5 -fields {slew cap fanout} >> $reports/e1_3_eco_paths.txt

# named ECO paths: the read select at SS, the chip enables at both corners
set handle [open $reports/e1_3_named.txt w]
set select_ends [get_pins -of_objects [get_cells u_xlate.tbl_rdata*] -filter "direction == input"]
foreach {label from corner check} [list \
        "select from the replicas" [get_pins u_table*/clk] slow max \
        "select from access_lane" [get_pins u_xlate.access_lane*/CLK] slow max \
        "select from the replicas" [get_pins u_table*/clk] fast min \
        "enables from access_lane" [get_pins u_xlate.access_lane*/CLK] fast min] {
    set ends [expr {[string match enables* $label] ? [get_pins u_table*/ce_in] : $select_ends}]
    set path [lindex [find_timing_paths -from $from -to $ends -path_delay $check -corner $corner] 0]
    puts $handle [format "%-26s %-4s %-5s %8.1f ps  %s" $label $corner $check [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
set enables [lsort -dictionary -index 0 [lmap pin [get_pins u_table*/ce_in] { list [get_full_name $pin] $pin }]]
foreach corner {slow fast} check {max min} {
    foreach pin [lmap entry $enables { lindex $entry 1 }] {
        set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $corner] 0]
        puts $handle [format "%-26s %-4s %-5s %8.1f ps  %s" "chip enable [get_full_name $pin]" $corner $check [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
close $handle
unset_case_analysis [get_ports scan_en]

write_verilog -remove_cells [concat $physical_cells $fill_cells] $flow_dir/6_final.v
close_stage 6_final 1
