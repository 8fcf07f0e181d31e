# Layout settings of the 1.1 GHz speed grade, on top of flow/settings.tcl and flow/compact_settings.tcl

# placement
# The registers that a ready input or the core reset reaches first stand next to its pin,
# beside the macro in front of it, so that the input's wire ends at them.
set anchored_registers {
    rst_n {u_rst_sync.* u_port_rst_sync.*}
    st_ready {u_stbuf.store_count*}
    fr_ready {u_fetch.queue_count* u_fetch.queue_read*}
    tlb_req_ready {u_pcu.request_count* u_pcu.request_read*}
    rt_valid {return_valid*}
}
set anchor_depth 3.0
set stitch_input 3_1_anchor
# Each L1 return bit has its register beside its pin, in front of the east macro column.
set anchored_buses {rt_data return_data rt_tag return_tag}

# routing
# Setup gains 20 to 45 ps from the global routes to the extracted wires, and the ECO
# stage repairs what is left, so detailed routing starts from a larger miss.
set route_slack_limit 45

# ECO on the routed design
# Repair at 909 ps took the buffers off rst_n and sts_ready and left 18 clock-gate
# enables over the slew limit in run H9, so the ECO mends design rules and port
# buffers too. The clock inputs have their trees instead.
set eco_electrical 1
set eco_port_buffer BUFx6f_ASAP7_75t_R
set eco_unbuffered_skip {clk reg_clk}
# The port check times against the neighbours' clocks at 350 ps, and run H10 missed it
# by 3.8 ps at sts_ready once its port had a buffer, so the ECO repairs the inputs
# against that clock too.
set eco_outside_latency 350
