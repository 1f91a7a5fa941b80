# Urchin-BGS tile: the specification's limits for the hardened tile.
kind = "block"
kit = "asap7"

# planned size 22,000 cells; the bar is twice that
cells = 44000

[limits]
# 3% per rail in total: 0.8% inside a partition, 2.2% in the top
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeregfile_64x64 = 0.6 }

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

# outline frozen with the RTL: 131.76 x 131.76 um, square at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17361
