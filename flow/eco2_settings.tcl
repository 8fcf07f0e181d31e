# Release 2.1 ECO settings, by stage

# logic
set eco2_prefix eco2_
set eco2_control_register {u_regs.control_enable*}
set eco2_error_registers {u_regs.errors*}
set eco2_read_register {u_regs.acc_rdata\\\[4\\\]*}
set eco2_read_neighbour {u_regs.acc_rdata\\\[3\\\]*}
set eco2_error_neighbour {u_regs.errors\\\[3\\\]*}
set eco2_write_data {u_regport.acc_wdata\\\[4\\\]*}
set eco2_ready_register {u_seq.cmd_ready*}
set eco2_reset_register {u_rst_sync.reset*}

# The event net runs about 160 um from the sequencer to the register block, so it is
# repeated by spare inverters at most this far apart.
set eco2_repeater_reach 60.0

# routing
# The ECO's nets are routed on M2 to M4 alone, so that M5 to M9 and their vias keep
# the masks of release 2.0.
set eco2_signal_layers M2-M4
# nets routed above this level in 2.0 are not tapped
set eco2_top_level 4
