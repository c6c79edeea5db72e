kind = "block"
kit = "asap7"
cells = 40000                       # twice the top's own estimate of 20,000 cells

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail; the lane partition has 1%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # each two-port bank
macro_mw.fakeram7_128x64 = 2.0      # each payload buffer

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lane*_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["lane*_data*"]
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["pay_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_codeword"
max = 64

# OUTLINE
# Frozen with the RTL: the bounding box of the L, 516.672 x 346.140 um, with the northeast notch cut out.
[[goal]]
figure = "die_area_um2"
max = 178842
