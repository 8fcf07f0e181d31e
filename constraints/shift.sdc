# Apiary-MCE scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enabled
# Scan enable is held high for the whole shift, so functional paths into the flops are not timed here.
set_case_analysis 1 [get_ports scan_en]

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

# core ports at 4 ns
set core_inputs [get_ports {cmd_valid cmd_data[*] cmd_irq sts_ready fr_ready rt_valid rt_tag[*] rt_data[*] st_ready tlb_req_ready tlb_rsp_valid tlb_rsp_ppn[*] tlb_rsp_fault[*] rst_n scan_en scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set core_outputs [get_ports {cmd_ready sts_valid sts_data[*] fr_valid fr_addr[*] fr_tag[*] st_valid st_addr[*] st_data[*] st_mask[*] tlb_req_valid tlb_req_vpn[*] tlb_req_store scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register port and its chain at 4 ns, on reg_clk
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# asynchronous resets
# Both resets are asserted without a clock and released through reset synchronizers, so the
# wire to the synchronizers is bounded by one shift period and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 10000
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk crossings
# No chain crosses between the clocks, and the functional crossings go through the
# register-port handshake, so each crossing only needs a bound of one period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
