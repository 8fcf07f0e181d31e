# Layout settings of apiary_mce, by stage

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set threshold_flavours {R L SL}
set sram_masters {fakeram7_64x256 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}
set slvt_cells *_ASAP7_75t_SL
# M1 is left to the cells' pins and rails, so signals route on M2 to M7.
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
# The outline was frozen with the RTL. Cells and macros of the first synthesis at twelve
# lanes filled 48% of it, in a core twice as tall as wide, so a later netlist keeps the
# outline and only its utilization moves.
set die_width 145.368
set die_height 290.520
set core_margin 0.0
set utilization 0.48
set aspect_ratio 2.0
set macro_halo {1.08 1.08}
# The twelve table macros stand in one row under the store row.
set table_arrangement row

# pins
set pin_order_file [file join [file dirname [info script]] pin_order.cfg]
set pin_strap_clearance 0.2

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set physical_cells {TAPCELL_ASAP7_75t_R}
set tap_distance 25

# power grid
# Straps of both nets repeat every 5.4 um on M5 to M9, which holds the drop of the
# 182 mA a rail under 3% (derivation in doc/spec.rst, Floorplan). The M5 offset puts a
# pair just east of the west macro column's halo, where the clock root buffers stand.
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 5.4 offset 2.1}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.0}
set strap_m7 {width 0.544 spacing 0.096 pitch 5.4 offset 2.0}
# Straps over 1 um wide need 1 um of spacing on M8 and M9 (spacing table).
set strap_m8 {width 1.600 spacing 1.100 pitch 5.4 offset 2.0}
set strap_m9 {width 1.600 spacing 1.100 pitch 5.4 offset 2.0}
set sram_strap_m5 {width 0.216 spacing 0.072 pitch 2.16 offset 1.0}
# Cut pitches at the via spacing of V6 and V7 (45 and 46 nm) and wider than V8's.
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
# drop analysis: typical supply, and the macros' estimated power on top of their Liberty's
set supply_volts 0.7
set sram_power {fakeram7_64x256 0.006 fakeram7_256x32 0.002}

# scan
set scan_chains 16
set scan_register_chain 15
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_crossing_depth 3
set stitch_input 3_1_global_place

# global placement
set place_density 0.62
set place_seed 1

# placement repair
set setup_margin 0
set slew_margin 10
set cap_margin 10
set forward_loop_registers {u_align.h1* u_align.h2* u_merge.merge_line*}

# clock tree
# Clock wires are estimated as M7. Against the extracted tree of run R1 that estimate was
# 6 ps late on average (4.7 ps deviation), where M5 had been 24 ps late, up to 41 ps on
# long trunks, and the kit's 51 ohm/um later still.
set clock_wire_layer M7
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set clock_gate_group 32
set clock_gate_master ICGx4_ASAP7_75t_R
set sram_clock_pin clk
# Two flavours of each size give lead steps of about 10 ps. BUFx2 is left out: on a long
# wire its stage took 110 to 150 ps, and the extracted lead then strayed by up to 13 ps
# from the estimate (run R2, u_op2_buf1 and u_op1_buf1).
set sram_clock_buffers {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L}
# The estimate strays by about a tenth of the buffer stage's delay, so the lead must
# clear both ends of the window by that much.
set sram_clock_stage_error 0.1
set sram_clock_lead {20 40}
set sram_clock_fast_lead 10
set sram_clock_reach 60
set sram_clock_candidates 8
# A long tap wire is where the estimate strays most, so each um of it costs 0.2 ps of lead.
set sram_clock_wire_cost 0.2
set gate_balance_threshold 8
set port_clock_target 312
set clock_insertion_aim 345
# Root delay cells, the one used for whole steps last. The port registers aim at 312 ps
# on the estimate, about 306 ps extracted, which clears the input paths from the
# neighbours' 350 ps clocks (R1 missed at 275 ps), and the latest flop stays under 345 ps.
set clock_delay_cells {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set clock_delay_step 25
set port_prefixes {cmd_ sts_ fr_ rt_ st_ tlb_}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5

# routing
set routing_adjustment 0.25
set route_slack_limit 20
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed design
set eco_hold_margin 2
set sram_eco_buffers {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
    foreach flavour $threshold_flavours { lappend sram_eco_buffers ${size}_ASAP7_75t_$flavour }
}
