# FLOORPLAN
set core_space 1.08                     ;# four rows on every side
set partition_channel 12.0              ;# between neighbouring partitions
# The corner region is as tall as the south arm, corridor and partition. Its rows above the
# banks carry the rotators' east-west wires, and global routing of the first layouts needed
# about 4,300 tracks across the corner region against 3,500 with a 38 um corridor, so the
# corridor, and with it the corner region, is 20 um taller.
set corridor_height 58.0                ;# south arm, under u_lane6 and u_lane7
set payload_strip 24.0                  ;# south arm, between the corner region and u_lane6
set pin_face_keepout 8.0                ;# in front of the south arm's partitions
set arm_margin 2.0                      ;# from a partition to the core's edge
set macro_halo 2.0
set pin_layer M5
set side_pin_layer M4
# The outline follows from the partitions, so the top's own cells fill little of it. Its
# placed utilization is held under a ceiling only.
set utilization_range {0 50}            ;# percent, checked after placement

# The outline as frozen with the RTL: the die's vertices in um. The floorplan derives the
# outline from the partition's size, and the floorplan check holds it to these.
set frozen_outline {
  0 0
  0 346.140
  298.620 346.140
  298.620 151.200
  516.672 151.200
  516.672 0
}

# The west arm holds u_lane0 to u_lane5 column by column, so each column's two lane buses
# come up side by side from the south edge. Entries are column, row and instance.
set west_arm {
  0 0 u_lane0
  0 1 u_lane1
  1 0 u_lane2
  1 1 u_lane3
  2 0 u_lane4
  2 1 u_lane5
}
set south_arm {u_lane6 u_lane7}

# The L outline from the partition's size, in um from the die's corner: the corner region is
# as wide as the west arm and as tall as the south arm, and the notch is the northeast
# rectangle that neither arm covers.
proc l_outline {partition_width partition_height} {
  global core_space partition_channel corridor_height payload_strip arm_margin
  set corner_width [expr {2 * ($core_space + $arm_margin) + 3 * $partition_width + 2 * $partition_channel}]
  set corner_height [expr {$core_space + $corridor_height + $partition_height + $arm_margin}]
  set width [expr {$corner_width + $payload_strip + 2 * $partition_width + $partition_channel + $arm_margin + $core_space}]
  set height [expr {$corner_height + 2 * $partition_height + $partition_channel + $arm_margin + $core_space}]
  return [dict create corner_width $corner_width corner_height $corner_height width $width height $height]
}

