# Layout settings of the eight-lane derivative, on top of flow/settings.tcl,
# flow/compact_settings.tcl and flow/fast_settings.tcl

# floorplan
# 60% starting utilization at 2:1, in whole sites and row pairs: 2,337 sites and 934
# rows (derivation in doc/spec.rst, Release 4.0). The table row keeps 2.0's facing pairs.
set die_width 126.198
set die_height 252.180

# clock tree
# SRAM clock lead window at 909 ps (doc/spec.rst, SRAM clock lead at 909 ps)
set sram_clock_lead {8 49}
