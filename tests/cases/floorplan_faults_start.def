VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apiary_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 240000 ) ;
COMPONENTS 21 ;
- u_op1_buf0.u_macro fakeram7_64x256 ;
- u_op1_buf1.u_macro fakeram7_64x256 ;
- u_table_0.u_macro fakeram7_256x32 ;
- halo_cell BUFx2_ASAP7_75t_R ;
- chain0_q SDFHx1_ASAP7_75t_R ;
- chain1_q SDFHx1_ASAP7_75t_R ;
- chain2_q SDFHx1_ASAP7_75t_R ;
- chain3_q SDFHx1_ASAP7_75t_R ;
- chain3_crossing_q SDFHx1_ASAP7_75t_R ;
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
