kind = "block"
kit = "asap7"
cells = 50000                       # twice the partition's estimate of 25,000 cells

[limits]
ir_drop_pct = 1.0                   # the partition's share of the 3% per rail; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# OUTLINE
# Frozen with the RTL: 89.48 x 89.91 um at 58% start utilization.
[[goal]]
figure = "die_area_um2"
max = 8046
