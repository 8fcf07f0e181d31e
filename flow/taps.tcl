# Row cuts around the macros, end caps and well taps
source [file join [file dirname [info script]] load.tcl]
open_stage 2_3_pins

# The halo cuts the rows around each macro, which keeps cells off its edges and leaves
# the pin side of every macro to routing and hold buffers beyond it.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] \
    -halo_width_y [lindex $macro_halo 1]

close_stage 2_4_taps
