# Pin order of apiary_mce. Each line gives an edge, the layer, the stretch of the edge as
# fractions of its length (from the south end of a side edge, from the west end of the
# top and bottom edges) and the ports, which are spread evenly over it in the order given.
# A bus is placed from bit 0 upwards.

# command and status, west
west  M6  0.300 0.488  sts_valid sts_ready sts_data[*]
west  M6  0.494 0.506  clk rst_n
west  M6  0.512 0.700  cmd_valid cmd_ready cmd_irq cmd_data[*]

# store port, L1 return and fetch request, east
east  M6  0.150 0.470  st_valid st_ready st_mask[*] st_addr[*] st_data[*]
east  M6  0.490 0.770  rt_valid rt_tag[*] rt_data[*]
east  M6  0.790 0.900  fr_valid fr_ready fr_tag[*] fr_addr[*]

# TLB, north
north M7  0.250 0.750  tlb_req_valid tlb_req_ready tlb_req_store tlb_req_vpn[*] tlb_rsp_valid tlb_rsp_fault[*] tlb_rsp_ppn[*]

# scan and register port, south
south M7  0.080 0.420  scan_en scan_in[*] scan_out[*]
south M7  0.500 0.920  reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr[*] reg_wdata[*] reg_rdata[*]
