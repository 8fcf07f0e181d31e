# Timing read-back of the hand-off views at one corner, model or flat side
source [file join [file dirname [info script]] .. flow load.tcl]

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_OUT)
set ::clock_tree_built 1

# Both sides see the same input slew on every input, clocks included, and the same load.
set input_slew 20
set output_load 10

# Setup at the inputs and clock to output are read from plain path reports, which
# scripts/check_views.py turns into figures:
#   setup           = capture edge - slack - input arrival - setup uncertainty
#   clock to output = data arrival at the port, from the clock edge at the clk port
# Both sides must count what the model holds. Its setup arcs were written under the
# constraints' set_timing_derate lines (late data, early capture clock), and its delay
# arcs without them, so that a top derates them as it does its own cells. The flat side
# therefore reads setup with the derates and clock to output after unset_timing_derate.
# The model holds no clock uncertainty, so the flat setup figure has it taken back out.
# The model side sets neither derates nor uncertainty.
set interfaces {
    setup {cmd_data rt_data tlb_rsp_ppn reg_wdata}
    output {sts_data fr_addr st_data tlb_req_vpn reg_rdata}
}

# port declarations of the routed netlist
proc port_declarations {netlist} {
    set handle [open $netlist]
    set found {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(wire|assign)\s} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
            lappend found [list $direction $range $name]
        }
    }
    close $handle
    return $found
}

# lowest, middle and highest bit of a bus
proc chosen_bits {bus} {
    set names [lsort -dictionary [lmap port [get_ports $bus\[*\]] { get_full_name $port }]]
    if {![llength $names]} { error "no port of $bus" }
    return [lsort -unique -dictionary [list [lindex $names 0] [lindex $names [expr {[llength $names] / 2}]] [lindex $names end]]]
}

proc section {file title args} {
    set handle [open $file a]
    puts $handle "## $title"
    close $handle
    report_checks {*}$args -path_delay max -format full -digits 3 >> $file
}

if {$side eq "model"} {
    # The abstract and the model must load, and name exactly the netlist's ports.
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $::env(CHECK_LEF)
    read_liberty $::env(CHECK_LIB)
    set declarations [port_declarations $::env(CHECK_NETLIST)]
    set wrapper [file rootname $report].v
    set handle [open $wrapper w]
    puts $handle "module apiary_mce_top ([join [lmap item $declarations { lindex $item 2 }] {, }]);"
    foreach item $declarations { puts $handle "  [join $item { }];" }
    puts $handle "  apiary_mce u_block ([join [lmap item $declarations { format {.%s(%s)} [lindex $item 2] [lindex $item 2] }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design apiary_mce_top
    set master [[ord::get_db] findMaster apiary_mce]
    if {$master eq "NULL"} { error "the LEF abstract holds no apiary_mce" }
    set block_pins [llength [get_pins u_block/*]]
    set lef_pins [llength [lsearch -all -not -regexp [lmap term [$master getMTerms] { $term getName }] {^(VDD|VSS)$}]]
    set top_ports [llength [get_ports *]]
    if {$block_pins != $top_ports || $lef_pins != $top_ports} {
        error "ports: $top_ports in the netlist, $block_pins in the model, $lef_pins in the abstract"
    }
    puts "model and abstract loaded, $top_ports ports"

    # The top's clocks are propagated. An ideal clock would take the model's internal
    # tree delay off every arc, as if the block's registers were clocked ideally.
    create_clock -name clk -period [expr {[info exists ::env(CHECK_PERIOD)] ? $::env(CHECK_PERIOD) : 1000}] [get_ports clk]
    create_clock -name reg_clk -period 4000 [get_ports reg_clk]
    set_propagated_clock [all_clocks]
    foreach bus [dict get $interfaces setup] {
        set_input_delay 0 -clock [expr {$bus eq "reg_wdata" ? "reg_clk" : "clk"}] [get_ports [chosen_bits $bus]]
    }
    foreach bus [dict get $interfaces output] {
        set_output_delay 0 -clock [expr {$bus eq "reg_rdata" ? "reg_clk" : "clk"}] [get_ports [chosen_bits $bus]]
    }
} else {
    read_layout_views
    define_corners $corner
    foreach file [liberty_files [dict get {slow SS fast FF} $corner]] { read_liberty $file }
    read_verilog $::env(CHECK_NETLIST)
    link_design apiary_mce
    read_sdc $::env(CHECK_SDC)
    read_spef $::env(CHECK_SPEF)
}

set_input_transition $input_slew [all_inputs]
set_load $output_load [all_outputs]

file delete $report
foreach bus [dict get $interfaces setup] {
    foreach port [chosen_bits $bus] { section $report "setup $port" -from [get_ports $port] }
}
if {$side eq "flat"} { unset_timing_derate }
foreach bus [dict get $interfaces output] {
    foreach port [chosen_bits $bus] { section $report "output $port" -to [get_ports $port] }
}
puts "paths: $report"
