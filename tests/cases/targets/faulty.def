VERSION 5.8 ;
DESIGN apiary_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_logic_a NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - u_logic_b NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - u_logic_c INVx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - u_table\[0\].u_ram.u_macro fakeram7_256x32 + FIXED ( 0 2000 ) N ;
END COMPONENTS
END DESIGN
