# Urchin-BGS top level: the specification's limits.
kind = "block"
kit = "asap7"

# planned size 10,000 cells of the top's own; the bar is twice that
cells = 20000

[limits]
# 3% per rail in total: 2.2% in the top, 0.8% inside a partition
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: functional periods, then the scan shift clock on every clock port
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# splat stream, west edge, next to the warp engine
[[timing.port]]
name = "splat_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# slice stream, east edge, across the ISP cluster to the fusion stage
[[timing.port]]
name = "slice_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite, north edge, on fabric_clk
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# throughput and latency, from the FIGURE lines of the testbench's workload run
[[goal]]
figure = "bench_iteration_cycles"
max = 1700

[[goal]]
figure = "bench_slice_latency_cycles"
max = 13

[[goal]]
figure = "splat_row_overhead_cycles"
value = "(bench_splat_cycles - bench_splat_pixels) / bench_grid_rows"
max = 80

[[goal]]
figure = "slice_row_overhead_cycles"
value = "(bench_slice_cycles - bench_slice_pixels) / bench_grid_rows"
max = 80

# outline frozen with the RTL: 581.0 x 290.5 um, 2:1 with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 168805
