# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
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
# Shift mode holds both resets inactive, so the reset synchronizers, which are on no chain,
# keep the logic out of reset while the chains shift. The scan enable stays free, so both
# shift and capture paths are timed here.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports lane_rst_n]

# PORT ENVIRONMENT
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set lane_clock [at_mean_arrival lane_clk]

# LANE BUS
set_input_delay {*}$lane_clock -max 4000 [get_ports {lane_data* lane_rst_n}]
set_input_delay {*}$lane_clock -min 0 [get_ports {lane_data* lane_rst_n}]

# CORE PORTS
set core_inputs [get_ports {core_rst_n fill_pop degrade realign_toggle dec_in_* dec_read_buffer dec_read_row*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {fill_valid fill_cw_start fill_sf_start fill_data* lane_locked lane_clock_lost lane_alternate overflow_event underflow_event dec_out_* dec_read_data*}]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# SCAN PORTS
# Chain 0 is on core_clk and chain 1 on lane_clk. The enable reaches both domains.
set_input_delay {*}$core_clock -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_clock -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$lane_clock -min 0 [get_ports {scan_in[1]}]
set_input_delay {*}$core_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$lane_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$lane_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core_clock -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_clock -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$lane_clock -min 0 [get_ports {scan_out[1]}]

# CLOCK CROSSINGS
# The lane and core clocks stay asynchronous in shift mode. Chains never cross domains, and
# the functional crossings in capture keep a bound of one shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
