VERSION 5.8 ;
DESIGN apiary_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 129924 259740 ) ;
COMPONENTS 24 ;
    - u_logic_a NAND2xp5_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - u_logic_b NAND2xp5_ASAP7_75t_SL + PLACED ( 11000 10000 ) N ;
    - u_logic_c NAND2xp5_ASAP7_75t_SL + PLACED ( 12000 10000 ) N ;
    - u_logic_d AO22x1_ASAP7_75t_R + PLACED ( 13000 10000 ) N ;
    - u_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10270 ) FS ;
    - u_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 10270 ) FS ;
    - u_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 14000 10270 ) FS ;
    - u_reg_3 SDFHx1_ASAP7_75t_R + PLACED ( 16000 10270 ) FS ;
    - u_reg_4 SDFHx1_ASAP7_75t_R + PLACED ( 18000 10270 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 15000 10000 ) N ;
    - spare_x0y00_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 8954 3780 ) N ;
    - spare_x0y00_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 9116 3780 ) N ;
    - spare_x0y00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 9278 3780 ) N ;
    - spare_x0y00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 9494 3780 ) N ;
    - spare_x0y00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9710 3780 ) N ;
    - spare_x0y00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9980 3780 ) N ;
    - spare_x0y00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 10304 3780 ) N ;
    - spare_x0y00_ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 10628 3780 ) N ;
    - spare_x0y00_oa21_0 OA21x2_ASAP7_75t_R + PLACED ( 10952 3780 ) N ;
    - spare_x0y00_flop SDFHx1_ASAP7_75t_R + PLACED ( 11330 3780 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 3780 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 20054 10000 ) N ;
    - u_table\[0\].u_ram.u_macro fakeram7_256x32 + FIXED ( 40000 33000 ) N ;
END COMPONENTS
END DESIGN
