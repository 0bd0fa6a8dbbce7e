# Clarence-VXE lane partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling at twice the lane's estimate of 26,000 cells
cells = 52000

[limits]
# 3% per rail in all, shared as 0.75% inside the lane and 2.25% in the top
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze, from 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14011
