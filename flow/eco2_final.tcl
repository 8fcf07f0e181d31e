# Release 2.1 ECO, final: the spliced layout, timing on extracted parasitics, and the
# final netlist and parasitics
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]
set ::clock_tree_built 1
read_libraries
read_layout_views
read_def $flow_dir/e2_2_route.def
read_constraints
write_db $flow_dir/e2_2_route.odb

set reports $flow_dir/reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/6_final.spef }

# worst paths, and those through the used spares
set_case_analysis 0 [get_ports scan_en]
set handle [open $reports/6_final_wns.txt w]
foreach corner {slow fast} {
    puts $handle [format "%s: setup %.2f ps, hold %.2f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $handle
report_tns >> $reports/6_final_wns.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $reports/6_final_paths.txt

set handle [open $flow_dir/e2_spares.txt]
set spares [lmap line [lsearch -all -inline -not [split [read $handle] "\n"] {}] { lindex $line 0 }]
close $handle
set outputs [get_pins -of_objects [get_cells $spares] -filter "direction == output"]
set handle [open $reports/e2_3_eco_paths.txt w]
foreach corner {slow fast} check {max min} {
    foreach pin $outputs {
        set path [lindex [find_timing_paths -through $pin -path_delay $check -corner $corner] 0]
        if {$path eq ""} { continue }
        puts $handle [format "%-4s %-3s %8.1f ps  %-40s %s -> %s" $corner $check [get_property $path slack] [get_full_name $pin] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $handle
report_checks -path_delay max -through $outputs -group_path_count 5 -fields {slew cap fanout} > $reports/e2_3_eco_path_detail.txt
report_checks -path_delay min -through $outputs -group_path_count 5 -fields {slew cap fanout} >> $reports/e2_3_eco_path_detail.txt
report_check_types -max_slew -max_capacitance -violators > $reports/e2_3_electrical.txt
unset_case_analysis [get_ports scan_en]

write_verilog -remove_cells [concat $physical_cells $fill_cells] $flow_dir/6_final.v
close_stage 6_final 1
