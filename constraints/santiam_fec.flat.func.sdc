# LANE CROSSINGS INSIDE THE PARTITIONS
# Read after the top's functional constraints, for timing across the hierarchy only. The
# lane clocks cross into the core clock inside each partition, where the partition's own
# constraints bound each direction to one core period and take off the hold check. The top
# sees the partitions by their timing views, which hold no crossing, so these lines live
# apart from its constraints.
foreach lane {0 1 2 3 4 5 6 7} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}
