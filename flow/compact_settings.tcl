# Layout settings of the compact derivative, on top of flow/settings.tcl

# floorplan
# 80% of the first outline at 2:1, in whole sites and row pairs. The 1.1 cells and macros
# fill 60% of it at the start (derivation in doc/spec.rst, Release 2.0).
set die_width 129.924
set die_height 259.740
set utilization 0.60
set aspect_ratio 2.0

# The table macros stand in facing pairs, back to back with the next pair, so that two
# macros share each pin channel.
set table_arrangement pairs
set table_pair_pitch 21.654
# The macros' M4 obstructions count as wide metal, which needs 0.072 um of spacing, so
# the backs of neighbouring pairs stay at least two sites apart.
set table_back_gap 0.108

# spare cells
# One group on each point of the lattice that falls on the standard-cell area. The x
# pitch is the table pair pitch, which puts a column of groups in every table pin channel.
set spare_prefix spare_
set stitch_input 3_1_spares
set spare_pitch {21.654 28.0}
set spare_origin {10.822 3.870}
set spare_reach 20.0
set spare_mix {TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
