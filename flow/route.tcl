# Global route, antennas, detailed route and fill
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 4_1_cts

set reports $flow_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# global route
# Without -allow_congestion the router stops on overflow, which ends the stage there.
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_1_grt_wns.txt
report_tns >> $reports/5_1_grt_wns.txt
report_worst_slack -min >> $reports/5_1_grt_wns.txt

# repair on the global routes
repair_setup_and_hold $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Detailed routing is only worth its hour when setup is nearly met on the global routes.
set_case_analysis 0 [get_ports scan_en]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set handle [open $reports/5_1_grt_wns.txt a]
puts $handle [format "after repair: setup %.2f ps, hold %.2f ps" $setup_slack $hold_slack]
close $handle
write_db $flow_dir/5_1_grt.odb
if {$setup_slack < -$route_slack_limit} {
    error [format "route: setup misses by %.1f ps on the global routes, more than %s ps" [expr {-$setup_slack}] $route_slack_limit]
}
unset_case_analysis [get_ports scan_en]

# detailed route
# The kit has no antenna rules and no diode, so antennas are only checked.
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
if {[check_antennas -report_file $reports/5_2_route_antennas.txt]} { error "route: antenna violations" }

# fill
filler_placement $fill_cells
connect_supplies
check_placement

close_stage 5_2_route 1