proc partition_size {} {
  set master [[ord::get_db] findMaster fec_lane]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The payload port's face, the notch's south face over the payload strip: x0 y0 x1 y1 in um.
proc pin_face {side} {
  global payload_strip
  set outline [l_outline {*}[partition_size]]
  set x [dict get $outline corner_width]
  set y [dict get $outline corner_height]
  list $x $y [expr {$x + $payload_strip}] $y
}

# BANKS
# The 32 banks stand in two rows along the south edge of the corner region, in pairs of
# columns that face each other across a logic channel, so the pins of every bank open onto
# the read and write registers. A bank's pins are on its west edge, so the west column of a
# pair is mirrored. The banks block M1 to M4, which leaves only M6 for wires that run east
# and west over them, while the rotators move most of their 2,048 bits that way. The rows
# north of the banks, under the west arm, are therefore kept free of macros for the
# rotators, where M2, M4 and M6 all run east and west.
set bank_width 8.36
set bank_height 33.6
set bank_rows 2
set bank_channel 17.0                   ;# logic between the two columns of a pair
set bank_channel_density 25            ;# percent of the channel that cells may fill
set bank_gap 3.0                        ;# between the backs of neighbouring pairs
set bank_bottom_gap 10.0                ;# over the south edge, for the lane buses and their hold cells

# PINS
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# A lane's bus, clock and reset, then the scan ports of its partition's two chains, which are
# timed at the core and lane clocks and so must stay near the partition.
proc lane_pins {lane} {
  set core_chain [expr {2 * $lane}]
  set lane_chain [expr {$core_chain + 1}]
  concat [bus lane${lane}_data 0 63] lane${lane}_clk lane${lane}_rst_n \
    "scan_in\[$core_chain\]" "scan_out\[$core_chain\]" "scan_in\[$lane_chain\]" "scan_out\[$lane_chain\]"
}

# Lane buses sit on the south edge in lane order, each pair under its column of the west arm,
# with the core clock and reset between lanes 5 and 6. AHB-Lite, the scan enable and the
# top's own chains enter on the west, and the payload port leaves on the notch's inner face.
set pin_sides [dict create \
  bottom [concat [lane_pins 0] [lane_pins 1] [lane_pins 2] [lane_pins 3] [lane_pins 4] [lane_pins 5] \
    core_clk core_rst_n [lane_pins 6] [lane_pins 7]] \
  left [concat hclk hresetn ahb_hsel ahb_hready ahb_htrans\[0\] ahb_htrans\[1\] ahb_hwrite \
    [bus ahb_hsize 0 2] [bus ahb_haddr 0 11] [bus ahb_hwdata 0 31] [bus ahb_hrdata 0 31] \
    ahb_hreadyout ahb_hresp scan_en [bus scan_in 16 19] [bus scan_out 16 19]] \
  notch [concat pay_valid pay_ready pay_last pay_error [bus pay_data 0 63]]]

# MACROS
set macro_orientations {
  u_lane* {R0}
  u_bank_array* {R0 MY}
  u_payload_output* {R0}
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# Share of each layer's tracks that global routing leaves for pin access and rails.
set route_adjustment_m2 0.35
set route_adjustment_m3 0.3
set route_adjustment_upper 0.15

# The top's signal wires are mostly the transport between the banks and the partitions,
# hundreds of um long. They are estimated on M4 and M5 from the start, because the
# platform's average wire buffers every one of them several times over before routing. An
# estimate on M5 and M6 left global routing to find 34,000 more buffers and a WNS of
# -531 ps, and M4 and M5 left -219 ps.
set signal_wire_layers {M4 M5}

# POWER GRID
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4
set upper_strap_layer M6
set upper_strap_width 0.288
set upper_strap_pitch 10.8
# The M7 straps are the top's supply pins. The banks draw about 4.7 W/mm2 under the
# rotators' rows, and with straps every 21.6 um their region sagged by 4.7% (the top's share
# is 2%), so the straps stand twice as close.
set top_strap_layer M7
set top_strap_width 0.416
set top_strap_pitch 10.8
# The M6 to M7 via arrays are drawn on an 80 nm pitch, which fits 15 cuts into a crossing and
# leaves 48 nm between cuts. The deck wants 45 nm, more than the technology LEF's 34 nm.
set top_cut_pitch 0.08
# Each bank draws about 8.6 mW in the sign-off power run, and most of its drop sat in the V5
# cuts between its M5 straps and M6. A 0.216 um strap takes four cuts where 0.12 um takes two.
set sram_strap_width 0.216
set sram_strap_pitch 2.7
set sram_strap_offset 0.6
# The SRAM grids end 0.19 um above and below the SRAMs, under half the gap between the two
# bank rows. At 2 um the core grid's M5 straps stopped short of the first row above the
# banks, whose rails then had no via up.
set sram_grid_halo [list $macro_halo 0.19]   ;# left and right, top and bottom
set partition_grid_halo 0.1             ;# um, core M6 strap ends to a partition

# PLACEMENT
# The top's cells fill a tenth of its core, and at the usual density they gather around the
# banks in heaps that no routing can serve, so they are spread thinner.
set place_density 0.35
# Timing-driven placement keeps the buffers of its own repairs, which on the top's long
# wires made up most of its cells and crowded M2 around the banks. Buffering is left to
# the repairs after placement, which see the final places.
set global_place_options {-keep_resize_below_overflow 0}
# The sequencer's write enable reaches 1,040 pins. Repair after placement builds a tree for
# such a net by its fanout, since by the slew limit alone it once strung repeaters to a
# single BUFx24 that drove all of them at a 1.8 ns slew. The limit leaves the other nets to
# the slew limit, as before.
set place_max_fanout 256
# SLVT is kept out of every step but the ECO's flavor swaps.
set slvt_cells {*_ASAP7_75t_SL}
set dont_use_cells [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICG*} $slvt_cells]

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
# The rows above the banks carry the rotators' 2,048-bit buses. With 15% of the tiles kept
# clear, route-22's read stage, which ends there, missed both crosstalk targets.
set spare_keep_clear 0.35               ;# share of tiles, by wire demand
set spare_demand_fanout 64              ;# pins, widest net in the wire demand
set spare_pitch 36.0                     ;# um, base grid
set spare_tile 10.0                     ;# um, wire demand and group places
set spare_control_units {u_sequencer u_fill u_payload_writer u_payload_output u_ahb_regs u_read_rotator u_write_rotator}
set spare_control_tile 20.0             ;# um
set spare_control_registers 10          ;# control registers that call for one more group
set spare_control_spacing 18.0          ;# um, to the nearest group
set spare_row_length 6.0                ;# um
set spare_macro_margin 3.0              ;# um, from banks and payload buffers
set spare_partition_margin 7.0          ;# um, more than half a channel between partitions
# On route-19 a third of the groups stood in the bank channels, where global routing's
# overflow lay and the read and write stages lost 30 ps under the crosstalk forecast, so the
# bank array's region is kept clear.
set spare_clear_macros {fakeregfile_128x64}
set spare_clear_margin 12.0             ;# um, past the lane bus strip under the banks

# CLOCK TREE
# Clock wires are estimated on M5, where most of their wire lies. The platform's average
# clock wire is more resistive than M5, and would size the tree for wires never drawn.
set clock_wire_layer M5
set clock_max_skew 40                   ;# ps, within the 100 ps skew target and the port window
# No BUFx4 in the tree: the tree builder put it on trunk wires of 100 um and more, whose delay
# then moved by 40 ps between the first global route and the one after the repairs.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# SRAM clock tree. A bank buffer drives its bank's two clock pins (50 fF), and a pair or
# trunk buffer two to four buffers over 45 to 150 um of wire. The delays are first guesses
# at SS from a root's input to its SRAMs, measured on global routes after the first round.
set bank_macro fakeregfile_128x64
set payload_macro fakeram7_128x64
set bank_buffer_cell BUFx12f_ASAP7_75t_L
set trunk_buffer_cell BUFx16f_ASAP7_75t_L
set bank_tree_delay 200.0               ;# ps, three trunk levels, the pair and the bank buffer
set payload_tree_delay 45.0             ;# ps
set root_buffer_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tap_reach {20 40 60 80 120 160}     ;# um, from a root to its tap point, widened in steps
set tap_wire_linear 0.25                ;# ps per um of wire from the tap point to the root
set tap_rounds 4
set tap_tolerance 3.0                   ;# ps

# Late registers, one buffer stage behind their leaf, and delay in front of a partition that
# the tree clocks early.
set late_registers {
  u_read_rotator.partition_*  read
  u_write_rotator.bank_data*  write
  u_fill.first_flags*         fill
  u_fill.first_write*         fill
  u_fill.fill_slot*           fill
}
set late_offset_buffer BUFx8_ASAP7_75t_L
# Early registers hang from one buffer of their own, fed from a tap of the register tree
# like the SRAM roots. The delay is the first guess from that buffer's input to its
# registers, about 100 um of wire apart.
set early_registers {u_sequencer.read_rotation* u_sequencer.read_column_mode* u_sequencer.write_rotation*
  u_sequencer.write_column_mode* u_fill.u_writer.captured_rotation*}
set early_buffer_cell BUFx8_ASAP7_75t_L
set early_tree_delay 30.0               ;# ps
set partition_delay_buffer BUFx8_ASAP7_75t_L
set partition_stage_delay 24.0          ;# ps, one such buffer at a partition pin

# SPACED NETS
# The fill decides its pops and its state from the heads of all eight partitions, and those
# wires cross the corner region. With every coupling doubled they cost the pop registers up
# to 96 ps on a trial layout, so their cones are routed at twice the spacing. The fill's
# first-codeword flags, first writes and slot take the codeword-start check of all eight
# heads over the same wires, and under the router's crosstalk forecast they were the worst
# endpoints of the top (-38.4 ps at u_fill.first_flags[5] on route-36), so their cones
# go at twice the spacing too.
set spaced_registers {u_fill.pop* u_fill.fill_pop* u_fill.state* u_fill.first_flags* u_fill.first_write*
  u_fill.fill_slot*}
set spaced_depth 12                     ;# gate levels back from each register
# The scan inputs of the partitions are timed in functional mode at 40% of the core clock
# outside, and the partition's own hold padding takes most of the rest, so the long routes
# from the south edge to the upper row meet the doubled couplings with little to spare.
set spaced_pins {u_lane*/scan_in*}

# TRANSPORT
# The routes between the top's registers and the partitions' core ports are held to the
# partition's port budgets less this margin, which the specification derives in its section
# on the iteration loop.
set transport_margin 60                 ;# ps
# The lane bus routes are held to the partition's lane budget less the same margin. The
# budget is the partition's -max lane input delay less the 900 ps outside, so that one figure
# in its constraints moves both levels.
set lane_input_delay 900                ;# ps
set partition_master fec_lane
set partition_constraints constraints/fec_lane.func.sdc

# HOLD
# Repair aims 6 ps past the hold limit. Timing across the hierarchy reads hold inside a
# partition a few ps worse than the partition alone, which the partition's own margin
# covers, and at 10 ps the top's hold cells came to 10.6% of its cell area on route-24.
set hold_margin 6                       ;# ps
# The delay cells of 20 to 60 ps, which the fractional-drive pattern above bars, pay hold
# with a quarter of the cells that plain buffers take.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO
# The ECO repairs the slew and capacitance limits with a margin, because the flow's own
# extraction of the routed top read 97 pins over the slew limit where sign-off read 120.
set eco_slew_margin 10                  ;# percent
set eco_cap_margin 5                    ;# percent
# Setup is repaired to a margin too. On the routed top, sign-off read u_lane5/fill_pop at
# -7.7 ps where the flow read +2.0 ps. A margin of 20 ps (route-22) left the read stage
# worse than 10 ps did.
set eco_setup_margin 10                 ;# ps
# Setup and hold are repaired on the coupled extraction, on the failing paths alone and
# by sizing, since repairs everywhere outside the congestion with buffers left hundreds of
# pins over the slew limit once routed. Hold repair only adds delay cells: allowed to
# resize, it turned the lane buses' port and slew buffers into delay cells. The paths
# through the corner region keep their slowest cells in the congestion, so sizing, flavor
# swaps and hold cells go there too, and the router closed these changes without a
# violation. Each round gains less, and twelve are allowed.
set eco_timing_view coupled
set eco_repair_scope paths
set eco_setup_options {-skip_buffering -skip_buffer_removal}
set eco_hold_resize 0
set eco_timing_in_congestion 1
set eco_flavor_swaps 1
set eco_round_limit 12
# Both repairs run again under the router's crosstalk forecast in each round, on the same
# extraction, since neither estimate bounds the other on every path. Drivers on the failing
# paths are sized for their load, and new delay cells stand next to the pins that they
# delay (the ECO's own notes give the reasons).
set eco_forecast 1
# The ECO repairs hold under the crosstalk estimates alone, which read hold below sign-off
# (by 1.7 ps on route-16), so it aims 3 ps past the limit. At 10 ps it took the top's hold
# cells from 8.8% to 11.8% of the design's cell area on route-23, and at 5 ps to 10.6% on
# route-24.
set eco_hold_margin 3                   ;# ps
set eco_size_drivers 1
set eco_hold_at_loads 1
# The flavor swaps on failing paths may go to SLVT. Their paths' last misses were chains of
# mux cells already in LVT (the run record on the crosstalk forecast).
set eco_slvt_swaps 1

# FILL
# Decoupling cells go into the fill first, where one fits.
set decap_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# SCAN
# Chains 2p and 2p+1 run through u_lanep. The top's own core flip-flops share chains 16 to 18
# by location, and its hclk flip-flops are chain 19.
set scan_chains {
  core_clk {scan_in[16]} {scan_out[16]}
  core_clk {scan_in[17]} {scan_out[17]}
  core_clk {scan_in[18]} {scan_out[18]}
  hclk {scan_in[19]} {scan_out[19]}
}
