# Ports by interface and edge, from the pin order file
source [file join [file dirname [info script]] load.tcl]
open_stage 2_2_scan_swap

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc bit_order {a b} {
    regexp {\[(\d+)\]$} $a -> index_a
    regexp {\[(\d+)\]$} $b -> index_b
    expr {$index_a - $index_b}
}

proc expand_ports {word} {
    set names [lmap port [get_ports $word] { get_full_name $port }]
    if {![llength $names]} { error "pin order: $word matches no port" }
    if {[string match {*\[\*\]} $word]} { set names [lsort -command bit_order $names] }
    return $names
}

# Pins keep clear of the straps on their own layer: side pins of the M6 straps, top and
# bottom pins of the M7 straps. The ground strap of each pair is centred on the offset,
# and the M7 straps are snapped to a track, which may move them by half a track.
proc strap_bands {layer} {
    set bands {}
    set settings [dict create M6 $::strap_m6 M7 $::strap_m7]
    if {![dict exists $settings $layer]} { return $bands }
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$layer eq "M6"} {
        set low [expr {double([$core yMin]) / $dbu}]
        set high [expr {double([$core yMax]) / $dbu}]
        set slack 0.0
    } else {
        set low [expr {double([$core xMin]) / $dbu}]
        set high [expr {double([$core xMax]) / $dbu}]
        set slack 0.032
    }
    dict with settings $layer {
        set margin [expr {$::pin_strap_clearance + $slack}]
        for {set centre [expr {$low + $offset}]} {$centre < $high} {set centre [expr {$centre + $pitch}]} {
            lappend bands [list [expr {$centre - $width / 2 - $margin}] [expr {$centre + 1.5 * $width + $spacing + $margin}]]
        }
    }
    return $bands
}

proc free_tracks {layer low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set horizontal [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set coordinates [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set bands [strap_bands $layer]
    set free {}
    foreach coordinate $coordinates {
        set position [expr {double($coordinate) / $dbu}]
        if {$position < $low || $position > $high} continue
        set clear 1
        foreach band $bands {
            if {$position >= [lindex $band 0] && $position <= [lindex $band 1]} { set clear 0; break }
        }
        if {$clear} { lappend free $position }
    }
    return $free
}

set placed [dict create]
set handle [open $pin_order_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words edge layer from to
    set ports {}
    foreach word [lrange $words 4 end] { lappend ports {*}[expand_ports $word] }

    if {$edge in {west east}} {
        set length [expr {$die_top - $die_bottom}]
        set start [expr {$die_bottom + $from * $length}]
        set end [expr {$die_bottom + $to * $length}]
    } else {
        set length [expr {$die_right - $die_left}]
        set start [expr {$die_left + $from * $length}]
        set end [expr {$die_left + $to * $length}]
    }
    set tracks [free_tracks $layer $start $end]
    set count [llength $ports]
    if {[llength $tracks] < 2 * $count - 1} {
        error "pin order: $count ports need [expr {2 * $count - 1}] tracks on $edge $from-$to, there are [llength $tracks]"
    }

    # evenly spread, on every other free track at least
    set step [expr {double([llength $tracks] - 1) / max(1, $count - 1)}]
    set index 0
    set last -2
    foreach port $ports {
        set track [expr {max($last + 2, int(round($index * $step)))}]
        set last $track
        set position [lindex $tracks $track]
        switch $edge {
            west  { set location [list $die_left $position] }
            east  { set location [list $die_right $position] }
            north { set location [list $position $die_top] }
            south { set location [list $position $die_bottom] }
        }
        if {[dict exists $placed $port]} { error "pin order: $port is named twice" }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        dict set placed $port $edge
        incr index
    }
}
close $handle

foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $placed $name]} { error "pin order: $name has no place" }
}
puts "pins: [dict size $placed] ports placed"
write_pin_placement $flow_dir/pins.txt

close_stage 2_3_pins
