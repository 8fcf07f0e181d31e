VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apiary_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 240000 ) ;
COMPONENTS 21 ;
- u_op1_buf0.u_macro fakeram7_64x256 + FIXED ( 0 140000 ) N ;
- u_op1_buf1.u_macro fakeram7_64x256 + FIXED ( 86750 140000 ) N ;
- u_table_0.u_macro fakeram7_256x32 + FIXED ( 20000 10000 ) N ;
- halo_cell BUFx2_ASAP7_75t_R + PLACED ( 86200 150000 ) N ;
- chain0_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
- chain1_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 24000 ) N ;
- chain2_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 28000 ) N ;
- chain3_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 32000 ) N ;
- chain3_crossing_q SDFHx1_ASAP7_75t_R + PLACED ( 55000 32000 ) N ;
- chain4_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 36000 ) N ;
- chain5_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 40000 ) N ;
- chain6_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 44000 ) N ;
- chain7_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 48000 ) N ;
- chain8_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 52000 ) N ;
- chain9_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 56000 ) N ;
- chain10_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 60000 ) N ;
- chain11_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 64000 ) N ;
- chain12_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 68000 ) N ;
- chain13_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 72000 ) N ;
- chain14_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 76000 ) N ;
- chain15_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 80000 ) N ;
END COMPONENTS
PINS 37 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 0 120000 ) N ;
- reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 80000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 10000 0 ) N ;
- cmd_data[0] + NET cmd_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 120000 180000 ) N ;
- tlb_req_vpn[0] + NET tlb_req_vpn[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M8 ( -16 -16 ) ( 16 16 ) + PLACED ( 60000 240000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 20000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 40000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 21000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 41000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 22000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 42000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 23000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 43000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 24000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 44000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 25000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 45000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 26000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 46000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 27000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 47000 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 28000 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 48000 0 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 29000 0 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 49000 0 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 30000 0 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 50000 0 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 31000 0 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 51000 0 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 32000 0 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 52000 0 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 33000 0 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 53000 0 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 34000 0 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 54000 0 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 35000 0 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 55000 0 ) N ;
END PINS
NETS 70 ;
- clk ( PIN clk ) ( chain0_q CLK ) ( chain1_q CLK ) ( chain2_q CLK ) ( chain3_q CLK ) ( chain4_q CLK ) ( chain5_q CLK ) ( chain6_q CLK ) ( chain7_q CLK ) ( chain8_q CLK ) ( chain9_q CLK ) ( chain10_q CLK ) ( chain11_q CLK ) ( chain12_q CLK ) ( chain13_q CLK ) ( chain14_q CLK ) ;
- reg_clk ( PIN reg_clk ) ( chain3_crossing_q CLK ) ( chain15_q CLK ) ;
- scan_en ( PIN scan_en ) ( chain0_q SE ) ( chain1_q SE ) ( chain2_q SE ) ( chain3_q SE ) ( chain3_crossing_q SE ) ( chain4_q SE ) ( chain5_q SE ) ( chain6_q SE ) ( chain7_q SE ) ( chain8_q SE ) ( chain9_q SE ) ( chain10_q SE ) ( chain11_q SE ) ( chain12_q SE ) ( chain13_q SE ) ( chain14_q SE ) ( chain15_q SE ) ;
- cmd_data[0] ( PIN cmd_data[0] ) ;
- tlb_req_vpn[0] ( PIN tlb_req_vpn[0] ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_q SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- chain0_q_d ( chain0_q D ) ;
- chain0_q_q ( chain0_q QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_q SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- chain1_q_d ( chain1_q D ) ;
- chain1_q_q ( chain1_q QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_q SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ;
- chain2_q_d ( chain2_q D ) ;
- chain2_q_q ( chain2_q QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3_q SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ;
- chain3_q_d ( chain3_q D ) ;
- chain3_crossing_q_d ( chain3_crossing_q D ) ;
- chain3_q_q ( chain3_q QN ) ( chain3_crossing_q SI ) ;
- chain3_crossing_q_q ( chain3_crossing_q QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4_q SI ) ;
- scan_out[4] ( PIN scan_out[4] ) ;
- chain4_q_d ( chain4_q D ) ;
- chain4_q_q ( chain4_q QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5_q SI ) ;
- scan_out[5] ( PIN scan_out[5] ) ;
- chain5_q_q ( chain5_q QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6_q SI ) ;
- scan_out[6] ( PIN scan_out[6] ) ;
- chain6_q_d ( chain6_q D ) ;
- chain6_q_q ( chain6_q QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7_q SI ) ;
- scan_out[7] ( PIN scan_out[7] ) ;
- chain7_q_d ( chain7_q D ) ;
- chain7_q_q ( chain7_q QN ) ( PIN scan_out[7] ) ;
- scan_in[8] ( PIN scan_in[8] ) ( chain8_q SI ) ;
- scan_out[8] ( PIN scan_out[8] ) ;
- chain8_q_d ( chain8_q D ) ;
- chain8_q_q ( chain8_q QN ) ( PIN scan_out[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ( chain9_q SI ) ;
- scan_out[9] ( PIN scan_out[9] ) ;
- chain9_q_d ( chain9_q D ) ;
- chain9_q_q ( chain9_q QN ) ( PIN scan_out[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ( chain10_q SI ) ;
- scan_out[10] ( PIN scan_out[10] ) ;
- chain10_q_d ( chain10_q D ) ;
- chain10_q_q ( chain10_q QN ) ( PIN scan_out[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( chain11_q SI ) ;
- scan_out[11] ( PIN scan_out[11] ) ;
- chain11_q_d ( chain11_q D ) ;
- chain11_q_q ( chain11_q QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( chain12_q SI ) ;
- scan_out[12] ( PIN scan_out[12] ) ;
- chain12_q_d ( chain12_q D ) ;
- chain12_q_q ( chain12_q QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( chain13_q SI ) ;
- scan_out[13] ( PIN scan_out[13] ) ;
- chain13_q_d ( chain13_q D ) ;
- chain13_q_q ( chain13_q QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( chain14_q SI ) ;
- scan_out[14] ( PIN scan_out[14] ) ;
- chain14_q_d ( chain14_q D ) ;
- chain14_q_q ( chain14_q QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( chain15_q SI ) ;
- scan_out[15] ( PIN scan_out[15] ) ;
- chain15_q_d ( chain15_q D ) ;
- chain15_q_q ( chain15_q QN ) ( PIN scan_out[15] ) ( chain5_q D ) ;
END NETS
END DESIGN
