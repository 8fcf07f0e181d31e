VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apiary_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 240000 ) ;
COMPONENTS 216 ;
- u_table_0.u_macro fakeram7_256x32 + FIXED ( 50000 33000 ) N ;
- spare_x0y00_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 8959 3735 ) N ;
- spare_x0y00_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 9121 3735 ) N ;
- spare_x0y00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 9283 3735 ) N ;
- spare_x0y00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 9499 3735 ) N ;
- spare_x0y00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9715 3735 ) N ;
- spare_x0y00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9985 3735 ) N ;
- spare_x0y00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 10309 3735 ) N ;
- spare_x0y00_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 10633 3735 ) N ;
- spare_x0y00_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 10957 3735 ) N ;
- spare_x0y00_flop SDFHx1_ASAP7_75t_R + PLACED ( 11335 3735 ) N ;
- spare_x0y01_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 8959 31735 ) N ;
- spare_x0y01_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 9121 31735 ) N ;
- spare_x0y01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 9283 31735 ) N ;
- spare_x0y01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 9499 31735 ) N ;
- spare_x0y01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9715 31735 ) N ;
- spare_x0y01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9985 31735 ) N ;
- spare_x0y01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 10309 31735 ) N ;
- spare_x0y01_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 10633 31735 ) N ;
- spare_x0y01_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 10957 31735 ) N ;
- spare_x0y01_flop SDFHx1_ASAP7_75t_R + PLACED ( 11335 31735 ) N ;
- spare_x0y02_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 8959 59735 ) N ;
- spare_x0y02_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 9121 59735 ) N ;
- spare_x0y02_inv_0 INVx2_ASAP7_75t_R + PLACED ( 9283 59735 ) N ;
- spare_x0y02_inv_1 INVx2_ASAP7_75t_R + PLACED ( 9499 59735 ) N ;
- spare_x0y02_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9715 59735 ) N ;
- spare_x0y02_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9985 59735 ) N ;
- spare_x0y02_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 10309 59735 ) N ;
- spare_x0y02_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 10633 59735 ) N ;
- spare_x0y02_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 10957 59735 ) N ;
- spare_x0y02_flop SDFHx1_ASAP7_75t_R + PLACED ( 11335 59735 ) N ;
- spare_x0y03_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 8959 87735 ) N ;
- spare_x0y03_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 9121 87735 ) N ;
- spare_x0y03_inv_0 INVx2_ASAP7_75t_R + PLACED ( 9283 87735 ) N ;
- spare_x0y03_inv_1 INVx2_ASAP7_75t_R ;
- spare_x0y03_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9715 87735 ) N ;
- spare_x0y03_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9985 87735 ) N ;
- spare_x0y03_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 10309 87735 ) N ;
- spare_x0y03_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 10633 87735 ) N ;
- spare_x0y03_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 10957 87735 ) N ;
- spare_x0y03_flop SDFHx1_ASAP7_75t_R + PLACED ( 11335 87735 ) N ;
- spare_x0y04_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 8959 115735 ) N ;
- spare_x0y04_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 9121 115735 ) N ;
- spare_x0y04_inv_0 INVx2_ASAP7_75t_R + PLACED ( 9283 115735 ) N ;
- spare_x0y04_inv_1 INVx2_ASAP7_75t_R + PLACED ( 9499 115735 ) N ;
- spare_x0y04_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9715 115735 ) N ;
- spare_x0y04_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9985 115735 ) N ;
- spare_x0y04_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 10309 115735 ) N ;
- spare_x0y04_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 10633 115735 ) N ;
- spare_x0y04_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 10957 115735 ) N ;
- spare_x0y04_flop SDFHx1_ASAP7_75t_R + PLACED ( 11335 115735 ) N ;
- spare_x1y00_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 30613 3735 ) N ;
- spare_x1y00_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 30775 3735 ) N ;
- spare_x1y00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 30937 3735 ) N ;
- spare_x1y00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 31153 3735 ) N ;
- spare_x1y00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 31369 3735 ) N ;
- spare_x1y00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 31639 3735 ) N ;
- spare_x1y00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 31963 3735 ) N ;
- spare_x1y00_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 32287 3735 ) N ;
- spare_x1y00_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 32611 3735 ) N ;
- spare_x1y00_flop SDFHx1_ASAP7_75t_R + PLACED ( 32989 3735 ) N ;
- spare_x1y01_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 30613 31735 ) N ;
- spare_x1y01_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 30775 31735 ) N ;
- spare_x1y01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 30937 31735 ) N ;
- spare_x1y01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 31153 31735 ) N ;
- spare_x1y01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 31369 31735 ) N ;
- spare_x1y01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 31639 31735 ) N ;
- spare_x1y01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 31963 31735 ) N ;
- spare_x1y01_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 32287 31735 ) N ;
- spare_x1y01_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 32611 31735 ) N ;
- spare_x1y01_flop SDFHx1_ASAP7_75t_R + PLACED ( 32989 31735 ) N ;
- spare_x1y02_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 30775 59735 ) N ;
- spare_x1y02_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 30937 59735 ) N ;
- spare_x1y02_inv_0 INVx2_ASAP7_75t_R + PLACED ( 31099 59735 ) N ;
- spare_x1y02_inv_1 INVx2_ASAP7_75t_R + PLACED ( 31315 59735 ) N ;
- spare_x1y02_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 31531 59735 ) N ;
- spare_x1y02_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 31801 59735 ) N ;
- spare_x1y02_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 32125 59735 ) N ;
- spare_x1y02_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 32449 59735 ) N ;
- spare_x1y02_flop SDFHx1_ASAP7_75t_R + PLACED ( 32827 59735 ) N ;
- spare_x1y03_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 30613 87735 ) N ;
- spare_x1y03_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 30775 87735 ) N ;
- spare_x1y03_inv_0 INVx2_ASAP7_75t_R + PLACED ( 30937 87735 ) N ;
- spare_x1y03_inv_1 INVx2_ASAP7_75t_R + PLACED ( 31153 87735 ) N ;
- spare_x1y03_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 31369 87735 ) N ;
- spare_x1y03_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 31639 87735 ) N ;
- spare_x1y03_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 31963 87735 ) N ;
- spare_x1y03_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 32287 87735 ) N ;
- spare_x1y03_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 32611 87735 ) N ;
- spare_x1y03_flop SDFHx1_ASAP7_75t_R + PLACED ( 32989 87735 ) N ;
- spare_x1y04_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 30613 115735 ) N ;
- spare_x1y04_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 30775 115735 ) N ;
- spare_x1y04_inv_0 INVx2_ASAP7_75t_R + PLACED ( 30937 115735 ) N ;
- spare_x1y04_inv_1 INVx2_ASAP7_75t_R + PLACED ( 31153 115735 ) N ;
- spare_x1y04_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 31369 115735 ) N ;
- spare_x1y04_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 31639 115735 ) N ;
- spare_x1y04_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 31963 115735 ) N ;
- spare_x1y04_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 32287 115735 ) N ;
- spare_x1y04_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 32611 115735 ) N ;
- spare_x1y04_flop SDFHx1_ASAP7_75t_R + PLACED ( 32989 115735 ) N ;
- spare_x2y00_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 52267 3735 ) N ;
- spare_x2y00_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 52429 3735 ) N ;
- spare_x2y00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 52591 3735 ) N ;
- spare_x2y00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 52807 3735 ) N ;
- spare_x2y00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 53023 3735 ) N ;
- spare_x2y00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 53293 3735 ) N ;
- spare_x2y00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 53617 3735 ) N ;
- spare_x2y00_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 53941 3735 ) N ;
- spare_x2y00_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 54265 3735 ) N ;
- spare_x2y00_flop SDFHx1_ASAP7_75t_R + PLACED ( 54643 3735 ) N ;
- spare_x2y01_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 52267 29735 ) N ;
- spare_x2y01_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 52429 29735 ) N ;
- spare_x2y01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 52591 29735 ) N ;
- spare_x2y01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 52807 29735 ) N ;
- spare_x2y01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 53023 29735 ) N ;
- spare_x2y01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 53293 29735 ) N ;
- spare_x2y01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 53617 29735 ) N ;
- spare_x2y01_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 53941 29735 ) N ;
- spare_x2y01_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 54265 29735 ) N ;
- spare_x2y01_flop SDFHx1_ASAP7_75t_R + PLACED ( 54643 29735 ) N ;
- spare_x2y03_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 52267 87735 ) N ;
- spare_x2y03_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 52429 87735 ) N ;
- spare_x2y03_inv_0 INVx2_ASAP7_75t_R + PLACED ( 52591 87735 ) N ;
- spare_x2y03_inv_1 INVx2_ASAP7_75t_R + PLACED ( 52807 87735 ) N ;
- spare_x2y03_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 53023 87735 ) N ;
- spare_x2y03_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 53293 87735 ) N ;
- spare_x2y03_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 53617 87735 ) N ;
- spare_x2y03_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 53941 87735 ) N ;
- spare_x2y03_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 54265 87735 ) N ;
- spare_x2y03_flop SDFHx1_ASAP7_75t_R + PLACED ( 54643 87735 ) N ;
- spare_x2y04_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 52267 115735 ) N ;
- spare_x2y04_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 52429 115735 ) N ;
- spare_x2y04_inv_0 INVx2_ASAP7_75t_R + PLACED ( 52591 115735 ) N ;
- spare_x2y04_inv_1 INVx2_ASAP7_75t_R + PLACED ( 52807 115735 ) N ;
- spare_x2y04_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 53023 115735 ) N ;
- spare_x2y04_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 53293 115735 ) N ;
- spare_x2y04_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 53617 115735 ) N ;
- spare_x2y04_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 53941 115735 ) N ;
- spare_x2y04_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 54265 115735 ) N ;
- spare_x2y04_flop SDFHx1_ASAP7_75t_R + PLACED ( 54643 115735 ) N ;
- spare_x3y00_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 73921 3735 ) N ;
- spare_x3y00_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 74083 3735 ) N ;
- spare_x3y00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 74245 3735 ) N ;
- spare_x3y00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 74461 3735 ) N ;
- spare_x3y00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 74677 3735 ) N ;
- spare_x3y00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 74947 3735 ) N ;
- spare_x3y00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 75271 3735 ) N ;
- spare_x3y00_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 75595 3735 ) N ;
- spare_x3y00_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 75919 3735 ) N ;
- spare_x3y00_flop SDFHx1_ASAP7_75t_R + PLACED ( 76297 3735 ) N ;
- spare_x3y01_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 73921 31735 ) N ;
- spare_x3y01_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 74083 31735 ) N ;
- spare_x3y01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 74245 31735 ) N ;
- spare_x3y01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 74461 31735 ) N ;
- spare_x3y01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 74677 31735 ) N ;
- spare_x3y01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 74947 31735 ) N ;
- spare_x3y01_nor2_0 NAND2x1_ASAP7_75t_R + PLACED ( 75271 31735 ) N ;
- spare_x3y01_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 75595 31735 ) N ;
- spare_x3y01_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 75919 31735 ) N ;
- spare_x3y01_flop SDFHx1_ASAP7_75t_R + PLACED ( 76297 31735 ) N ;
- spare_x3y02_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 73921 59735 ) N ;
- spare_x3y02_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 74083 59735 ) N ;
- spare_x3y02_inv_0 INVx2_ASAP7_75t_R + PLACED ( 74245 59735 ) N ;
- spare_x3y02_inv_1 INVx2_ASAP7_75t_R + PLACED ( 74461 59735 ) N ;
- spare_x3y02_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 74677 59735 ) N ;
- spare_x3y02_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 74947 59735 ) N ;
- spare_x3y02_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 75271 59735 ) N ;
- spare_x3y02_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 75595 59735 ) N ;
- spare_x3y02_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 75919 59735 ) N ;
- spare_x3y02_flop SDFHx1_ASAP7_75t_R + PLACED ( 76297 59735 ) N ;
- spare_x3y03_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 73921 87735 ) N ;
- spare_x3y03_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 74083 87735 ) N ;
- spare_x3y03_inv_0 INVx2_ASAP7_75t_R + PLACED ( 74245 87735 ) N ;
- spare_x3y03_inv_1 INVx2_ASAP7_75t_R + PLACED ( 74461 87735 ) N ;
- spare_x3y03_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 74677 87735 ) N ;
- spare_x3y03_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 74947 87735 ) N ;
- spare_x3y03_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 75271 87735 ) N ;
- spare_x3y03_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 75595 87735 ) N ;
- spare_x3y03_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 75919 87735 ) N ;
- spare_x3y03_flop SDFHx1_ASAP7_75t_R + PLACED ( 76297 87735 ) N ;
- spare_x3y04_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 81921 115735 ) N ;
- spare_x3y04_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 82083 115735 ) N ;
- spare_x3y04_inv_0 INVx2_ASAP7_75t_R + PLACED ( 82245 115735 ) N ;
- spare_x3y04_inv_1 INVx2_ASAP7_75t_R + PLACED ( 82461 115735 ) N ;
- spare_x3y04_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 82677 115735 ) N ;
- spare_x3y04_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 82947 115735 ) N ;
- spare_x3y04_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 83271 115735 ) N ;
- spare_x3y04_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 83595 115735 ) N ;
- spare_x3y04_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 83919 115735 ) N ;
- spare_x3y04_flop SDFHx1_ASAP7_75t_R + PLACED ( 84297 115735 ) N ;
- spare_tie_hi_extra TIEHIx1_ASAP7_75t_R + PLACED ( 30000 100000 ) N ;
- u_logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
- u_logic_1 NAND2xp5_ASAP7_75t_R + PLACED ( 25000 45000 ) N ;
- u_logic_2 NAND2xp5_ASAP7_75t_R + PLACED ( 45000 60000 ) N ;
- u_logic_3 NAND2xp5_ASAP7_75t_R + PLACED ( 65000 20000 ) N ;
- u_logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 70000 95000 ) N ;
- u_logic_5 NAND2xp5_ASAP7_75t_R + PLACED ( 15000 110000 ) N ;
- u_logic_6 NAND2xp5_ASAP7_75t_R + PLACED ( 40000 118000 ) N ;
- u_logic_7 NAND2xp5_ASAP7_75t_R + PLACED ( 62000 80000 ) N ;
- u_far_logic NAND2xp5_ASAP7_75t_R + PLACED ( 100000 200000 ) N ;
- chain0_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
- chain1_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 24000 ) N ;
- chain2_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 28000 ) N ;
- chain3_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 32000 ) N ;
- chain4_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 36000 ) N ;
- chain5_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
- chain6_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 44000 ) N ;
- chain7_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 48000 ) N ;
- chain8_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 52000 ) N ;
- chain9_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 56000 ) N ;
- chain10_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
- chain11_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 64000 ) N ;
- chain12_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 68000 ) N ;
- chain13_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 72000 ) N ;
- chain14_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 76000 ) N ;
- chain15_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 80000 ) N ;
END COMPONENTS
PINS 35 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 0 120000 ) N ;
- reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 80000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 10000 0 ) N ;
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
NETS 105 ;
- clk ( PIN clk ) ( spare_x0y00_flop CLK ) ( spare_x0y01_flop CLK ) ( spare_x0y02_flop CLK ) ( spare_x0y03_flop CLK ) ( spare_x0y04_flop CLK ) ( spare_x1y00_flop CLK ) ( spare_x1y01_flop CLK ) ( spare_x1y02_flop CLK ) ( spare_x1y03_flop CLK ) ( spare_x1y04_flop CLK ) ( spare_x2y00_flop CLK ) ( spare_x2y01_flop CLK ) ( spare_x2y03_flop CLK ) ( spare_x2y04_flop CLK ) ( spare_x3y00_flop CLK ) ( spare_x3y01_flop CLK ) ( spare_x3y02_flop CLK ) ( spare_x3y03_flop CLK ) ( spare_x3y04_flop CLK ) ( chain0_q CLK ) ( chain1_q CLK ) ( chain2_q CLK ) ( chain3_q CLK ) ( chain4_q CLK ) ( chain5_q CLK ) ( chain6_q CLK ) ( chain7_q CLK ) ( chain8_q CLK ) ( chain9_q CLK ) ( chain10_q CLK ) ( chain11_q CLK ) ( chain12_q CLK ) ( chain13_q CLK ) ( chain14_q CLK ) ;
- reg_clk ( PIN reg_clk ) ( chain15_q CLK ) ;
- scan_en ( PIN scan_en ) ( spare_x0y00_flop SE ) ( spare_x0y01_flop SE ) ( spare_x0y02_flop SE ) ( spare_x0y03_flop SE ) ( spare_x0y04_flop SE ) ( spare_x1y00_flop SE ) ( spare_x1y01_flop SE ) ( spare_x1y02_flop SE ) ( spare_x1y03_flop SE ) ( spare_x1y04_flop SE ) ( spare_x2y00_flop SE ) ( spare_x2y01_flop SE ) ( spare_x2y03_flop SE ) ( spare_x2y04_flop SE ) ( spare_x3y00_flop SE ) ( spare_x3y01_flop SE ) ( spare_x3y02_flop SE ) ( spare_x3y03_flop SE ) ( spare_x3y04_flop SE ) ( chain0_q SE ) ( chain1_q SE ) ( chain2_q SE ) ( chain3_q SE ) ( chain4_q SE ) ( chain5_q SE ) ( chain6_q SE ) ( chain7_q SE ) ( chain8_q SE ) ( chain9_q SE ) ( chain10_q SE ) ( chain11_q SE ) ( chain12_q SE ) ( chain13_q SE ) ( chain14_q SE ) ( chain15_q SE ) ;
- spare_x0y00_tie_lo_net ( spare_x0y00_tie_lo L ) ( spare_x0y00_flop D ) ;
- spare_x0y01_tie_lo_net ( spare_x0y01_tie_lo L ) ( spare_x0y01_flop D ) ;
- spare_x0y02_tie_lo_net ( spare_x0y02_tie_lo L ) ( spare_x0y02_flop D ) ;
- spare_x0y03_tie_lo_net ( spare_x0y03_tie_lo L ) ( spare_x0y03_flop D ) ;
- spare_x0y04_tie_lo_net ( spare_x0y04_tie_lo L ) ( spare_x0y04_flop D ) ;
- spare_x1y00_tie_lo_net ( spare_x1y00_tie_lo L ) ( spare_x1y00_flop D ) ;
- spare_x1y01_tie_lo_net ( spare_x1y01_tie_lo L ) ( spare_x1y01_flop D ) ;
- spare_x1y02_tie_lo_net ( spare_x1y02_tie_lo L ) ( spare_x1y02_flop D ) ;
- spare_x1y03_tie_lo_net ( spare_x1y03_tie_lo L ) ( spare_x1y03_flop D ) ;
- spare_x1y04_tie_lo_net ( spare_x1y04_tie_lo L ) ( spare_x1y04_flop D ) ;
- spare_x2y00_tie_lo_net ( spare_x2y00_tie_lo L ) ( spare_x2y00_flop D ) ;
- spare_x2y01_tie_lo_net ( spare_x2y01_tie_lo L ) ( spare_x2y01_flop D ) ;
- spare_x2y03_tie_lo_net ( spare_x2y03_tie_lo L ) ( spare_x2y03_flop D ) ;
- spare_x2y04_tie_lo_net ( spare_x2y04_tie_lo L ) ( spare_x2y04_flop D ) ;
- spare_x3y00_tie_lo_net ( spare_x3y00_tie_lo L ) ( spare_x3y00_flop D ) ;
- spare_x3y01_tie_lo_net ( spare_x3y01_tie_lo L ) ( spare_x3y01_flop D ) ;
- spare_x3y02_tie_lo_net ( spare_x3y02_tie_lo L ) ( spare_x3y02_flop D ) ;
- spare_x3y03_tie_lo_net ( spare_x3y03_tie_lo L ) ( spare_x3y03_flop D ) ;
- spare_x3y04_tie_lo_net ( spare_x3y04_tie_lo L ) ( spare_x3y04_flop D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_q SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- chain0_q_d ( chain0_q D ) ;
- chain0_q_q ( chain0_q QN ) ( spare_x0y00_flop SI ) ;
- spare_x0y00_flop_q ( spare_x0y00_flop QN ) ( spare_x3y01_flop SI ) ;
- spare_x3y01_flop_q ( spare_x3y01_flop QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_q SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- chain1_q_d ( chain1_q D ) ;
- chain1_q_q ( chain1_q QN ) ( spare_x0y01_flop SI ) ;
- spare_x0y01_flop_q ( spare_x0y01_flop QN ) ( spare_x3y02_flop SI ) ;
- spare_x3y02_flop_q ( spare_x3y02_flop QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_q SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ;
- chain2_q_d ( chain2_q D ) ;
- chain2_q_q ( chain2_q QN ) ( spare_x0y02_flop SI ) ;
- spare_x0y02_flop_q ( spare_x0y02_flop QN ) ( spare_x3y03_flop SI ) ;
- spare_x3y03_flop_q ( spare_x3y03_flop QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3_q SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ;
- chain3_q_d ( chain3_q D ) ;
- chain3_q_q ( chain3_q QN ) ( spare_x0y03_flop SI ) ;
- spare_x0y03_flop_q ( spare_x0y03_flop QN ) ( spare_x3y04_flop SI ) ;
- spare_x3y04_flop_q ( spare_x3y04_flop QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4_q SI ) ;
- scan_out[4] ( PIN scan_out[4] ) ;
- chain4_q_d ( chain4_q D ) ;
- chain4_q_q ( chain4_q QN ) ( spare_x0y04_flop SI ) ;
- spare_x0y04_flop_q ( spare_x0y04_flop QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5_q SI ) ;
- scan_out[5] ( PIN scan_out[5] ) ;
- chain5_q_d ( chain5_q D ) ;
- chain5_q_q ( chain5_q QN ) ( spare_x1y00_flop SI ) ;
- spare_x1y00_flop_q ( spare_x1y00_flop QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6_q SI ) ;
- scan_out[6] ( PIN scan_out[6] ) ;
- chain6_q_d ( chain6_q D ) ;
- chain6_q_q ( chain6_q QN ) ( spare_x1y01_flop SI ) ;
- spare_x1y01_flop_q ( spare_x1y01_flop QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7_q SI ) ;
- scan_out[7] ( PIN scan_out[7] ) ;
- chain7_q_d ( chain7_q D ) ;
- chain7_q_q ( chain7_q QN ) ( spare_x1y02_flop SI ) ;
- spare_x1y02_flop_q ( spare_x1y02_flop QN ) ( PIN scan_out[7] ) ;
- scan_in[8] ( PIN scan_in[8] ) ( chain8_q SI ) ;
- scan_out[8] ( PIN scan_out[8] ) ;
- chain8_q_d ( chain8_q D ) ;
- chain8_q_q ( chain8_q QN ) ( spare_x1y03_flop SI ) ;
- spare_x1y03_flop_q ( spare_x1y03_flop QN ) ( PIN scan_out[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ( chain9_q SI ) ;
- scan_out[9] ( PIN scan_out[9] ) ;
- chain9_q_d ( chain9_q D ) ;
- chain9_q_q ( chain9_q QN ) ( spare_x1y04_flop SI ) ;
- spare_x1y04_flop_q ( spare_x1y04_flop QN ) ( PIN scan_out[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ( chain10_q SI ) ;
- scan_out[10] ( PIN scan_out[10] ) ;
- chain10_q_d ( chain10_q D ) ;
- chain10_q_q ( chain10_q QN ) ( spare_x2y00_flop SI ) ;
- spare_x2y00_flop_q ( spare_x2y00_flop QN ) ( PIN scan_out[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( chain11_q SI ) ;
- scan_out[11] ( PIN scan_out[11] ) ;
- chain11_q_d ( chain11_q D ) ;
- chain11_q_q ( chain11_q QN ) ( spare_x2y01_flop SI ) ;
- spare_x2y01_flop_q ( spare_x2y01_flop QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( chain12_q SI ) ;
- scan_out[12] ( PIN scan_out[12] ) ;
- chain12_q_d ( chain12_q D ) ;
- chain12_q_q ( chain12_q QN ) ( spare_x2y03_flop SI ) ;
- spare_x2y03_flop_q ( spare_x2y03_flop QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( chain13_q SI ) ;
- scan_out[13] ( PIN scan_out[13] ) ;
- chain13_q_d ( chain13_q D ) ;
- chain13_q_q ( chain13_q QN ) ( spare_x2y04_flop SI ) ;
- spare_x2y04_flop_q ( spare_x2y04_flop QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( chain14_q SI ) ;
- scan_out[14] ( PIN scan_out[14] ) ;
- chain14_q_d ( chain14_q D ) ;
- chain14_q_q ( chain14_q QN ) ( spare_x3y00_flop SI ) ;
- spare_x3y00_flop_q ( spare_x3y00_flop QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( chain15_q SI ) ;
- scan_out[15] ( PIN scan_out[15] ) ;
- chain15_q_d ( chain15_q D ) ;
- chain15_q_q ( chain15_q QN ) ( PIN scan_out[15] ) ;
END NETS
END DESIGN
