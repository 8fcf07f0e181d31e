# Synthesis of apiary_mce at the slow corner
# usage: gatesyn tools/synth.tcl NETLIST FILE_LIST SDC [THREADS]
lassign $argv netlist file_list sdc_file threads
if {$threads eq ""} { set threads 8 }
set_thread_count $threads
set out_dir [file rootname $netlist]
file mkdir $out_dir

# libraries, LVT and RVT at SS
# SLVT is left to timing repair in placement, which swaps it in on late paths only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
# The fakeram views are in ns and pF, so they come after the cells, which set the units.
read_liberty $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_256x32.lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef $lef_dir/fakeram7_256x32.lef

# cells kept out
# Flops with a Q output have no scan twin, and the scan flops and clock gates come in by
# instance only. The asynchronous-reset flop stays free for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# sources
set files {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[string match "include *" $line]} {
        read_rtl -include [lindex $line 1]
    } else {
        lappend files $line
    }
}
close $list_handle
read_rtl -top apiary_mce {*}$files

# registers as written
# Registers keep their names, polarity and count, so the equivalence check and the
# sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also where their enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $netlist
