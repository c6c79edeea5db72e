# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
# Lane clocks are timed at their fastest, 3,800 ppm above 500 MHz.
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lane${lane}_clk -period 1992.4 [get_ports lane${lane}_clk]
}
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

# The SRAMs come with a typical view only, so their own delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# MODE
# Functional mode holds the scan enable low, so the scan muxes select functional data and
# the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ahb_clock [at_mean_arrival hclk]

# LANE BUSES
foreach lane {0 1 2 3 4 5 6 7} {
  set lane_clock [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$lane_clock -max 900 [get_ports lane${lane}_data*]
  set_input_delay {*}$lane_clock -min 0 [get_ports lane${lane}_data*]
}

# PAYLOAD OUTPUT
set_output_delay {*}$core_clock -max 350 [get_ports {pay_data* pay_valid pay_last pay_error}]
set_output_delay {*}$core_clock -min 0 [get_ports {pay_data* pay_valid pay_last pay_error}]
set_input_delay {*}$core_clock -max 350 [get_ports pay_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pay_ready]

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$ahb_clock -max 1250 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$ahb_clock -max 1250 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# SCAN PORTS
# Chains 2p and 2p+1 are the core and lane chains of u_lanep, 16 to 18 the top's core chains
# and 19 its hclk chain. Each port has 40% of its chain's clock, and the enable reaches every
# clock.
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] scan_in[12] scan_in[14] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10] scan_out[12] scan_out[14] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 400 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$core_clock -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb_clock -max 1000 [get_ports {scan_in[19]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ahb_clock -max 1000 [get_ports {scan_out[19]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[19]}]
set_input_delay {*}$ahb_clock -max 1000 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb_clock -min 0 -add_delay [get_ports scan_en]
foreach lane {0 1 2 3 4 5 6 7} {
  set lane_clock [at_mean_arrival lane${lane}_clk]
  set chain [expr {2 * $lane + 1}]
  set_input_delay {*}$lane_clock -max 800 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$lane_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$lane_clock -max 800 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$lane_clock -min 0 [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}$lane_clock -max 800 -add_delay [get_ports scan_en]
  set_input_delay {*}$lane_clock -min 0 -add_delay [get_ports scan_en]
}

# RESETS
# A reset asserts asynchronously and is released through its own synchronizer in every
# domain that it clears, so each reset port is bounded to one period of its clock and has
# no removal check. The partitions' timing view checks its reset pins against their clock,
# so the reset ports are also given their clock, without which those pins count as
# unconstrained; the bound still sets their time.
set_input_delay {*}$core_clock 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
foreach lane {0 1 2 3 4 5 6 7} {
  # Lane resets go only to their own partition's lane synchronizer.
  set_input_delay {*}[at_mean_arrival lane${lane}_clk] 0 [get_ports lane${lane}_rst_n]
  set_max_delay 2000 -ignore_clock_latency -from [get_ports lane${lane}_rst_n]
  set_false_path -hold -from [get_ports lane${lane}_rst_n]
}

# CLOCK CROSSINGS
# The AHB and core clocks are asynchronous. ahb_regs crosses them with a handshake whose
# request and acknowledge pass two-flop synchronizers and whose snapshot is held while they
# settle, so each direction is bounded to one core period and has no hold check. The lane
# clocks cross into the core clock only inside the partitions.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
