# Clock report at one corner: insertion delay at every flop and SRAM clock pin
source [file join [file dirname [info script]] .. flow load.tcl]

# One corner a session, without derates, so the figures are the tree's own.
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set tag [dict get {slow SS fast FF} $corner]
open_corner $corner $stage
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
unset_timing_derate
set spef $flow_dir/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($stage.spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The arrival of the edge that the pin acts on.
proc arrival {pin} {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match SDFL* $cell] || [string match DFFL* $cell]} { return [get_property $pin arrival_max_fall] }
    get_property $pin arrival_max_rise
}

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}

# per-pin table
set table [open $flow_dir/reports/clock_$corner.tsv w]
puts $table "clock\tkind\tpin\tarrival_ps"
set summary {}
foreach clock {clk reg_clk} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} continue
        set value [arrival $pin]
        puts $table [format "%s\tflop\t%s\t%.1f" $clock [get_full_name $pin] $value]
        lappend values $value
    }
    if {$clock eq "clk"} {
        foreach name $srams {
            set value [arrival [get_pins $name/$sram_clock_pin]]
            puts $table [format "%s\tsram\t%s/%s\t%.1f" $clock [string map {\\ {}} $name] $sram_clock_pin $value]
            lappend values $value
        }
    }
    dict set summary $clock $values
}
close $table

# summary
set handle [open $flow_dir/reports/clock_$corner.txt w]
puts $handle "Clock report of $stage at $corner ($tag), parasitics $parasitics, no derates"
puts $handle ""
puts $handle [format "%-8s %6s %10s %10s %10s %8s" clock sinks min_ps mean_ps max_ps skew_ps]
dict for {clock values} $summary {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted { set total [expr {$total + $value}] }
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    puts $handle [format "%-8s %6d %10.1f %10.1f %10.1f %8.1f" $clock [llength $sorted] $low [expr {$total / [llength $sorted]}] $high [expr {$high - $low}]]
}

# SRAM clocks against the registers that drive their inputs
puts $handle ""
puts $handle [format "%-28s %6s %10s %10s %10s %8s" macro regs reg_min_ps reg_max_ps sram_ps lead_ps]
foreach name $srams {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */$sram_clock_pin]
    set values {}
    foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend values [arrival $pin] }
    }
    set sorted [lsort -real $values]
    set sram [arrival [get_pins $name/$sram_clock_pin]]
    puts $handle [format "%-28s %6d %10.1f %10.1f %10.1f %8.1f" [string map {\\ {}} $name] [llength $sorted] \
                      [lindex $sorted 0] [lindex $sorted end] $sram [expr {[lindex $sorted 0] - $sram}]]
}
close $handle
puts "clock report: $flow_dir/reports/clock_$corner.txt"
