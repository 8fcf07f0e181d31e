# Release 2.1 ECO, routing of the changed nets alone
# The router moves the wires of nets it was not asked to route, so it runs in a scratch
# session read from the DEF, in which every other net is made special with its wires as
# special wiring. The changed nets' routes are then spliced into the logic stage's DEF.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]
read_layout_views
read_def $flow_dir/e2_1_logic.def

set block [ord::get_db_block]
set reports $flow_dir/reports

set handle [open $flow_dir/e2_nets.txt]
set routed [dict create]
foreach name [split [read $handle] "\n"] { if {$name ne ""} { dict set routed $name 1 } }
close $handle

# held nets
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as special wiring, $boxes shapes"

# route
set_routing_layers -signal $eco2_signal_layers
global_route -congestion_report_file $reports/e2_2_congestion.rpt
lassign [split $eco2_signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/e2_2_route_drc.rpt -verbose 1
if {[check_antennas -report_file $reports/e2_2_antennas.txt]} { error "eco2: antenna violations" }

write_def $flow_dir/e2_2_scratch.def
set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
puts [format "stage e2_2_scratch done in %.1f s" $seconds]
