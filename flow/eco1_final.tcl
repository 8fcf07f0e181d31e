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
unset_case_analysis [get_ports scan_en]

write_verilog -remove_cells [concat $physical_cells $fill_cells] $flow_dir/6_final.v
close_stage 6_final 1
