# Power grid
source [file join [file dirname [info script]] load.tcl]
open_stage 2_4_taps

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

proc stripe {grid layer values args} {
    dict with values {
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$args
    }
}

# core grid
# Each layer from M5 up has straps of its own, and each pair of neighbouring layers its
# own vias. A via stack from M6 to M9 would leave M7 pads as wide as the M8 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
stripe core M5 $strap_m5
stripe core M6 $strap_m6
stripe core M7 $strap_m7 -snap_to_grid
stripe core M8 $strap_m8
stripe core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grid
# Wide M5 straps every 2.16 um cross all M4 supply pins of each macro and meet the core
# M6 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list [lindex $macro_halo 0] [lindex $macro_halo 1] [lindex $macro_halo 0] [lindex $macro_halo 1]]
stripe sram M5 $sram_strap_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

file mkdir $flow_dir/reports
pdngen -failed_via_report $flow_dir/reports/2_5_pdn_failed_vias.txt
check_power_grid -net VDD
check_power_grid -net VSS

close_stage 2_5_pdn 1
