# Layout settings of the 1.1 GHz speed grade, on top of flow/settings.tcl and flow/compact_settings.tcl

# placement
# The registers that a ready input or the core reset reaches first stand next to its pin,
# beside the macro in front of it, so that the input's wire ends at them.
set anchored_registers {
    rst_n {u_rst_sync.* u_port_rst_sync.*}
    st_ready {u_stbuf.store_count*}
    fr_ready {u_fetch.queue_count* u_fetch.queue_read*}
    tlb_req_ready {u_pcu.request_count* u_pcu.request_read*}
}
set anchor_depth 3.0
set stitch_input 3_1_anchor
