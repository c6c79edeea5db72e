# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name lane_clk -period 2000 [get_ports lane_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable low, so the scan muxes select functional data and
# the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set lane_clock [at_mean_arrival lane_clk]

# LANE BUS
# The top's 900 ps lane budget, plus 100 ps for the difference between the top's buffered
# routes of lane_clk and lane_data from the south edge to this partition.
set_input_delay {*}$lane_clock -max 1000 [get_ports lane_data*]
set_input_delay {*}$lane_clock -min 0 [get_ports lane_data*]

# CORE PORTS
# Each core port is one transport stage of the top, 1000 ps less 30 ps of uncertainty, shared
# with the top. Measured on the extracted top at SS (route-10), an input arrives at most
# 587 ps after the partition's registers are clocked, and an output must leave 513 ps before
# the top's register takes it, less that register's setup time, on the route from u_lane1 to
# the payload writer.
#   inputs:  587 ps, taken as 600 ps
#   outputs: 513 ps + 30 ps setup of the top's capturing register = 543 ps, taken as 550 ps
# The partition keeps 370 ps from an input pin to its port register and 420 ps from its
# registers' clock to an output pin.
set core_inputs [get_ports {fill_pop degrade realign_toggle dec_in_* dec_read_buffer dec_read_row*}]
set_input_delay {*}$core_clock -max 600 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {fill_valid fill_cw_start fill_sf_start fill_data* lane_locked lane_clock_lost overflow_event underflow_event dec_out_* dec_read_data*}]
set_output_delay {*}$core_clock -max 550 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# SCAN PORTS
# Chain 0 is on core_clk and chain 1 on lane_clk. The enable reaches both domains.
set_input_delay {*}$core_clock -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_clock -max 800 [get_ports {scan_in[1]}]
set_input_delay {*}$lane_clock -min 0 [get_ports {scan_in[1]}]
set_input_delay {*}$core_clock -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$lane_clock -max 800 -add_delay [get_ports scan_en]
set_input_delay {*}$lane_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_clock -max 800 [get_ports {scan_out[1]}]
set_output_delay {*}$lane_clock -min 0 [get_ports {scan_out[1]}]

# RESETS
# A reset asserts asynchronously and is released through its own synchronizer, so each
# reset port is bounded to one period of its clock and has no removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# CLOCK CROSSINGS
# The lane and core clocks are asynchronous. Every crossing is a Gray pointer, a two-flop
# synchronizer, a toggle or buffer data that a synchronized pointer qualifies, so each
# direction is bounded to one core period, which keeps Gray bits within one receiving
# edge, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
