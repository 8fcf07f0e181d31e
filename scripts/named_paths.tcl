# Worst paths of the two named timing risks at one corner, on the extracted routed design
source [file join [file dirname [info script]] .. flow load.tcl]

set corner $::env(PATHS_CORNER)
set stage $::env(PATHS_STAGE)
open_corner $corner $stage
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
read_spef $flow_dir/$stage.spef
set report $flow_dir/reports/named_paths_$corner.txt

# forwarding loop
# The merged store line goes back through the rotator into the aligner's history in the
# same cycle, so its setup is read from and to those registers only.
set loop [get_cells -hierarchical $forward_loop_registers]
if {![llength $loop]} { error "named paths: no forwarding-loop register matches $forward_loop_registers" }
set handle [open $report w]
puts $handle [format "forward_loop setup %.1f ps hold %.1f ps (%d registers)" \
    [get_property [lindex [find_timing_paths -path_delay max -from $loop -to $loop] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay min -from $loop -to $loop] 0] slack] [llength $loop]]

# SRAM outputs into flops
set srams [get_cells [lmap inst [concat [sram_instances fakeram7_64x256] [sram_instances fakeram7_256x32]] { $inst getName }]]
set expected [expr {[info exists sram_macros] ? $sram_macros : 18}]
if {[llength $srams] != $expected} { error "named paths: found [llength $srams] SRAM macros, expected $expected" }
puts $handle [format "sram_output setup %.1f ps hold %.1f ps (%d macros)" \
    [get_property [lindex [find_timing_paths -path_delay max -from $srams] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay min -from $srams] 0] slack] [llength $srams]]

# table read into the translate unit's read-data register
set tables [get_cells [lmap inst [sram_instances fakeram7_256x32] { $inst getName }]]
set read_data [get_cells -hierarchical u_xlate.tbl_rdata*]
if {![llength $read_data]} { error "named paths: no u_xlate.tbl_rdata register" }
puts $handle [format "table_read setup %.1f ps hold %.1f ps (%d registers)" \
    [get_property [lindex [find_timing_paths -path_delay max -from $tables -to $read_data] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay min -from $tables -to $read_data] 0] slack] [llength $read_data]]
close $handle

report_checks -path_delay max -from $loop -to $loop -fields {fanout} -digits 1 >> $report
report_checks -path_delay min -from $srams -fields {fanout} -digits 1 >> $report
