# Repair and detailed placement
source [file join [file dirname [info script]] load.tcl]
open_stage 3_2_scan_stitch

# Every switching port gets its own buffer, next to its pin.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SLVT only where setup repair needs it
# Freeing the SLVT cells frees their barred sizes too, so the bar list is set again.
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells

detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
set reports $flow_dir/reports
file mkdir $reports
report_worst_slack -max > $reports/3_3_place_wns.txt
report_tns >> $reports/3_3_place_wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_3_place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/3_3_place_paths.txt
set loop [get_cells -hierarchical $forward_loop_registers]
if {[llength $loop]} {
    report_checks -path_delay max -from $loop -to $loop -fields {fanout} > $reports/3_3_place_forward_loop.txt
}

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match $slvt_cells [$master getName]]} { incr slvt }
}
set handle [open $reports/3_3_place_cells.txt w]
puts $handle [format "cells %d slvt %d share %.1f%%" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
close $handle

write_verilog -remove_cells $physical_cells $flow_dir/3_3_place.v
close_stage 3_3_place 1
