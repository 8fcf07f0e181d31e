# Cell count of each module of apiary_mce, optimised across the module borders as the
# flat synthesis is, for tracing a change in the flat count
# usage: gatesyn tools/synth_modules.tcl REPORT FILE_LIST SDC [THREADS]
lassign $argv report file_list sdc_file threads
if {$threads eq ""} { set threads 8 }
set_thread_count $threads

# libraries and cells kept out, as in tools/synth.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_256x32.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set files {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[string match "include *" $line]} {
        read_rtl -include [lindex $line 1]
    } else {
        lappend files $line
    }
}
set_keep_hierarchy -all -across
read_rtl -top apiary_mce {*}$files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $sdc_file
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

synthesize -effort medium
report_cell_usage > $report
