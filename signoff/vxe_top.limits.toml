# Clarence-VXE top level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling at twice the top's own estimate of 12,000 cells
cells = 24000

[limits]
# 3% per rail in all, shared as 0.75% inside the lane and 2.25% in the top
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# point stream, front end adjacent
[[timing.port]]
name = ["pts_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# record stream, NPU across the die
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# AXI4-Lite on clk_cfg
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

# sustained throughput, built with one linear column (11,000 cycles a tile at
# one column, 7,000 at two, 4,800 at four)
[[goal]]
figure = "bench_tile_cycles"
max = 11000

# outline at RTL freeze: two rows of four lanes at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 135840
