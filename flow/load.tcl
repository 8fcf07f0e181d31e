# Shared steps of the layout stages
source [file join [file dirname [info script]] settings.tcl]
# A derivative's settings files, read in order after these
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach file $::env(FLOW_SETTINGS) { source $file }
}

set flow_dir $::env(FLOW_DIR)
set stage_start [clock milliseconds]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

proc liberty_files {corner} {
    global platform_dir
    set lib_dir $platform_dir/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                           AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend files $lib_dir/asap7sc7p5t_$group
        }
    }
    # typical-only SRAM views serve both corners
    foreach master $::sram_masters { lappend files $lib_dir/$master.lib }
    return $files
}

proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} tag {SS FF} {
        foreach file [liberty_files $tag] { read_liberty -corner $corner $file }
    }
}

proc read_layout_views {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $::threshold_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $::sram_masters { read_lef $platform_dir/lef/$master.lef }
}

proc read_constraints {} {
    global platform_dir
    set ::scan_enable_free 1
    read_sdc $::env(FLOW_SDC)
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
    set_dont_use $::slvt_cells
}

# One corner alone, for views and reports whose figures must not mix corners.
proc open_corner {corner stage} {
    define_corners $corner
    foreach file [liberty_files [dict get {slow SS fast FF} $corner]] { read_liberty $file }
    read_db $::flow_dir/$stage.odb
}

# Setup repair may use SLVT, and hold repair the delay cells, each only for its call.
proc repair_setup_and_hold {hold_margin} {
    unset_dont_use $::slvt_cells
    set_dont_use $::dont_use_cells
    repair_timing -setup -setup_margin $::setup_margin
    set_dont_use $::slvt_cells
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $::dont_use_cells
}

proc open_stage {previous} {
    read_libraries
    read_db $::flow_dir/$previous.odb
    read_constraints
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc sram_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc close_stage {name {write_def 0}} {
    write_db $::flow_dir/$name.odb
    if {$write_def} { write_def $::flow_dir/$name.def }
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set handle [open $::flow_dir/$name.time w]
    puts $handle [format "%-16s %8.1f s" $name $seconds]
    close $handle
    puts [format "stage %s done in %.1f s" $name $seconds]
}
