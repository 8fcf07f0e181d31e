VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apiary_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 240000 ) ;
COMPONENTS 216 ;
- u_table_0.u_macro fakeram7_256x32 ;
- spare_x0y00_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x0y00_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x0y00_inv_0 INVx2_ASAP7_75t_R ;
- spare_x0y00_inv_1 INVx2_ASAP7_75t_R ;
- spare_x0y00_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x0y00_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x0y00_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x0y00_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x0y00_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x0y00_flop SDFHx1_ASAP7_75t_R ;
- spare_x0y01_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x0y01_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x0y01_inv_0 INVx2_ASAP7_75t_R ;
- spare_x0y01_inv_1 INVx2_ASAP7_75t_R ;
- spare_x0y01_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x0y01_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x0y01_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x0y01_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x0y01_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x0y01_flop SDFHx1_ASAP7_75t_R ;
- spare_x0y02_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x0y02_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x0y02_inv_0 INVx2_ASAP7_75t_R ;
- spare_x0y02_inv_1 INVx2_ASAP7_75t_R ;
- spare_x0y02_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x0y02_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x0y02_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x0y02_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x0y02_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x0y02_flop SDFHx1_ASAP7_75t_R ;
- spare_x0y03_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x0y03_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x0y03_inv_0 INVx2_ASAP7_75t_R ;
- spare_x0y03_inv_1 INVx2_ASAP7_75t_R ;
- spare_x0y03_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x0y03_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x0y03_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x0y03_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x0y03_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x0y03_flop SDFHx1_ASAP7_75t_R ;
- spare_x0y04_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x0y04_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x0y04_inv_0 INVx2_ASAP7_75t_R ;
- spare_x0y04_inv_1 INVx2_ASAP7_75t_R ;
- spare_x0y04_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x0y04_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x0y04_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x0y04_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x0y04_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x0y04_flop SDFHx1_ASAP7_75t_R ;
- spare_x1y00_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x1y00_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x1y00_inv_0 INVx2_ASAP7_75t_R ;
- spare_x1y00_inv_1 INVx2_ASAP7_75t_R ;
- spare_x1y00_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x1y00_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x1y00_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x1y00_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x1y00_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x1y00_flop SDFHx1_ASAP7_75t_R ;
- spare_x1y01_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x1y01_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x1y01_inv_0 INVx2_ASAP7_75t_R ;
- spare_x1y01_inv_1 INVx2_ASAP7_75t_R ;
- spare_x1y01_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x1y01_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x1y01_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x1y01_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x1y01_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x1y01_flop SDFHx1_ASAP7_75t_R ;
- spare_x1y02_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x1y02_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x1y02_inv_0 INVx2_ASAP7_75t_R ;
- spare_x1y02_inv_1 INVx2_ASAP7_75t_R ;
- spare_x1y02_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x1y02_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x1y02_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x1y02_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x1y02_flop SDFHx1_ASAP7_75t_R ;
- spare_x1y03_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x1y03_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x1y03_inv_0 INVx2_ASAP7_75t_R ;
- spare_x1y03_inv_1 INVx2_ASAP7_75t_R ;
- spare_x1y03_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x1y03_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x1y03_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x1y03_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x1y03_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x1y03_flop SDFHx1_ASAP7_75t_R ;
- spare_x1y04_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x1y04_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x1y04_inv_0 INVx2_ASAP7_75t_R ;
- spare_x1y04_inv_1 INVx2_ASAP7_75t_R ;
- spare_x1y04_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x1y04_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x1y04_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x1y04_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x1y04_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x1y04_flop SDFHx1_ASAP7_75t_R ;
- spare_x2y00_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x2y00_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x2y00_inv_0 INVx2_ASAP7_75t_R ;
- spare_x2y00_inv_1 INVx2_ASAP7_75t_R ;
- spare_x2y00_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x2y00_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x2y00_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x2y00_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x2y00_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x2y00_flop SDFHx1_ASAP7_75t_R ;
- spare_x2y01_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x2y01_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x2y01_inv_0 INVx2_ASAP7_75t_R ;
- spare_x2y01_inv_1 INVx2_ASAP7_75t_R ;
- spare_x2y01_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x2y01_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x2y01_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x2y01_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x2y01_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x2y01_flop SDFHx1_ASAP7_75t_R ;
- spare_x2y03_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x2y03_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x2y03_inv_0 INVx2_ASAP7_75t_R ;
- spare_x2y03_inv_1 INVx2_ASAP7_75t_R ;
- spare_x2y03_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x2y03_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x2y03_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x2y03_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x2y03_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x2y03_flop SDFHx1_ASAP7_75t_R ;
- spare_x2y04_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x2y04_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x2y04_inv_0 INVx2_ASAP7_75t_R ;
- spare_x2y04_inv_1 INVx2_ASAP7_75t_R ;
- spare_x2y04_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x2y04_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x2y04_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x2y04_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x2y04_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x2y04_flop SDFHx1_ASAP7_75t_R ;
- spare_x3y00_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x3y00_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x3y00_inv_0 INVx2_ASAP7_75t_R ;
- spare_x3y00_inv_1 INVx2_ASAP7_75t_R ;
- spare_x3y00_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x3y00_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x3y00_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x3y00_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x3y00_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x3y00_flop SDFHx1_ASAP7_75t_R ;
- spare_x3y01_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x3y01_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x3y01_inv_0 INVx2_ASAP7_75t_R ;
- spare_x3y01_inv_1 INVx2_ASAP7_75t_R ;
- spare_x3y01_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x3y01_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x3y01_nor2_0 NAND2x1_ASAP7_75t_R ;
- spare_x3y01_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x3y01_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x3y01_flop SDFHx1_ASAP7_75t_R ;
- spare_x3y02_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x3y02_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x3y02_inv_0 INVx2_ASAP7_75t_R ;
- spare_x3y02_inv_1 INVx2_ASAP7_75t_R ;
- spare_x3y02_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x3y02_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x3y02_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x3y02_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x3y02_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x3y02_flop SDFHx1_ASAP7_75t_R ;
- spare_x3y03_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x3y03_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x3y03_inv_0 INVx2_ASAP7_75t_R ;
- spare_x3y03_inv_1 INVx2_ASAP7_75t_R ;
- spare_x3y03_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x3y03_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x3y03_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x3y03_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x3y03_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x3y03_flop SDFHx1_ASAP7_75t_R ;
- spare_x3y04_tie_hi TIEHIx1_ASAP7_75t_R ;
- spare_x3y04_tie_lo TIELOx1_ASAP7_75t_R ;
- spare_x3y04_inv_0 INVx2_ASAP7_75t_R ;
- spare_x3y04_inv_1 INVx2_ASAP7_75t_R ;
- spare_x3y04_buf_0 BUFx2_ASAP7_75t_R ;
- spare_x3y04_nand2_0 NAND2x1_ASAP7_75t_R ;
- spare_x3y04_nor2_0 NOR2x1_ASAP7_75t_R ;
- spare_x3y04_ao21_0 AO21x1_ASAP7_75t_R ;
- spare_x3y04_oa21_0 OA21x2_ASAP7_75t_R ;
- spare_x3y04_flop SDFHx1_ASAP7_75t_R ;
- spare_tie_hi_extra TIEHIx1_ASAP7_75t_R ;
- u_logic_0 NAND2xp5_ASAP7_75t_R ;
- u_logic_1 NAND2xp5_ASAP7_75t_R ;
- u_logic_2 NAND2xp5_ASAP7_75t_R ;
- u_logic_3 NAND2xp5_ASAP7_75t_R ;
- u_logic_4 NAND2xp5_ASAP7_75t_R ;
- u_logic_5 NAND2xp5_ASAP7_75t_R ;
- u_logic_6 NAND2xp5_ASAP7_75t_R ;
- u_logic_7 NAND2xp5_ASAP7_75t_R ;
- u_far_logic NAND2xp5_ASAP7_75t_R ;
- chain0_q SDFHx1_ASAP7_75t_R ;
- chain1_q SDFHx1_ASAP7_75t_R ;
- chain2_q SDFHx1_ASAP7_75t_R ;
- chain3_q SDFHx1_ASAP7_75t_R ;
- chain4_q SDFHx1_ASAP7_75t_R ;
- chain5_q SDFHx1_ASAP7_75t_R ;
- chain6_q SDFHx1_ASAP7_75t_R ;
- chain7_q SDFHx1_ASAP7_75t_R ;
- chain8_q SDFHx1_ASAP7_75t_R ;
- chain9_q SDFHx1_ASAP7_75t_R ;
- chain10_q SDFHx1_ASAP7_75t_R ;
- chain11_q SDFHx1_ASAP7_75t_R ;
- chain12_q SDFHx1_ASAP7_75t_R ;
- chain13_q SDFHx1_ASAP7_75t_R ;
- chain14_q SDFHx1_ASAP7_75t_R ;
- chain15_q SDFHx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
