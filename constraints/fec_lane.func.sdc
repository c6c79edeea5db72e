# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
# The lane clock is timed at its fastest, 3,800 ppm above 500 MHz.
create_clock -name lane_clk -period 1992.4 [get_ports lane_clk]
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
# The 900 ps outside the block plus 710 ps for the top's route from its port to this pin at
# SS. The top's lane clock route delays the outside launch and this partition's clock alike,
# so only the spread of its late and early arrival counts against the 710 ps (the
# specification's transport section). The top's flow and transport check read this figure.
set_input_delay {*}$lane_clock -max 1610 [get_ports lane_data*]
set_input_delay {*}$lane_clock -min 0 [get_ports lane_data*]

# CORE PORTS
# Each core port shares one transport stage, 1000 ps less 30 ps of uncertainty, with the
# top's route to or from it. Its budget is the top's share, counted from this partition's
# mean clock arrival. The groups differ because each group's longest route and its slowest
# path inside the partition differ, and each budget leaves both levels a margin (the
# specification's section on the iteration loop). The top's flow holds its routes to these
# figures, and its transport check measures them.
set fill_request [get_ports fill_pop]
set_input_delay {*}$core_clock -max 520 $fill_request
set_input_delay {*}$core_clock -min 0 $fill_request

set lane_control [get_ports {degrade realign_toggle}]
set_input_delay {*}$core_clock -max 640 $lane_control
set_input_delay {*}$core_clock -min 0 $lane_control

set decoder_inputs [get_ports dec_in_*]
set_input_delay {*}$core_clock -max 640 $decoder_inputs
set_input_delay {*}$core_clock -min 0 $decoder_inputs

set decision_request [get_ports {dec_read_buffer dec_read_row*}]
set_input_delay {*}$core_clock -max 640 $decision_request
set_input_delay {*}$core_clock -min 0 $decision_request

set fill_flags [get_ports {fill_valid fill_cw_start fill_sf_start}]
set_output_delay {*}$core_clock -max 640 $fill_flags
set_output_delay {*}$core_clock -min 0 $fill_flags

set fill_word [get_ports fill_data*]
set_output_delay {*}$core_clock -max 450 $fill_word
set_output_delay {*}$core_clock -min 0 $fill_word

set lane_status [get_ports {lane_locked lane_clock_lost lane_alternate overflow_event underflow_event}]
set_output_delay {*}$core_clock -max 560 $lane_status
set_output_delay {*}$core_clock -min 0 $lane_status

set decoder_outputs [get_ports dec_out_*]
set_output_delay {*}$core_clock -max 510 $decoder_outputs
set_output_delay {*}$core_clock -min 0 $decoder_outputs

set decision_data [get_ports dec_read_data*]
set_output_delay {*}$core_clock -max 640 $decision_data
set_output_delay {*}$core_clock -min 0 $decision_data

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
