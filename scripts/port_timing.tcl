# Port paths against the neighbours' clocks, which reach their pins at 350 ps
source [file join [file dirname [info script]] .. flow load.tcl]

# The sign-off constraints count port delays from our own mean arrival. Here the same
# delays are moved onto a virtual clock with the neighbours' insertion as source latency,
# in a session that only reports, one corner at a time.
set corner $::env(PORT_CORNER)
set stage $::env(PORT_STAGE)
set outside_latency 350
set tag [dict get {slow SS fast FF} $corner]
open_corner $corner $stage
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
read_spef $flow_dir/$stage.spef

# port delays and uncertainty onto the outside clock
set written $flow_dir/reports/ports_$corner.sdc
write_sdc $written
set moved {}
set handle [open $written]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_(input_delay|output_delay|clock_uncertainty) } $line]} continue
    if {![string match {*get_clocks {clk}*} $line]} continue
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    regsub {get_clocks \{clk\}} $line {get_clocks {clk_outside}} line
    lappend moved $line
}
close $handle
if {![llength $moved]} { error "port timing: no port delay on clk in $written" }
create_clock -name clk_outside -period [get_property [get_clocks clk] period]
set_clock_latency -source $outside_latency [get_clocks clk_outside]
foreach line $moved { eval $line }

# worst slack by interface
set report [open $flow_dir/reports/ports_$corner.txt w]
puts $report "Port paths of $stage at $corner ($tag) against clk_outside, $outside_latency ps of source latency, [llength $moved] port delays"
puts $report [format "%-8s %-6s %10s %10s  %s" ports side setup_ps hold_ps worst]
set worst_setup 1e9
set worst_hold 1e9
foreach prefix $port_prefixes {
    foreach side {in out} {
        set ports {}
        foreach port [get_ports -quiet ${prefix}*] {
            if {[get_property $port direction] eq [expr {$side eq "in" ? "input" : "output"}]} { lappend ports $port }
        }
        if {![llength $ports]} continue
        set slacks {}
        set names {}
        foreach delay {max min} {
            if {$side eq "in"} {
                set path [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
            } else {
                set path [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
            }
            if {![llength $path]} { error "port timing: no $delay path on ${prefix}* $side" }
            lappend slacks [get_property [lindex $path 0] slack]
            lappend names [get_full_name [get_property [lindex $path 0] [expr {$side eq "in" ? "endpoint" : "startpoint"}]]]
        }
        lassign $slacks setup hold
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        puts $report [format "%-8s %-6s %10.1f %10.1f  %s" ${prefix}* $side $setup $hold [lindex $names 0]]
    }
}
puts $report [format "worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
close $report
puts "port timing: $flow_dir/reports/ports_$corner.txt"
