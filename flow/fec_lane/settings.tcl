# FLOORPLAN
set core_utilization 0.58
set utilization_range {57 66}           ;# percent, checked after placement
set core_aspect 1.0
set core_space 1.08                     ;# four rows on every side
# The outline as frozen with the RTL: the core in rows and sites, and the die's vertices in
# um. The first synthesis and placement sized it at 58% utilization; a later netlist keeps
# it, so the top's outline does not move.
set frozen_core {325 1617}              ;# rows and sites
set frozen_outline {
  0 0
  0 89.910
  89.478 89.910
  89.478 0
}
set pin_layer M5
set pin_margin 2.0                      ;# pin-free length at each end of the south edge

# Pins are listed west to east. The lane bus and the fill port share the west end, where
# the elastic buffer sits, and the decoder ports follow position by position, so each
# position's channel, extrinsic and result pins lie together. core_clk sits in the middle of
# the decoder ports.
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc decoder_positions {first last} {
  set pins {}
  for {set position $first} {$position <= $last} {incr position} {
    set low [expr {4 * $position}]
    set high [expr {$low + 3}]
    lappend pins {*}[bus dec_in_channel $low $high]
    lappend pins {*}[bus dec_in_extrinsic $low $high]
    lappend pins {*}[bus dec_out_extrinsic $low $high]
  }
  return $pins
}

set pin_sides [dict create bottom [concat \
  [bus lane_data 0 63] \
  lane_clk lane_rst_n {scan_in[1]} {scan_out[1]} \
  [bus fill_data 0 63] \
  fill_valid fill_cw_start fill_sf_start fill_pop \
  degrade realign_toggle lane_locked lane_clock_lost lane_alternate overflow_event underflow_event \
  [bus dec_read_row 0 5] dec_read_buffer [bus dec_read_data 0 7] \
  [decoder_positions 0 15] \
  dec_in_valid dec_in_second dec_in_last dec_in_buffer \
  core_clk core_rst_n scan_en {scan_in[0]} {scan_out[0]} \
  [bus dec_in_alpha 0 2] [bus dec_in_beta 0 2] [bus dec_in_index 0 2] dec_out_valid \
  [decoder_positions 16 31]]]

# The partition has no macros.
set macro_orientations {}
set macro_halo 0

# PORT MARGIN
# The partition keeps at least 80 ps of its share of each core port budget (the
# specification's section on transport budgets). Its repairs aim at that margin, since on
# route-28 hold cells and a weak port buffer left 69.1 ps on realign_toggle.
set port_margin 80                      ;# ps

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# Share of each layer's tracks that global routing leaves for pin access and rails.
set route_adjustment_m2 0.5
set route_adjustment_m3 0.3
set route_adjustment_upper 0.15

# POWER GRID
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4
set upper_strap_layer M6
set upper_strap_width 0.288
set upper_strap_pitch 10.8

# PLACEMENT
set place_density 0.70
set global_place_options {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICG*}

# SPARE CELLS
# A group holds the functions that the control units' netlists use most, and the select,
# inversion and storage that small fixes need. The mix and its reasons are in the
# specification's section on spare cells.
set spare_prefix spare_
set spare_group {
  INVx2_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 2
  OR2x2_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2
  AO21x1_ASAP7_75t_R 1
  AO32x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 3
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12                 ;# spare inputs on one tie cell
set spare_control_width 16              ;# bits, widest register counted as control
set spare_keep_clear 0.15               ;# share of tiles, by wire demand
set spare_demand_fanout 64              ;# pins, widest net in the wire demand
set spare_pitch 18.0                    ;# um, base grid
set spare_tile 5.0                      ;# um, wire demand and group places
set spare_control_units {u_framer u_elastic_buffer u_decoder u_decision_buffer u_clamp}
set spare_control_tile 10.0             ;# um
set spare_control_registers 8           ;# control registers that call for one more group
set spare_control_spacing 12.0          ;# um, to the nearest group
set spare_row_length 4.5                ;# um
set spare_macro_margin 2.0              ;# um

# CLOCK TREE
# Clock wires are estimated on M5, where most of their wire lies. The platform's average
# clock wire is more resistive than M5, and would size the tree for wires never drawn.
set clock_wire_layer M5
set clock_max_skew 40                   ;# ps, within the 100 ps skew target and the port window
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# HOLD
# Repair aims 10 ps past the hold limit, because timing across the hierarchy reads hold
# inside a partition a few ps worse than the partition alone.
set hold_margin 10                      ;# ps
# The delay cells of 20 to 60 ps, which the fractional-drive pattern above bars, pay hold
# with a quarter of the cells that plain buffers take.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO
# The ECO repairs the slew and capacitance limits with a margin, because the flow's own
# extraction of the routed top read 97 pins over the slew limit where sign-off read 120.
set eco_slew_margin 10                  ;# percent
set eco_cap_margin 5                    ;# percent
# Setup is repaired to a margin too. On the routed top, sign-off read u_lane5/fill_pop at
# -7.7 ps where the flow read +2.0 ps.
set eco_setup_margin 10                 ;# ps
# Setup and hold are repaired on the coupled extraction. The partition's repairs may change
# any cell and buffer any net, since it has no congestion to keep out of. Confined to the
# failing paths, setup repair sized only some sixty cells a round, as it may not touch the
# loads beside a path.
set eco_timing_view coupled
set eco_repair_scope fence
set eco_setup_options {}
set eco_hold_resize 1
set eco_timing_in_congestion 0
set eco_flavor_swaps 0
set eco_round_limit 4
# Both repairs run again under the router's crosstalk forecast in each round, in both
# modes, as at the top, since the partition met the forecast's setup by half a picosecond
# on the static bound's repairs alone.
set eco_forecast 1
set eco_size_drivers 0
set eco_hold_at_loads 0
set eco_slvt_swaps 0

# FILL
# Decoupling cells go into the fill first, where one fits.
set decap_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# SCAN
# Clock, scan input and scan output of each chain, in chain order.
set scan_chains {
  core_clk {scan_in[0]} {scan_out[0]}
  lane_clk {scan_in[1]} {scan_out[1]}
}
