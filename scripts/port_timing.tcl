# Port paths against the neighbours' clocks, one corner a session
source [file join [file dirname [info script]] .. flow load.tcl]

# The sign-off constraints count port delays from our own mean arrival. Here the same
# delays are moved onto a virtual clock with the neighbours' insertion as source latency,
# in a session that only reports, one corner at a time.
set corner $::env(PORT_CORNER)
set stage $::env(PORT_STAGE)
set tag [dict get {slow SS fast FF} $corner]
set report_dir [expr {[info exists ::env(PORT_REPORT_DIR)] ? $::env(PORT_REPORT_DIR) : "$flow_dir/reports"}]
file mkdir $report_dir

proc mean_clk_arrival {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines 0] ne "clock\tkind\tpin\tarrival_ps"} { error "port timing: unexpected header in $path" }
    set total 0.0
    set count 0
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
            error "port timing: cannot read line '$line' of $path"
        }
        if {[lindex $fields 0] ne "clk"} continue
        set total [expr {$total + [lindex $fields 3]}]
        incr count
    }
    if {!$count} { error "port timing: no clk pins in $path" }
    list [expr {$total / $count}] $count
}

# outside clock arrival
# The neighbours balance their trees to 350 ps at SS. Their trees use our cells, so at FF
# the arrival is scaled by the ratio of our own mean clk arrival at FF to that at SS.
set balanced_latency 350.0
if {[info exists ::env(PORT_OUTSIDE_PS)]} {
    set outside_latency $::env(PORT_OUTSIDE_PS)
    if {![string is double -strict $outside_latency]} { error "port timing: PORT_OUTSIDE_PS is not a number" }
    set derivation "forced by PORT_OUTSIDE_PS"
} elseif {$corner eq "slow"} {
    set outside_latency $balanced_latency
    set derivation "the neighbours' balanced insertion at SS"
} else {
    lassign [mean_clk_arrival $flow_dir/reports/clock_slow.tsv] slow_mean slow_pins
    lassign [mean_clk_arrival $flow_dir/reports/clock_fast.tsv] fast_mean fast_pins
    set outside_latency [expr {$balanced_latency * $fast_mean / $slow_mean}]
    set derivation [format "%.0f ps x %.1f / %.1f ps, our mean clk arrival at FF over SS, %d and %d pins" \
                        $balanced_latency $fast_mean $slow_mean $fast_pins $slow_pins]
}

open_corner $corner $stage
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
read_spef $flow_dir/$stage.spef

# port delays and uncertainty onto the outside clock
set written $report_dir/ports_$corner.sdc
write_sdc $written
set moved {}
set handle [open $written]
set uncertainties 0
foreach line [split [read $handle] "\n"] {
    # The clock's own uncertainty is written with its bare name, not through get_clocks.
    if {[regexp {^(set_clock_uncertainty .*) clk$} $line -> head]} {
        lappend moved "$head \[get_clocks {clk_outside}\]"
        incr uncertainties
        continue
    }
    if {![regexp {^set_(input_delay|output_delay|clock_uncertainty) } $line]} continue
    if {![string match {*get_clocks {clk}*} $line]} continue
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    regsub {get_clocks \{clk\}} $line {get_clocks {clk_outside}} line
    lappend moved $line
}
close $handle
if {![llength $moved]} { error "port timing: no port delay on clk in $written" }
if {!$uncertainties} { error "port timing: no uncertainty of clk in $written" }
create_clock -name clk_outside -period [get_property [get_clocks clk] period]
set_clock_latency -source $outside_latency [get_clocks clk_outside]
foreach line $moved { eval $line }

# worst slack by interface
# The moved delays sit beside the sign-off ones on clk, so every path group is searched
# and the least slack of all returned paths is kept, not the first path.
proc worst_path {side ports delay} {
    set direction [expr {$side eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $ports -path_delay $delay -group_path_count 100 -endpoint_path_count 2]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set pin [get_property $path [expr {$side eq "in" ? "endpoint" : "startpoint"}]]
            set clocks "[get_full_name [get_property $path startpoint_clock]]>[get_full_name [get_property $path endpoint_clock]]"
            set worst [list $slack $clocks [get_full_name $pin]]
        }
    }
    return $worst
}

set report [open $report_dir/ports_$corner.txt w]
puts $report [format "Port paths of %s at %s (%s) against clk_outside at %.1f ps of source latency (%s), %d port delays" \
                  $stage $corner $tag $outside_latency $derivation [expr {[llength $moved] - $uncertainties}]]
puts $report [format "%-8s %-5s %9s %-16s %9s %-16s  %s" ports side setup_ps setup_clocks hold_ps hold_clocks "setup pin, hold pin"]
set worst(max) {1e9 - - -}
set worst(min) {1e9 - - -}
foreach prefix $port_prefixes {
    foreach side {in out} {
        set ports {}
        foreach port [get_ports -quiet ${prefix}*] {
            if {[get_property $port direction] eq [expr {$side eq "in" ? "input" : "output"}]} { lappend ports $port }
        }
        if {![llength $ports]} continue
        foreach delay {max min} {
            set found($delay) [worst_path $side $ports $delay]
            if {![llength $found($delay)]} { error "port timing: no $delay path on ${prefix}* $side" }
            lassign $found($delay) slack clocks
            if {$slack < [lindex $worst($delay) 0]} { set worst($delay) [list $slack "${prefix}*" $side $clocks] }
        }
        puts $report [format "%-8s %-5s %9.1f %-16s %9.1f %-16s  %s, %s" ${prefix}* $side \
                          [lindex $found(max) 0] [lindex $found(max) 1] [lindex $found(min) 0] [lindex $found(min) 1] \
                          [lindex $found(max) 2] [lindex $found(min) 2]]
    }
}
puts $report [format "worst setup %.1f ps (%s %s, %s), worst hold %.1f ps (%s %s, %s)" {*}$worst(max) {*}$worst(min)]
close $report
puts "port timing: $report_dir/ports_$corner.txt"
