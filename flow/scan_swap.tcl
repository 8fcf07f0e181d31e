# Scan flops in place of plain flops
source [file join [file dirname [info script]] load.tcl]
open_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set twins [dict create]
foreach {plain scan} $scan_masters {
    foreach flavour $threshold_flavours {
        dict set twins ${plain}_ASAP7_75t_$flavour [$db findMaster ${scan}_ASAP7_75t_$flavour]
    }
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# swap
# Until the chains are stitched, each scan input reads its own flop's output, so a
# shift holds the flop and the netlist stays free of open inputs.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
            dict incr kept $master_name
        }
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [dict get $twins $master_name] $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block "${name}_scan_q"]
        [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped"
dict for {master count} $kept { puts "scan: $count $master left without a scan twin" }

close_stage 2_2_scan_swap
