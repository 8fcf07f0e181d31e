# Apiary-MCE specification limits, table-parity derivative of the low-power release
# The limits of the low-power release, in the eight-lane outline, with parity table macros.
kind = "block"
kit = "asap7"

# size: twice the 42,000 cells expected at eight lanes (41,445 at the first synthesis), since synthesis settings alone move the count by half
cells = 84000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated macro power for the drop analysis
[power]
macro_mw.fakeram7_64x256 = 6.0
# 2 mW for a 256x32 table macro, scaled by width to 34 bits
macro_mw.fakeram7_256x34 = 2.125

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# command and status links, west
[[timing.port]]
name = ["cmd_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# L1 return, fetch request and store port, east
[[timing.port]]
name = ["rt_*", "fr_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# TLB, north
[[timing.port]]
name = ["tlb_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, south, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# other ports in func: clock, reset, scan
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the workload run
[[goal]]
figure = "bench_move_bytes_per_cycle"
min = 31.5

[[goal]]
figure = "bench_compare_bytes_per_cycle"
min = 31.5

[[goal]]
figure = "bench_translate_bytes_per_cycle"
min = 7.5

[[goal]]
figure = "translate_bytes_per_lane"
value = "bench_translate_bytes_per_cycle / bench_translate_lanes"
min = 0.94

[[goal]]
figure = "bench_move_first_store_cycles"
max = 12

# the eight-lane derivative's outline, 126.198 x 252.180 um
[[goal]]
figure = "die_area_um2"
max = 31826

# workload power, as for the low-power release
[[goal]]
figure = "power_mw"
max = 80
