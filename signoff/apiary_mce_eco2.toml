include = "signoff/apiary_mce_compact.limits.toml"
design = "eco/eco2/design.json"

# Release 2.1: enable after reset, as a metal-only ECO on the routed database of 2.0.
# The layout is read from the ECO's folder, or from a copy given with -D flow=FOLDER.
[vars]
flow = "build/eco2/flow"
start = "build/compact/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the 1.1 models, which the bench patches mark for the replica read-back
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco2/src/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco2/src/sram/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement; the RTL ties scan_out low"

# register-port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.acknowledge"]
reason = "four-phase handshake: the request enters clk through u_request_sync and the acknowledge enters reg_clk through u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we", "u_regport.hold_addr", "u_regport.hold_wdata"]
to = ["u_regport.acc_we", "u_regport.acc_addr", "u_regport.acc_wdata"]
reason = "held from the start of a request until its acknowledge, and taken on the clk side only at core_start, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data"]
to = ["u_regport.reg_rdata"]
reason = "loaded on the clk side before the acknowledge rises and held while it is high, and taken on the reg_clk side only when the synchronized acknowledge is high"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.reset", "u_rst_sync.stage1"]
reason = "core reset, asserted asynchronously and released through u_rst_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.reset", "u_reg_rst_sync.stage1"]
reason = "register-port reset, asserted asynchronously and released through u_reg_rst_sync"

# static drop
# One feed point a bump: each rail has a bump every 50 um, the two rails half a pitch apart,
# and each bump feeds the M9 strap of its net nearest to it (scripts/bump_sources.py on
# the grid of 2.0: 15 supply and 18 ground points).
[power]
mode = "func"
sources.VDD = [["M9", 26.300, 25.000], ["M9", 74.900, 25.000], ["M9", 123.500, 25.000], ["M9", 26.300, 75.000], ["M9", 74.900, 75.000], ["M9", 123.500, 75.000], ["M9", 26.300, 125.000], ["M9", 74.900, 125.000], ["M9", 123.500, 125.000], ["M9", 26.300, 175.000], ["M9", 74.900, 175.000], ["M9", 123.500, 175.000], ["M9", 26.300, 225.000], ["M9", 74.900, 225.000], ["M9", 123.500, 225.000]]
sources.VSS = [["M9", 2.000, 0.000], ["M9", 50.600, 0.000], ["M9", 99.200, 0.000], ["M9", 2.000, 50.000], ["M9", 50.600, 50.000], ["M9", 99.200, 50.000], ["M9", 2.000, 100.000], ["M9", 50.600, 100.000], ["M9", 99.200, 100.000], ["M9", 2.000, 150.000], ["M9", 50.600, 150.000], ["M9", 99.200, 150.000], ["M9", 2.000, 200.000], ["M9", 50.600, 200.000], ["M9", 99.200, 200.000], ["M9", 2.000, 250.000], ["M9", 50.600, 250.000], ["M9", 99.200, 250.000]]

# comparison with the routed 2.0 database
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
# The ECO's nets are routed on M2 to M4 and reach the cells' pins through V1, so M1 to
# M4 with V1 to V3 change and every layer from V4 up keeps the masks of 2.0.
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO: the cells, fill, taps, clock tree and interface of release 2.0 stay as they are"

# the outline of 2.0
[[goal]]
figure = "die_area_um2"
min = 33745
max = 33747

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The router routes the ECO's 16 new nets and the 18 nets whose pins change: 11 logic
# nets that it taps or cuts and the tie-low nets of the 7 groups whose spares it uses.
# Every other net is held, so no other count is expected (run E1).
[[goal]]
figure = "nets_rerouted"
max = 34

# hand-off views of 2.1, rebuilt from the ECO database by make eco2-views
[[rebuilt]]
committed = "handoff/eco2/apiary_mce.lef"
built = "build/eco2/handoff/apiary_mce.lef"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_SS.lib"
built = "build/eco2/handoff/apiary_mce_SS.lib"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_FF.lib"
built = "build/eco2/handoff/apiary_mce_FF.lib"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_func.sdc"
built = "build/eco2/handoff/apiary_mce_func.sdc"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_shift.sdc"
built = "build/eco2/handoff/apiary_mce_shift.sdc"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_pins.txt"
built = "build/eco2/handoff/apiary_mce_pins.txt"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_clock_SS.txt"
built = "build/eco2/handoff/apiary_mce_clock_SS.txt"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_clock_SS.tsv"
built = "build/eco2/handoff/apiary_mce_clock_SS.tsv"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_clock_FF.txt"
built = "build/eco2/handoff/apiary_mce_clock_FF.txt"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_clock_FF.tsv"
built = "build/eco2/handoff/apiary_mce_clock_FF.tsv"

[[rebuilt]]
committed = "handoff/eco2/apiary_mce_spares.txt"
built = "build/eco2/handoff/apiary_mce_spares.txt"
