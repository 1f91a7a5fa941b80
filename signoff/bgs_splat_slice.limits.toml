# Urchin-BGS splat-and-slice unit: the specification's limits for the hardened unit.
kind = "block"
kit = "asap7"

# planned size 20,000 cells; the bar is twice that
cells = 40000

[limits]
# 3% per rail in total: 0.8% inside a partition, 2.2% in the top
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram7_64x28 = 0.4 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline frozen with the RTL: 103.14 x 51.57 um, 2:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5319
