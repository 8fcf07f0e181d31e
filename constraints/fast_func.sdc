# Apiary-MCE 1.1 GHz speed grade, functional mode (ps, fF)

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan held off
# The layout flow sets scan_enable_free, so that repair buffers the enable and sees the shift paths.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    # Scan enable is low in functional mode, so shift paths and the clock gates' test pins are not timed here.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The layout flow leaves the enable free for hold repair of the shift paths. Its setup
    # belongs to shift mode at 10 ns, so at 909 ps it would only draw setup repair away
    # from the functional paths.
    set_false_path -setup -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so their arcs get twice the cell derate, and their
# setup and hold times grow by the same 10% (50 ps of hold counts as 55).
set sram_cells [get_lib_cells */fakeram7_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# command and status, west
set west_inputs [get_ports {cmd_valid cmd_data[*] cmd_irq sts_ready}]
set west_outputs [get_ports {cmd_ready sts_valid sts_data[*]}]
set_input_delay {*}$core_clock -max 450 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 450 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# fetch request, L1 return and store port, east
set east_inputs [get_ports {fr_ready rt_valid rt_tag[*] rt_data[*] st_ready}]
set east_outputs [get_ports {fr_valid fr_addr[*] fr_tag[*] st_valid st_addr[*] st_data[*] st_mask[*]}]
set_input_delay {*}$core_clock -max 550 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 500 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# TLB, north
set north_inputs [get_ports {tlb_req_ready tlb_rsp_valid tlb_rsp_ppn[*] tlb_rsp_fault[*]}]
set north_outputs [get_ports {tlb_req_valid tlb_req_vpn[*] tlb_req_store}]
set_input_delay {*}$core_clock -max 400 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 400 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# register port, south, on reg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 1600 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 1600 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# core reset and scan, clk domain
# The reg_clk chain enters and leaves on bit 15 of the scan ports.
set core_other_inputs [get_ports {rst_n scan_en scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set core_other_outputs [get_ports {scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set_input_delay {*}$core_clock -max 500 $core_other_inputs
set_input_delay {*}$core_clock -min 0 $core_other_inputs
set_output_delay {*}$core_clock -max 500 $core_other_outputs
set_output_delay {*}$core_clock -min 0 $core_other_outputs
set_input_delay {*}$register_clock -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# Both resets are asserted without a clock and released through reset synchronizers, so the
# wire to the synchronizers is bounded by one period of its own clock and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 4000
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk crossings
# The register-port handshake passes request and acknowledge through two-flop synchronizers and
# holds address and data stable until acknowledged, so each crossing only needs a bound of one
# core period on its wire and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 909
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
