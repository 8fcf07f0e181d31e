# Release 1.1 ECO settings, by stage

# logic
set eco_prefix eco1_
set eco_flop SDFHx1_ASAP7_75t_R
set eco_lanes 12
set eco_lane_bits 4
set eco_select_group 3
set eco_table_master fakeram7_256x32
set eco_lane_registers {u_regs.table_lane u_xlate.access_lane}
set eco_lane_anchors {u_regs.control_enable$_DFFE_PP_ u_xlate.access_re$_DFF_P_}
set eco_control_bits {4 5 6 7}

# placement
# Select cells sit in the free rows between the table row and the south edge, a
# group of three replicas under its middle macro.
set eco_select_margin 1.5
set eco_ce_offset 1.2
set eco_fill_prefix ECO1_FILLER_

# repair
set eco_hold_margin 5
