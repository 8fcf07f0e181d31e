# Static drop of each rail, fed at the bumps, before sign-off
source [file join [file dirname [info script]] load.tcl]

# The platform gives M8 and M9 no resistance, which stops the analysis. Sign-off takes
# 0.4 ohm a square on both (10 ohm/um at the 40 nm minimum width), and so do we.
open_corner slow 6_final
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Instance power of the last sign-off's workload run, with the macros' estimate on top.
set powers [dict create]
set handle [open $::env(DROP_POWER)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    dict set powers $name $total
}
close $handle
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} { set power [expr {$power + [dict get $sram_power $master]}] }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
}

set reports $flow_dir/reports
set summary [open $reports/drop.txt w]
puts $summary [format "Static drop of 6_final, %.1f mW, fed at the bump points of bump_sources.py" [expr {1000 * $total}]]
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $reports/$net.vsrc -voltage_file $reports/drop_$net.csv
    set worst 0.0
    set where ""
    set handle [open $reports/drop_$net.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name pin layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} { set worst $drop; set where "$name ($x, $y)" }
    }
    close $handle
    puts $summary [format "%s: worst %.1f mV, %.2f%% of %.2f V, at %s" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}] $supply_volts $where]
}
close $summary
