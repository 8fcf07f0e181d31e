# Layout settings of the eight-lane derivative, on top of flow/settings.tcl,
# flow/compact_settings.tcl and flow/fast_settings.tcl

# floorplan
# 60% starting utilization at 2:1, in whole sites and row pairs: 2,337 sites and 934
# rows (derivation in doc/spec.rst, Release 4.0). The table row keeps 2.0's facing pairs.
set die_width 126.198
set die_height 252.180
set sram_macros 14

# spare cells
# 2.0's pitches on a lattice moved by 2.68 um east and 10.17 um north. From 2.0's origin
# the shorter outline left cells along the north edge and in the free corner under the
# east store buffer up to 24 um from a group, and the narrower channel its east edge
# 16 um from the nearest column.
set spare_origin {13.500 14.040}

# clock tree
# SRAM clock lead window at 909 ps (doc/spec.rst, SRAM clock lead at 909 ps)
set sram_clock_lead {8 49}
