# Global placement
source [file join [file dirname [info script]] load.tcl]
open_stage 2_5_pdn

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

close_stage 3_1_global_place
