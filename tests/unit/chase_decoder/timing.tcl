# Rough setup timing of a synthesized chase_decoder netlist at SS, 1.0 GHz,
# after buffering and sizing with RVT and LVT cells and no wire parasitics.
set platform $::env(FLOW_HOME)/platforms/asap7
set top chase_decoder

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach liberty [glob lib/*.lib] {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $top

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]

initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/setRC.tcl
set_max_fanout 16 [current_design]

repair_design
repair_timing -setup -skip_pin_swap

report_worst_slack -max
report_tns
report_checks -path_delay max -fields {fanout} -digits 1
report_design_area
report_cell_usage -verbose
