# Power grid
source [file join [file dirname [info script]] load.tcl]
open_stage 2_4_taps

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

proc stripe {grid layer values} {
    dict with values {
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}

# core grid
# The M8 and M9 mesh carries the block's supply pins. M6 reaches M9 through a via
# stack, and the stacks and the M8 to M9 vias get a wider cut pitch than pdngen's
# default, which is closer than the deck's via spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
stripe core M5 $strap_m5
stripe core M6 $strap_m6
stripe core M8 $strap_m8
stripe core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_upper
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_upper

# SRAM grid
# Dense M5 straps over each macro cross its M4 supply pins and meet the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list [lindex $macro_halo 0] [lindex $macro_halo 1] [lindex $macro_halo 0] [lindex $macro_halo 1]]
stripe sram M5 $sram_strap_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

close_stage 2_5_pdn 1
