include = "signoff/apiary_mce_lowpower.limits.toml"
design = "eco/mend/design.json"

# Release 4.2: release 4.1 with the register-port crossing and the first store of equal
# offsets mended, laid out again in 4.1's outline.
# The layout is read from its folder, or from a copy given with -D flow=FOLDER.
[vars]
flow = "build/mend/flow"
start = "build/lowpower/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the 1.1 models, which the bench patches mark for the replica read-back
[[macro]]
name = "fakeram7_64x256"
model = ["build/mend/src/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/mend/src/sram/fakeram7_256x32.sv"]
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
to = ["u_rst_sync.reset", "u_rst_sync.stage1", "u_port_rst_sync.reset", "u_port_rst_sync.stage1"]
reason = "core reset, asserted asynchronously and released through u_rst_sync, and through u_port_rst_sync for the gates that hold the output valids low"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.reset", "u_reg_rst_sync.stage1", "u_reg_rst_clk_sync.reset", "u_reg_rst_clk_sync.stage1"]
reason = "register-port reset, asserted asynchronously and released through u_reg_rst_sync on reg_clk and through u_reg_rst_clk_sync for the clk side of the handshake"

# static drop
# One feed point a bump: each rail has a bump every 50 um, the two rails half a pitch apart,
# and each bump feeds the M9 strap of its net nearest to it (scripts/bump_sources.py on
# the grid of 4.0, kept in 4.1 and 4.2: 15 supply and 18 ground points, as in 2.0).
[power]
mode = "func"
sources.VDD = [["M9", 26.300, 25.000], ["M9", 74.900, 25.000], ["M9", 123.500, 25.000], ["M9", 26.300, 75.000], ["M9", 74.900, 75.000], ["M9", 123.500, 75.000], ["M9", 26.300, 125.000], ["M9", 74.900, 125.000], ["M9", 123.500, 125.000], ["M9", 26.300, 175.000], ["M9", 74.900, 175.000], ["M9", 123.500, 175.000], ["M9", 26.300, 225.000], ["M9", 74.900, 225.000], ["M9", 123.500, 225.000]]
sources.VSS = [["M9", 2.000, 0.000], ["M9", 50.600, 0.000], ["M9", 99.200, 0.000], ["M9", 2.000, 50.000], ["M9", 50.600, 50.000], ["M9", 99.200, 50.000], ["M9", 2.000, 100.000], ["M9", 50.600, 100.000], ["M9", 99.200, 100.000], ["M9", 2.000, 150.000], ["M9", 50.600, 150.000], ["M9", 99.200, 150.000], ["M9", 2.000, 200.000], ["M9", 50.600, 200.000], ["M9", 99.200, 200.000], ["M9", 2.000, 250.000], ["M9", 50.600, 250.000], ["M9", 99.200, 250.000]]

# 4.2 drops into 4.1's hole and is wired as 4.1 is, so the ports, pin shapes, pin
# order and outline are those of the routed 4.1 layout.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.2 replaces release 4.1 in the parent: same ports, pins, order along each edge and outline"

# 4.0's outline, 126.198 x 252.180 um
[[goal]]
figure = "die_area_um2"
min = 31824
max = 31826

# hand-off views of 4.2, rebuilt from the routed database by make mend-views
[[rebuilt]]
committed = "handoff/mend/apiary_mce.lef"
built = "build/mend/handoff/apiary_mce.lef"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_SS.lib"
built = "build/mend/handoff/apiary_mce_SS.lib"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_FF.lib"
built = "build/mend/handoff/apiary_mce_FF.lib"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_func.sdc"
built = "build/mend/handoff/apiary_mce_func.sdc"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_shift.sdc"
built = "build/mend/handoff/apiary_mce_shift.sdc"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_pins.txt"
built = "build/mend/handoff/apiary_mce_pins.txt"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_clock_SS.txt"
built = "build/mend/handoff/apiary_mce_clock_SS.txt"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_clock_SS.tsv"
built = "build/mend/handoff/apiary_mce_clock_SS.tsv"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_clock_FF.txt"
built = "build/mend/handoff/apiary_mce_clock_FF.txt"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_clock_FF.tsv"
built = "build/mend/handoff/apiary_mce_clock_FF.tsv"

[[rebuilt]]
committed = "handoff/mend/apiary_mce_spares.txt"
built = "build/mend/handoff/apiary_mce_spares.txt"
